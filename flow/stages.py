#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import pathlib
import re
import sys
import time

STAGES = ("synth", "floorplan", "place", "cts", "grt", "route", "finish")

# ORFS make targets of each stage, in the order make builds them (logs/ is the log folder)
RESULTS = {
    "synth": ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
              "1_synth.odb", "1_synth.sdc"],
    "floorplan": ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb", "2_3_floorplan_tapcell.odb",
                  "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
    "place": ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb", "3_4_place_resized.odb",
              "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
    "cts": ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
    "grt": ["5_1_grt.odb", "5_1_grt.sdc"],
    "route": ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
    "finish": ["6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "logs/6_report.log", "6_final.odb", "6_final.def",
               "6_final.v", "6_1_merged.gds", "6_final.gds"],
}

# Files that ORFS's clean targets remove for each stage
CLEAN = {
    "synth": {"results": ["1_*", "mem*.json", "clock_period.txt"], "logs": ["1_*"], "reports": ["synth_*"]},
    "floorplan": {"results": ["2_*"], "logs": ["2_*"], "reports": ["2_*"]},
    "place": {"results": ["3_*"], "logs": ["3_*"], "reports": ["3_*"]},
    "cts": {"results": ["4_*"], "logs": ["4_*"], "reports": ["4_*"]},
    "grt": {"results": ["5_1_*", "route.guide"], "logs": ["5_1_*"],
            "reports": ["5_global_route*", "congestion*", "grt_antennas.log"]},
    "route": {"results": ["5_2_*", "5_3_*", "5_route.*", "output_guide.mod", "updated_clks.sdc"],
              "logs": ["5_2_*", "5_3_*"], "reports": ["5_route*", "drt_antennas.log"]},
    "finish": {"results": ["6_*"], "logs": ["6_*"], "reports": ["6_*"]},
}

# ORFS steps named in PRE_<step>_TCL and POST_<step>_TCL
STEP_STAGES = {
    "SYNTH": "synth",
    "FLOORPLAN": "floorplan", "MACRO_PLACE": "floorplan", "TAPCELL": "floorplan", "PDN": "floorplan",
    "GLOBAL_PLACE_SKIP_IO": "place", "IO_PLACEMENT": "place", "GLOBAL_PLACE": "place", "RESIZE": "place",
    "DETAIL_PLACE": "place", "REPAIR_TIMING_POST_PLACE": "place",
    "CTS": "cts",
    "GLOBAL_ROUTE": "grt",
    "DETAIL_ROUTE": "route", "FILLCELL": "route",
    "DENSITY_FILL": "finish", "FINAL_REPORT": "finish",
}

# Other ORFS variables that name a file, by the first stage that reads it
FILE_STAGES = {
    "SDC_FILE": "synth", "SYNTH_SCRIPT": "synth",
    "FOOTPRINT_TCL": "floorplan", "IO_CONSTRAINTS": "floorplan", "MACRO_PLACEMENT": "floorplan",
    "MACRO_PLACEMENT_TCL": "floorplan", "TAPCELL_TCL": "floorplan", "PDN_TCL": "floorplan",
    "LAYER_PARASITICS_FILE": "floorplan",
    "FASTROUTE_TCL": "grt",
    "FILL_CONFIG": "finish",
}

# Sections of flow/config.mk
SECTION_STAGES = {
    "DESIGN": "synth", "MACROS": "synth", "CORNERS": "synth", "SYNTHESIS": "synth",
    "FLOORPLAN": "floorplan", "PARASITICS": "floorplan",
    "PLACEMENT": "place",
    "CLOCK TREE": "cts",
    "GLOBAL ROUTE": "grt",
    "DETAILED ROUTE": "route",
    "FINISH": "finish",
}

# Settings on make's command line
SETTING_STAGES = {"DONT_USE_CELLS": "synth", "NUM_CORES": "route", "ECO": "finish"}

# Scripts that flow/flow.mk runs itself: the ECO stage's sessions that write 6_1_fill.odb
FLOW_INPUTS = {"finish": ["flow/eco.tcl", "flow/eco_fix.tcl"]}

MISSING = "missing"


def file_hash(path):
    if not path.is_file():
        return MISSING
    return hashlib.sha256(path.read_bytes()).hexdigest()


def text_hash(text):
    return hashlib.sha256(text.encode()).hexdigest()


# FLOW CONFIGURATION

def logical_lines(text):
    pending = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield pending + line
        pending = ""
    if pending:
        yield pending


def expand(value, variables, depth=0):
    if depth > 20:
        return value
    expanded = re.sub(r"\$[({](\w+)[)}]",
                      lambda match: variables[match.group(1)] if match.group(1) in variables else match.group(0),
                      value)
    return expanded if expanded == value else expand(expanded, variables, depth + 1)


class Inputs:
    """Inputs of every stage, as labels and their hashes."""

    def __init__(self, root, rtl, work):
        self.root = root
        self.rtl = rtl
        self.work = work
        self.stages = {stage: {} for stage in STAGES}
        self.files = set()
        self.notes = []

    def label(self, path):
        if path.parent == self.rtl:
            return f"rtl/{path.name}"
        for base, prefix in ((self.work, "$(WORK_HOME)/"), (self.root, "")):
            if path.is_relative_to(base):
                return prefix + path.relative_to(base).as_posix()
        return str(path)

    def add_file(self, stage, path):
        self.stages[stage][self.label(path)] = file_hash(path)
        self.files.add(path)

    def add_text(self, stage, label, text):
        self.stages[stage][label] = text_hash(text)

    def repository_files(self, value):
        files = []
        for token in value.split():
            path = pathlib.Path(token)
            if not path.is_absolute() or not (path.is_relative_to(self.root) or path.is_relative_to(self.rtl)):
                continue
            if re.search(r"[$()*?\[]", token):
                sys.exit(f"stages: cannot follow {token} in the flow configuration")
            if not path.is_dir():
                files.append(path)
        return files

    def newest(self):
        return max((path.stat().st_mtime_ns for path in self.files if path.is_file()), default=0)


def hook_stage(name):
    match = re.fullmatch(r"(?:PRE|POST)_(\w+)_TCL", name)
    if match:
        return STEP_STAGES.get(match.group(1), "synth")
    return FILE_STAGES.get(name)


def read_hooks(inputs, stage, path, variables, seen):
    """Repository files that a Tcl hook or SDC file reads through an environment variable, as in
    source $::env(RDIR_FLOW)/scan_restitch.tcl."""
    if path in seen or path.suffix not in (".tcl", ".sdc") or not path.is_file():
        return
    seen.add(path)
    for match in re.finditer(r"\$(?:::)?env\((\w+)\)([\w./-]*)", path.read_text(errors="replace")):
        if match.group(1) not in variables:
            continue
        value = expand(variables[match.group(1)], variables) + match.group(2)
        for found in inputs.repository_files(value):
            inputs.add_file(stage, found)
            read_hooks(inputs, stage, found, variables, seen)


def collect(root, config, rtl, results, settings):
    work = results.parents[3]
    inputs = Inputs(root, rtl, work)
    variables = {
        "RDIR_ROOT": str(root), "RDIR_FLOW": str(root / "flow"), "RDIR_RTL": str(rtl),
        "DESIGN_CONFIG": str(config), "WORK_HOME": str(work), "FLOW_VARIANT": results.name,
        "PLATFORM": results.parents[1].name, "DESIGN_NICKNAME": results.parents[0].name,
    }
    seeded = set(variables)

    # configuration text by section, without comments
    sections = {}
    section = "DESIGN"
    assigned = []
    for line in logical_lines(config.read_text()):
        heading = re.fullmatch(r"#\s*([A-Z][A-Z0-9 &/-]*[A-Z0-9])\s*", line)
        if heading:
            section = heading.group(1)
            continue
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        sections.setdefault(section, []).append(line.rstrip())
        assignment = re.fullmatch(r"\s*(?:export\s+)?(\w+)\s*(:=|\?=|\+=|=)\s*(.*)", line)
        if assignment:
            name, operator, value = assignment.groups()
            if name in seeded:
                continue
            if operator == "+=" and name in variables:
                value = variables[name] + " " + value
            variables[name] = value.strip()
            assigned.append((name, section))
        include = re.fullmatch(r"\s*-?include\s+(.+)", line)
        if include:
            for token in expand(include.group(1), variables).split():
                inputs.add_file(SECTION_STAGES.get(section, "synth"), pathlib.Path(token))
    config_label = inputs.label(config)
    for section, lines in sections.items():
        stage = SECTION_STAGES.get(section)
        if stage is None:
            stage = "synth"
            inputs.notes.append(f"section {section} of {config_label} is not a stage, so synthesis reads it")
        inputs.add_text(stage, f"{config_label} [{section}]", "\n".join(lines))

    # files named by variables, and what they read in turn
    seen = set()
    for name, section in assigned:
        if name == "VERILOG_FILES":
            continue
        found = inputs.repository_files(expand(variables[name], variables))
        stage = hook_stage(name) or "synth"
        for path in found:
            inputs.add_file(stage, path)
            read_hooks(inputs, stage, path, variables, seen)

    # RTL, flow scripts and settings
    for path in sorted(rtl.glob("*.sv")):
        inputs.add_file("synth", path)
    for stage, names in FLOW_INPUTS.items():
        for name in names:
            inputs.add_file(stage, root / name)
            read_hooks(inputs, stage, root / name, variables, seen)
    for name, value in settings.items():
        inputs.add_text(SETTING_STAGES.get(name, "synth"), f"setting {name}", " ".join(value.split()))
    return inputs


def digest(stage_inputs):
    return text_hash(json.dumps(sorted(stage_inputs.items())))


# RESULTS AND STAMPS

class Build:
    def __init__(self, results, stamps):
        self.results = results
        self.folders = {kind: results.parents[3] / kind / results.relative_to(results.parents[3] / "results")
                        for kind in ("results", "logs", "reports")}
        self.stamps = stamps

    def result_paths(self, stage):
        paths = []
        for name in RESULTS[stage]:
            kind, _, base = name.rpartition("/")
            paths.append(self.folders[kind or "results"] / base)
        return paths

    def stamp_path(self, stage):
        return self.stamps / f"{stage}.json"

    def read_stamp(self, stage):
        path = self.stamp_path(stage)
        return json.loads(path.read_text()) if path.is_file() else None

    def write_stamp(self, stage, stage_inputs):
        self.stamps.mkdir(parents=True, exist_ok=True)
        stamp = {"stage": stage, "digest": digest(stage_inputs), "inputs": stage_inputs}
        self.stamp_path(stage).write_text(json.dumps(stamp, indent=1, sort_keys=True) + "\n")

    def clean_paths(self, stage):
        paths = []
        for kind, patterns in CLEAN[stage].items():
            folder = self.folders[kind]
            if folder.is_dir():
                paths += [path for path in sorted(folder.iterdir())
                          if path.is_file() and any(fnmatch.fnmatch(path.name, pattern) for pattern in patterns)]
        return paths


def changes(stored, current):
    changed = [label for label in sorted(current) if label in stored and stored[label] != current[label]]
    added = [label for label in sorted(current) if label not in stored]
    removed = [label for label in sorted(stored) if label not in current]
    parts = []
    for word, labels in (("changed", changed), ("new", added), ("dropped", removed)):
        if labels:
            parts.append(f"{word} {', '.join(labels)}")
    return "; ".join(parts) or "stamp differs"


def judge(build, inputs):
    """Each stage with its reason to redo it, or None to keep it."""
    verdicts = {}
    first_redo = None
    previous_newest = None
    for stage in STAGES:
        paths = build.result_paths(stage)
        missing = [path.name for path in paths if not path.is_file()]
        stamp = build.read_stamp(stage)
        current = inputs.stages[stage]
        if first_redo:
            reason = f"follows {first_redo}"
        elif len(missing) == len(paths):
            reason = "no results"
        elif missing:
            reason = f"missing {', '.join(missing)}"
        elif stamp is None:
            reason = "no stamp"
        elif stamp.get("digest") != digest(current):
            reason = changes(stamp.get("inputs", {}), current)
        elif previous_newest is not None and min(path.stat().st_mtime_ns for path in paths) < previous_newest:
            reason = "results older than the previous stage's"
        else:
            reason = None
        if reason and not first_redo:
            first_redo = stage
        if not reason:
            previous_newest = max(path.stat().st_mtime_ns for path in paths)
        verdicts[stage] = reason
    return verdicts


def print_verdicts(verdicts, notes):
    for note in notes:
        print(f"note: {note}")
    for stage, reason in verdicts.items():
        print(f"{stage:<10} {'kept' if reason is None else 'redo: ' + reason}")


def date_kept(build, inputs, kept):
    """Dates the kept results after every input and in stage order, so that make's rules find them current.
    The dates stay in the past where there is room, because a result dated ahead of the clock would look newer
    than the next stage's fresh results."""
    paths = [path for stage in kept for path in build.result_paths(stage)]
    if not paths:
        return
    start = inputs.newest()
    step = max(1000, min(10**9, (time.time_ns() - start) // (len(paths) + 1)))
    for index, path in enumerate(paths, 1):
        stamp = start + index * step
        os.utime(path, ns=(stamp, stamp))


def prepare(args, inputs):
    build = Build(args.results, args.stamps)
    verdicts = judge(build, inputs)
    print_verdicts(verdicts, inputs.notes)
    kept = [stage for stage in STAGES if verdicts[stage] is None]
    redo = [stage for stage in STAGES if verdicts[stage] is not None]
    doomed = [path for stage in redo for path in build.clean_paths(stage)]

    # Results made before stamps were kept would all be removed, so they must be adopted or removed by hand.
    stamped = any(build.stamp_path(stage).is_file() for stage in STAGES)
    complete = [stage for stage in redo if all(path.is_file() for path in build.result_paths(stage))]
    if complete and not stamped:
        sys.exit(f"stages: {args.stamps} holds no stamps, so the results of {', '.join(complete)} were left in "
                 f"place. Run 'stages.py record' to adopt them, or remove them.")

    for path in doomed:
        path.unlink()
    for stage in redo:
        build.stamp_path(stage).unlink(missing_ok=True)
    date_kept(build, inputs, kept)

    # The inputs as the run will find them, for record.
    args.stamps.mkdir(parents=True, exist_ok=True)
    (args.stamps / "pending.json").write_text(json.dumps(inputs.stages, indent=1, sort_keys=True) + "\n")
    if doomed:
        print(f"removed {len(doomed)} files of {redo[0]} to {redo[-1]}")


def record(args, inputs):
    build = Build(args.results, args.stamps)
    pending = args.stamps / "pending.json"
    measured = json.loads(pending.read_text()) if pending.is_file() else inputs.stages
    previous_newest = None
    recorded = []
    for stage in STAGES:
        paths = build.result_paths(stage)
        if not all(path.is_file() for path in paths):
            break
        dates = [path.stat().st_mtime_ns for path in paths]
        if previous_newest is not None and min(dates) < previous_newest:
            break
        build.write_stamp(stage, measured[stage])
        recorded.append(stage)
        previous_newest = max(dates)
    for stage in STAGES[len(recorded):]:
        build.stamp_path(stage).unlink(missing_ok=True)
    pending.unlink(missing_ok=True)
    print(f"recorded {' '.join(recorded) or 'no stage'}")


def main():
    parser = argparse.ArgumentParser(description="Redo ORFS stages by the content of their inputs")
    parser.add_argument("command", choices=("prepare", "record", "status"))
    parser.add_argument("--results", type=pathlib.Path, required=True, help="results/PLATFORM/DESIGN/VARIANT")
    parser.add_argument("--stamps", type=pathlib.Path, required=True, help="folder of the stage stamps")
    parser.add_argument("--root", type=pathlib.Path, required=True, help="repository")
    parser.add_argument("--config", type=pathlib.Path, help="design configuration (flow/config.mk)")
    parser.add_argument("--rtl", type=pathlib.Path, help="RTL folder (RDIR_RTL, rtl/ by default)")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="make command-line setting that reaches ORFS")
    args = parser.parse_args()

    args.root = args.root.resolve()
    args.results = args.results.absolute()
    args.stamps = args.stamps.absolute()
    config = (args.config or args.root / "flow/config.mk").resolve()
    rtl = (args.rtl or args.root / "rtl").resolve()
    if any("=" not in setting for setting in args.setting):
        parser.error("a setting is NAME=VALUE")
    settings = dict(setting.split("=", 1) for setting in args.setting)
    inputs = collect(args.root, config, rtl, args.results, settings)

    if args.command == "prepare":
        prepare(args, inputs)
    elif args.command == "record":
        record(args, inputs)
    else:
        print_verdicts(judge(Build(args.results, args.stamps), inputs), inputs.notes)


if __name__ == "__main__":
    main()
