"""Centre of the clock's sinks on a placed database, and the die-edge point nearest to it.

Run: openroad -no_init -exit -python flow/clock_centre.py PLACED.odb
Prints the centre of every register and macro clock pin, the distance from it to each edge, and the
nearest edge point, where the clock plan puts the clock pin (doc/plan.rst, Clock tree), and the number
and span of each clock gate's registers. Fails when the database holds no placed sink.
"""
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

xs, ys = [], []
gates = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if not inst.isPlaced():
        continue
    if master.isBlock():
        pin = inst.findITerm("clk")
    elif name.startswith(("SDF", "DFF", "ICG")):
        pin = inst.findITerm("CLK")
    else:
        continue
    if pin is None or pin.getNet() is None:
        continue
    found, x, y = pin.getAvgXY()
    if not found:
        continue
    if name.startswith("ICG"):
        gates.append(inst)
        continue
    xs.append(x / dbu)
    ys.append(y / dbu)

if not xs:
    sys.exit("FAIL: no placed clock sink in %s" % sys.argv[1])

die = block.getDieArea()
width, height = die.xMax() / dbu, die.yMax() / dbu
cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
edges = {"west": cx, "east": width - cx, "south": cy, "north": height - cy}
points = {"west": (0.0, cy), "east": (width, cy), "south": (cx, 0.0), "north": (cx, height)}
edge = min(edges, key=edges.get)
print("sinks %d (registers and macros), clock gates %d" % (len(xs), len(gates)))
print("sink centre x %.1f y %.1f um, die %.1f x %.1f um" % (cx, cy, width, height))
for name in ("north", "east", "south", "west"):
    print("  %-5s edge %.1f um away" % (name, edges[name]))
print("nearest edge %s at x %.1f y %.1f um" % ((edge,) + points[edge]))

# Clock gates: sinks and the span of each
for gate in gates:
    net = gate.findITerm("GCLK").getNet()
    if net is None:
        continue
    sx, sy = [], []
    for iterm in net.getITerms():
        if iterm.getInst() == gate:
            continue
        ok, x, y = iterm.getAvgXY()
        sx.append(x / dbu)
        sy.append(y / dbu)
    if sx:
        print("gate %-50s %4d sinks  span %5.1f x %5.1f um" % (gate.getName(), len(sx), max(sx) - min(sx), max(sy) - min(sy)))
