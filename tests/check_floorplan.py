#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow"))
import floorplan  # noqa: E402

KEEPOUT = 15.0
CHANNEL = 15.0
HALO = 2.0
ROUTING_LAYERS = ("M2", "M7")
PIN_SIDES = [
    (r"^mesh_(in|out)_", "north"),
    (r"^llc_", "east"),
    (r"^(cfg_|scan_|rst_n$)", "west"),
    (r"^clk$", "north"),
]
SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}
CHAINS = 8

failures = []
unchecked = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def passed(message):
    print(f"pass: {message}")


def make_variables(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


def check_outline(block, stat, um):
    core = block.getCoreArea()
    counts, cell_area = floorplan.synthesized_cells(stat)
    cell_area += floorplan.scan_growth(counts)
    macro_area = sum(
        counts.get(name, 0) * floorplan.macro_size(name)[0] * floorplan.macro_size(name)[1]
        for name in floorplan.MACROS)
    core_area = core.dx() * core.dy() / um ** 2
    utilization = (cell_area + macro_area) / core_area
    aspect = core.dx() / core.dy()
    if abs(utilization - floorplan.UTILIZATION) > 0.01:
        fail(f"starting utilization {100 * utilization:.2f}%, not {100 * floorplan.UTILIZATION:.0f}% within 1 point")
    else:
        passed(f"starting utilization {100 * utilization:.2f}% (synthesized cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    if abs(aspect - floorplan.ASPECT) > 0.02:
        fail(f"core aspect {aspect:.3f}, not {floorplan.ASPECT}")
    else:
        passed(f"core {core.dx() / um:.3f} x {core.dy() / um:.3f} um, aspect {aspect:.3f}")


def check_keepout(block, um):
    die = block.getDieArea()
    core = block.getCoreArea()
    x1, y1, x2, y2 = core.xMax() - int(KEEPOUT * um), die.yMin(), die.xMax(), core.yMin() + int(KEEPOUT * um)
    inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), x1, y1, x2, y2)]
    if inside:
        fail(f"{len(inside)} instances in the keep-out, first {inside[0]}")
    else:
        passed("no instance in the keep-out")
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer and re.fullmatch(r"M[1-7]", layer.getName()) and overlaps(wire, x1, y1, x2, y2):
                    shapes += 1
        wire = net.getWire()
        if wire:
            for shape_box in wire_boxes(wire):
                if overlaps(shape_box, x1, y1, x2, y2):
                    shapes += 1
    if shapes:
        fail(f"{shapes} wire shapes on M1 to M7 in the keep-out")
    else:
        passed("no wiring on M1 to M7 in the keep-out")
    blocked = {obs.getBBox().getTechLayer().getName() for obs in block.getObstructions()
               if obs.getBBox().xMin() <= x1 and obs.getBBox().yMin() <= y1
               and obs.getBBox().xMax() >= x2 and obs.getBBox().yMax() >= y2}
    missing = [f"M{i}" for i in range(1, 8) if f"M{i}" not in blocked]
    if missing:
        fail(f"keep-out has no routing obstruction on {' '.join(missing)}")
    else:
        passed("keep-out obstructs M1 to M7")


def wire_boxes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    boxes = []
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia() and re.fullmatch(r"M[1-7]", shape.getTechLayer().getName()):
                boxes.append(shape.getBox())
    return boxes


def side_of(box, die):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    return "inside"


def check_pins(block, llc_pins):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) // 2
    wrong = []
    low, high = ROUTING_LAYERS
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((side for pattern, side in PIN_SIDES if re.search(pattern, name)), None)
        west_half = False
        if name.startswith("llc_") and llc_pins == "south-west":
            expected = "south"
            west_half = True
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                side = side_of(box, die)
                layer = int(box.getTechLayer().getName()[1:])
                if expected and side != expected:
                    wrong.append(f"{name} on the {side} edge, not {expected}")
                if west_half and box.xMax() > middle:
                    wrong.append(f"{name} in the east half of the {side} edge")
                if not int(low[1:]) <= layer <= int(high[1:]):
                    wrong.append(f"{name} on M{layer}")
    signal_terms = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    if wrong:
        fail(f"{len(wrong)} pin faults, first: {'; '.join(wrong[:3])}")
    else:
        passed(f"{len(signal_terms)} signal pins on their edges, on M{low[1:]} to M{high[1:]}")


def check_macros(block, um):
    core = block.getCoreArea()
    dirs, tags = [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "fakeram_256x128":
            dirs.append(inst)
        elif master == "fakeram_256x64":
            tags.append(inst)
    if len(dirs) != 8 or len(tags) != 4:
        fail(f"found {len(dirs)} directory and {len(tags)} replica tag macros, not 8 and 4")
        return
    faults = []
    columns = {}
    for inst in dirs:
        name = inst.getName()
        pair = int(re.search(r"pair\\?\[(\d+)", name).group(1))
        bank = int(re.search(r"bank\\?\[(\d+)", name).group(1))
        expected = "MY" if bank == 0 else "R0"
        if inst.getOrient() != expected:
            faults.append(f"{name} is {inst.getOrient()}, not {expected}")
        columns.setdefault(pair, {})[bank] = inst.getBBox()
    for pair, banks in sorted(columns.items()):
        channel = (banks[1].xMin() - banks[0].xMax()) / um
        if abs(channel - CHANNEL) > 0.05:
            faults.append(f"way pair {pair} channel is {channel:.3f} um, not {CHANNEL}")
        if banks[0].yMin() != core.yMin() and pair < 3:
            faults.append(f"way pair {pair} is not on the south edge")
        if pair + 1 in columns:
            gap = (columns[pair + 1][0].xMin() - banks[1].xMax()) / um
            if abs(gap - HALO) > 0.05:
                faults.append(f"way pairs {pair} and {pair + 1} stand {gap:.3f} um apart, not {HALO}")
    if columns[0][0].xMin() != core.xMin():
        faults.append("way pair 0 is not on the west edge")
    for inst in tags:
        index = int(re.search(r"macro\\?\[(\d+)", inst.getName()).group(1))
        expected = "R180" if index % 2 == 0 else "MX"
        if inst.getOrient() != expected:
            faults.append(f"{inst.getName()} is {inst.getOrient()}, not {expected}")
        if not 0 <= core.yMax() - inst.getBBox().yMax() < 0.05 * um:
            faults.append(f"{inst.getName()} is not on the north edge")
    if not 0 <= core.xMax() - max(inst.getBBox().xMax() for inst in tags) < 0.05 * um:
        faults.append("the replica tag group is not on the east edge")
    if faults:
        fail(f"{len(faults)} macro faults, first: {'; '.join(faults[:3])}")
    else:
        passed("directory comb and replica tag group placed and oriented as planned")


def check_routing_layers(config):
    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    if (low, high) != ROUTING_LAYERS:
        fail(f"flow routes signals on {low} to {high}, not {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    else:
        passed(f"flow routes signals on {low} to {high}")


def driver_through_buffers(net):
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if not re.match(r"^(BUF|HB)", master):
            return driver.getInst().getName()
        net = next((iterm.getNet() for iterm in driver.getInst().getITerms() if iterm.isInputSignal()), None)
    return None


def check_scan(block, flow_mk):
    dont_use = make_variables(flow_mk).get("RDIR_DONT_USE", "")
    if "DFFHQx4" not in dont_use or "DFFLQx4" not in dont_use:
        fail("DFFHQx4 and DFFLQx4 are not kept out of the flow")
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()]
    plain = [i for i in flops if re.match(r"^(DFF[HL]Q|DFFASR)", i.getMaster().getName())]
    untwinned = [i for i in plain if not any(i.getMaster().getName().startswith(p) for p in SCAN_TWINS)]
    scan = [i for i in flops if i.getMaster().getName().startswith("SDF")]
    if untwinned:
        fail(f"{len(untwinned)} flops have no scan twin, first {untwinned[0].getName()} "
             f"({untwinned[0].getMaster().getName()})")
    else:
        passed(f"every one of {len(plain) + len(scan)} flops is a scan flop or has a scan twin")
    gates = [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]
    loose = [g.getName() for g in gates if driver_through_buffers(g.findITerm("SE").getNet()) != "scan_en"]
    if loose:
        fail(f"{len(loose)} clock gates have a test enable not driven by scan_en, first {loose[0]}")
    else:
        passed(f"all {len(gates)} clock gates take their test enable from scan_en")
    if scan:
        check_chains(block, scan)
        unchecked.append("the shift itself (a simulation's job)")
    else:
        unchecked.append("scan chains: no scan flop is in the database yet, so chains, their balance, "
                         "their ends and scan_in/scan_out connections are not checked")


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


def clock_root(net):
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        net = inst.findITerm("CLK" if inst.getMaster().getName().startswith("ICG") else "A").getNet()
    return None


def scan_successors(net):
    """Scan inputs and output ports that a net reaches through buffers."""
    flops, ports = [], []
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif iterm.isInputSignal() and is_buffer(inst):
                pending.append(next(i.getNet() for i in inst.getITerms() if i.isOutputSignal()))
    return flops, ports


def check_chains(block, scan):
    chains = []
    faults = []
    for index in range(CHAINS):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        chain = []
        while True:
            flops, ports = scan_successors(net)
            if len(flops) + len(ports) != 1:
                faults.append(f"chain {index} forks or breaks after {len(chain)} flops")
                break
            if ports:
                if ports[0] != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {ports[0]}")
                break
            chain.append(flops[0])
            if len(chain) > len(scan):
                faults.append(f"chain {index} loops")
                break
            net = flops[0].findITerm("QN").getNet()
        chains.append(chain)
    stitched = sum(len(chain) for chain in chains)
    if stitched != len(scan) or len({inst.getName() for chain in chains for inst in chain}) != len(scan):
        faults.append(f"{stitched} flops on chains, against {len(scan)} scan flops")
    core_lengths = [len(chain) for chain in chains[:CHAINS - 1]]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"chains 0 to {CHAINS - 2} hold {min(core_lengths)} to {max(core_lengths)} flops")
    for index, chain in enumerate(chains):
        domain = "cfg_clk" if index == CHAINS - 1 else "clk"
        foreign = [inst.getName() for inst in chain if clock_root(inst.findITerm("CLK").getNet()) != domain]
        if foreign:
            faults.append(f"chain {index} holds {len(foreign)} flops off {domain}, first {foreign[0]}")
        edges = ["fall" if inst.getMaster().getName().startswith("SDFL") else "rise" for inst in chain]
        if "fall" in edges[edges.index("rise"):] if "rise" in edges else []:
            faults.append(f"chain {index} has a falling-edge flop after a rising-edge one")
        if chain and "first_stage" in chain[-1].getName():
            faults.append(f"chain {index} ends on a synchronizer's first stage, {chain[-1].getName()}")
    if faults:
        fail(f"{len(faults)} chain faults, first: {'; '.join(faults[:3])}")
    else:
        passed(f"{CHAINS} chains hold all {len(scan)} scan flops: {' '.join(str(len(chain)) for chain in chains)}, "
               "falling-edge flops first, each on its own clock, none ending on a first stage")


def main():
    parser = argparse.ArgumentParser(description="The placed block held to its floorplan and scan targets")
    parser.add_argument("--odb", type=pathlib.Path, required=True)
    parser.add_argument("--synth-stat", type=pathlib.Path, required=True)
    parser.add_argument("--config", type=pathlib.Path, required=True, help="flow/config.mk")
    parser.add_argument("--llc-pins", choices=("east", "south-west"), default="east",
                        help="the LLC channel's edge: east in the base, the south edge's west half in the ECO")
    args = parser.parse_args()

    for path in (args.odb, args.synth_stat, args.config):
        if not path.exists():
            print(f"FAIL: {path} is missing")
            sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    config = make_variables(args.config)

    check_outline(block, args.synth_stat, um)
    check_keepout(block, um)
    check_pins(block, args.llc_pins)
    check_macros(block, um)
    check_routing_layers(config)
    check_scan(block, args.config.parent / "flow.mk")

    for item in unchecked:
        print(f"NOT CHECKED: {item}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
