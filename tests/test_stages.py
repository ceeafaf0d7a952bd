import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
STAGES_PY = pathlib.Path(os.environ.get("STAGES_PY", REPOSITORY / "flow/stages.py"))

sys.path.insert(0, str(STAGES_PY.parent))

import stages

FILES = {
    "flow/pins.tcl": "place_pins -hor_layers M4 -ver_layers M5\n",
    "flow/macros.tcl": "place_macro -macro_name dir0 -location {10 10}\n",
    "flow/pdn.tcl": "pdngen\n",
    "flow/scan_swap.tcl": "puts swap\n",
    "flow/parasitics.tcl": "set_layer_rc -layer M2 -resistance 1\n",
    "flow/scan_stitch.tcl": "puts stitch\n",
    "flow/connect.tcl": "global_connect\n",
    "flow/detail_place.tcl": "puts pad\n",
    "flow/pre_cts.tcl": "puts pre\n",
    "flow/post_cts.tcl": "source $::env(RDIR_FLOW)/scan_restitch.tcl\nread_sdc $::env(RDIR_SDC)\n",
    "flow/scan_restitch.tcl": "puts restitch\n",
    "flow/global_route.tcl": "set_global_routing_layer_adjustment M2-M4 0.3\n",
    "flow/post_global_route.tcl": "repair_design_helper\n",
    "flow/pre_detail_route.tcl": "repair_timing_helper -hold\n",
    "flow/eco.tcl": "source $::env(RDIR_FLOW)/eco_route.tcl\nsource $::env(RDIR_FLOW)/vt_swap.tcl\n",
    "flow/eco_route.tcl": "proc route_open_nets {block args} {}\n",
    "flow/vt_swap.tcl": "puts swaps\n",
    "flow/eco_fix.tcl": "source $::env(RDIR_FLOW)/eco_route.tcl\n",
    "flow/synth.tcl": "source $::env(SCRIPTS_DIR)/synth.tcl\n",
    "constraints/func.sdc": "create_clock -name clk -period 1.176 [get_ports clk]\n",
    "rtl/rdir.sv": "module rdir; endmodule\n",
    "rtl/rdir_regs.sv": "module rdir_regs; endmodule\n",
}

# One ORFS log of each stage
LOGS = {"synth": "1_2_yosys.log", "floorplan": "2_1_floorplan.log", "place": "3_3_place_gp.log", "cts": "4_1_cts.log",
        "grt": "5_1_grt.log", "route": "5_2_route.log", "finish": "6_1_fill.log"}

HOUR = 3600 * 10**9


class Flow:
    """A repository and an ORFS work folder with dummy results, as a new work session finds them."""

    def __init__(self, base):
        self.root = base / "repo"
        self.work = base / "work"
        self.results = self.work / "results/asap7/rdir/test"
        self.logs = self.work / "logs/asap7/rdir/test"
        self.reports = self.work / "reports/asap7/rdir/test"
        self.stamps = self.work / "stamps/test"
        (self.root / "flow").mkdir(parents=True)
        shutil.copy(REPOSITORY / "flow/config.mk", self.root / "flow/config.mk")
        for name, text in FILES.items():
            self.write(name, text)
        self.work.mkdir()
        self.settings = {"DONT_USE_CELLS": "*x1p*_ASAP7* SDF*", "NUM_CORES": "8"}

    def write(self, name, text):
        path = self.root / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)

    def result(self, stage):
        return [self.logs / name[5:] if name.startswith("logs/") else self.results / name
                for name in stages.RESULTS[stage]]

    def build(self, stage_names=stages.STAGES, start=None, step=10**9):
        """Results of the stages in flow order, two days old unless a start is given."""
        moment = start if start is not None else time.time_ns() - 48 * HOUR
        for stage in stage_names:
            self.logs.mkdir(parents=True, exist_ok=True)
            (self.logs / LOGS[stage]).write_text("log\n")
            for path in self.result(stage):
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(f"{path.name} of {stage}\n")
                moment += step
                os.utime(path, ns=(moment, moment))

    def redo(self, stage_names):
        """Results as ORFS writes them after prepare."""
        self.build(stage_names, start=time.time_ns(), step=1000)

    def checkout(self):
        """Writes every repository file again with the same content, as a new checkout does."""
        moment = time.time_ns() - 10**9
        for path in self.root.rglob("*"):
            if path.is_file():
                path.write_bytes(path.read_bytes())
                os.utime(path, ns=(moment, moment))

    def run(self, command, check=True):
        process = subprocess.run(
            [sys.executable, str(STAGES_PY), command, "--results", str(self.results), "--stamps", str(self.stamps),
             "--root", str(self.root), *(f"--setting={name}={value}" for name, value in self.settings.items())],
            capture_output=True, text=True)
        if check:
            assert process.returncode == 0, process.stdout + process.stderr
        return process

    def verdicts(self, command="prepare"):
        lines = self.run(command).stdout.splitlines()
        return {line.split()[0]: line.split(None, 1)[1] for line in lines if line.split()[0] in stages.STAGES}


@pytest.fixture
def flow(tmp_path):
    flow = Flow(tmp_path)
    flow.build()
    flow.run("record")
    return flow


def kept(verdicts):
    return [stage for stage in stages.STAGES if verdicts[stage] == "kept"]


def inputs_newest(flow):
    return max(path.stat().st_mtime_ns for path in flow.root.rglob("*") if path.is_file())


# NEW CHECKOUT

def test_new_checkout_keeps_every_stage(flow):
    flow.checkout()
    assert all(path.stat().st_mtime_ns < inputs_newest(flow) for path in flow.result("synth"))

    verdicts = flow.verdicts()

    assert kept(verdicts) == list(stages.STAGES)
    dates = [path.stat().st_mtime_ns for stage in stages.STAGES for path in flow.result(stage)]
    assert min(dates) > inputs_newest(flow)
    assert dates == sorted(dates) and len(set(dates)) == len(dates)
    assert max(dates) <= time.time_ns()


def orfs_remakes(flow, target):
    """Files that ORFS's own make rules would remake for a target. MAKE=true keeps the recursive recipe lines,
    which make -n still runs, from starting any tool."""
    flow_home = os.environ.get("FLOW_HOME", "")
    assert pathlib.Path(flow_home, "Makefile").is_file(), "FLOW_HOME must name OpenROAD-flow-scripts"
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    process = subprocess.run(
        ["make", "-C", flow_home, "-n", "--debug=b", "MAKE=true", f"DESIGN_CONFIG={flow.root}/flow/config.mk",
         f"WORK_HOME={flow.work}", "FLOW_VARIANT=test", f"NUM_CORES={flow.settings['NUM_CORES']}",
         f"DONT_USE_CELLS={flow.settings['DONT_USE_CELLS']}", target],
        capture_output=True, text=True, env=environment, timeout=300)
    unbuildable = re.findall(r"No rule to make target '(.+?)'", process.stderr)
    assert process.returncode == 0 or unbuildable, process.stdout[-2000:] + process.stderr[-2000:]
    remade = set(re.findall(r"Must remake target '(.+?)'", process.stdout)) - {target}
    return sorted(remade | set(unbuildable))


def test_orfs_finds_kept_results_current(flow):
    flow.checkout()
    assert str(flow.results / "1_synth.odb") in orfs_remakes(flow, "route")

    flow.run("prepare")

    assert orfs_remakes(flow, "route") == []


def test_second_prepare_changes_nothing(flow):
    flow.checkout()
    flow.run("prepare")
    verdicts = flow.verdicts()
    assert kept(verdicts) == list(stages.STAGES)


# CHANGED INPUTS

@pytest.mark.parametrize("name, first_redo", [
    ("flow/post_cts.tcl", "cts"),
    ("flow/scan_restitch.tcl", "cts"),
    ("flow/pins.tcl", "floorplan"),
    ("flow/scan_stitch.tcl", "place"),
    ("flow/global_route.tcl", "grt"),
    ("rtl/rdir_regs.sv", "synth"),
    ("constraints/func.sdc", "synth"),
])
def test_changed_file_redoes_its_stage_and_later(flow, name, first_redo):
    flow.checkout()
    flow.write(name, FILES[name] + "# changed\n")

    verdicts = flow.verdicts()

    first = stages.STAGES.index(first_redo)
    assert kept(verdicts) == list(stages.STAGES[:first])
    assert name in verdicts[first_redo]
    for stage in stages.STAGES[first + 1:]:
        assert verdicts[stage] == f"redo: follows {first_redo}"
    for stage in stages.STAGES[:first]:
        assert all(path.is_file() for path in flow.result(stage))
    for stage in stages.STAGES[first:]:
        assert not any(path.exists() for path in flow.result(stage))
        assert not (flow.stamps / f"{stage}.json").exists()
    assert all((flow.logs / LOGS[stage]).exists() == (stage in kept(verdicts)) for stage in stages.STAGES)


def test_changed_post_cts_keeps_synth_to_place(flow):
    flow.checkout()
    flow.write("flow/post_cts.tcl", FILES["flow/post_cts.tcl"] + "repair_timing -hold\n")

    verdicts = flow.verdicts()

    assert kept(verdicts) == ["synth", "floorplan", "place"]
    assert verdicts["cts"] == "redo: changed flow/post_cts.tcl"
    place = [path.stat().st_mtime_ns for path in flow.result("place")]
    assert min(place) > inputs_newest(flow)


def test_changed_rtl_redoes_everything(flow):
    flow.checkout()
    flow.write("rtl/rdir.sv", "module rdir(input clk); endmodule\n")

    verdicts = flow.verdicts()

    assert kept(verdicts) == []
    assert verdicts["synth"] == "redo: changed rtl/rdir.sv"
    assert not any(path.exists() for stage in stages.STAGES for path in flow.result(stage))


def test_new_rtl_file_redoes_everything(flow):
    flow.write("rtl/rdir_extra.sv", "module rdir_extra; endmodule\n")
    verdicts = flow.verdicts()
    assert verdicts["synth"] == "redo: new rtl/rdir_extra.sv"


def test_configuration_section_redoes_its_stage(flow):
    config = flow.root / "flow/config.mk"
    text = config.read_text()
    assert text.count("\n# CLOCK TREE\n") == 1
    config.write_text(text.replace("\n# CLOCK TREE\n", "\n# CLOCK TREE\nexport CTS_BUF_DISTANCE = 60\n"))

    verdicts = flow.verdicts()

    assert kept(verdicts) == ["synth", "floorplan", "place"]
    assert verdicts["cts"] == "redo: changed flow/config.mk [CLOCK TREE]"


def test_configuration_comment_keeps_every_stage(flow):
    config = flow.root / "flow/config.mk"
    config.write_text(config.read_text().replace("# CLOCK TREE\n", "# CLOCK TREE\n# Reworded note\n\n"))
    assert kept(flow.verdicts()) == list(stages.STAGES)


def test_outline_redoes_floorplan(flow):
    config = flow.root / "flow/config.mk"
    text = config.read_text()
    assert "export DIE_AREA = " in text
    config.write_text(text.replace("export DIE_AREA = ", "export DIE_AREA = 0 0 260 170\n# was: "))
    verdicts = flow.verdicts()
    assert kept(verdicts) == ["synth"]
    assert verdicts["floorplan"] == "redo: changed flow/config.mk [FLOORPLAN]"


def test_thread_count_redoes_route(flow):
    flow.settings["NUM_CORES"] = "4"
    verdicts = flow.verdicts()
    assert kept(verdicts) == ["synth", "floorplan", "place", "cts", "grt"]
    assert verdicts["route"] == "redo: changed setting NUM_CORES"


# STAMPS

def test_missing_stamp_redoes_that_stage(flow):
    flow.checkout()
    (flow.stamps / "place.json").unlink()

    verdicts = flow.verdicts()

    assert kept(verdicts) == ["synth", "floorplan"]
    assert verdicts["place"] == "redo: no stamp"
    assert verdicts["cts"] == "redo: follows place"


def test_missing_result_redoes_that_stage(flow):
    (flow.results / "3_4_place_resized.odb").unlink()
    verdicts = flow.verdicts()
    assert kept(verdicts) == ["synth", "floorplan"]
    assert verdicts["place"] == "redo: missing 3_4_place_resized.odb"


def test_results_older_than_the_stage_before_are_redone(flow):
    for path in flow.result("grt"):
        os.utime(path, ns=(0, 0))
    verdicts = flow.verdicts()
    assert kept(verdicts) == ["synth", "floorplan", "place", "cts"]
    assert verdicts["grt"] == "redo: results older than the previous stage's"


def test_record_after_the_redo_keeps_every_stage(flow):
    flow.write("flow/post_cts.tcl", FILES["flow/post_cts.tcl"] + "repair_timing -hold\n")
    flow.run("prepare")
    flow.redo(stages.STAGES[3:])

    assert flow.run("record").stdout.strip() == "recorded " + " ".join(stages.STAGES)
    assert kept(flow.verdicts()) == list(stages.STAGES)


def test_record_uses_the_inputs_seen_by_prepare(flow):
    """A hook edited while its stage runs must redo the stage on the next prepare."""
    flow.write("flow/post_cts.tcl", FILES["flow/post_cts.tcl"] + "repair_timing -hold\n")
    flow.run("prepare")
    flow.write("flow/post_cts.tcl", FILES["flow/post_cts.tcl"] + "repair_timing -hold -setup\n")
    flow.redo(stages.STAGES[3:])
    flow.run("record")

    verdicts = flow.verdicts()

    assert verdicts["cts"] == "redo: changed flow/post_cts.tcl"


def test_record_stops_at_missing_results(flow):
    for stage in stages.STAGES[4:]:
        for path in flow.result(stage):
            path.unlink()
    assert flow.run("record").stdout.strip() == "recorded synth floorplan place cts"
    assert sorted(path.stem for path in flow.stamps.glob("*.json")) == sorted(stages.STAGES[:4])


def test_first_run_redoes_every_stage(tmp_path):
    flow = Flow(tmp_path)
    verdicts = flow.verdicts()
    assert set(verdicts.values()) == {"redo: no results", "redo: follows synth"}


def test_unstamped_results_are_left_alone(tmp_path):
    flow = Flow(tmp_path)
    flow.build()

    process = flow.run("prepare", check=False)

    assert process.returncode != 0
    assert "record" in process.stderr
    assert all(path.is_file() for stage in stages.STAGES for path in flow.result(stage))


def test_status_changes_nothing(flow):
    flow.write("rtl/rdir.sv", "module rdir(input clk); endmodule\n")
    before = {path: path.stat().st_mtime_ns for path in flow.work.rglob("*") if path.is_file()}
    verdicts = flow.verdicts("status")
    assert verdicts["synth"] == "redo: changed rtl/rdir.sv"
    assert before == {path: path.stat().st_mtime_ns for path in flow.work.rglob("*") if path.is_file()}


# INPUTS READ FROM THE PROJECT'S CONFIGURATION

def test_inputs_of_the_project_configuration(flow):
    inputs = stages.collect(flow.root, flow.root / "flow/config.mk", flow.root / "rtl", flow.results,
                            {"DONT_USE_CELLS": "SDF*", "NUM_CORES": "8"})
    expected = {
        "synth": {"rtl/rdir.sv", "rtl/rdir_regs.sv", "constraints/func.sdc", "flow/synth.tcl", "setting DONT_USE_CELLS"},
        "floorplan": {"flow/pins.tcl", "flow/macros.tcl", "flow/pdn.tcl", "flow/scan_swap.tcl", "flow/parasitics.tcl"},
        "place": {"flow/scan_stitch.tcl", "flow/connect.tcl", "flow/detail_place.tcl"},
        "cts": {"flow/pre_cts.tcl", "flow/post_cts.tcl", "flow/scan_restitch.tcl", "constraints/func.sdc"},
        "grt": {"flow/global_route.tcl", "flow/post_global_route.tcl"},
        "route": {"flow/pre_detail_route.tcl", "setting NUM_CORES"},
        "finish": {"flow/eco.tcl", "flow/eco_fix.tcl", "flow/eco_route.tcl", "flow/vt_swap.tcl"},
    }
    for stage, labels in expected.items():
        assert labels <= set(inputs.stages[stage]), stage
    assert inputs.notes == []
    sections = {stage: sorted(label for label in labels if label.startswith("flow/config.mk"))
                for stage, labels in inputs.stages.items()}
    assert sections["cts"] == ["flow/config.mk [CLOCK TREE]"]
    assert sections["grt"] == ["flow/config.mk [GLOBAL ROUTE]"]
    assert sections["route"] == ["flow/config.mk [DETAILED ROUTE]"]


def test_stamp_lists_its_inputs(flow):
    stamp = json.loads((flow.stamps / "cts.json").read_text())
    assert stamp["stage"] == "cts"
    assert "flow/post_cts.tcl" in stamp["inputs"]
