# Gilthead-RDIR

Gilthead-RDIR is the replica directory of one LLC slice of a 64-core server
processor. The chip is an 8x8 mesh with one slice per tile, so the block is
placed 64 times. It keeps the holder list (up to four slice pointers and an
overflow bit) of every read-only line that other slices replicate, invalidates
all replicas before a write is granted, and keeps the tags of the replicas that
this slice holds for other homes. It is built flat in ASAP7 at 850 MHz at the
SS corner (0.63 V, 100 C): about 50,000 placed cells and 12 SRAM macros. The
ECO revision `rdir_eco` moves the LLC channel to the west half of the south
edge for the tile's new mesh-stop floorplan, with tighter port budgets.

![Routed block: the directory comb of four way-pair columns along the south
edge, the replica tag group in the north-east corner, the keep-out in the
south-east corner](doc/layout.png)

The picture is the final layout of run r31, rendered by `make layout-picture
LAYOUT_ODB=build/flow/results/asap7/rdir/main/6_final.odb`.

**Status: release 1.0 is commit `b06d50c`. Both revisions read `SIGNOFF
PASS` there, and `signoff run --release` passes on both, on the layouts of
run r31 (`runs/r31_slew_and_llc_ready.rst`). Those layouts were not built
from an empty build directory: their stages up to the detailed route are
run r30's, and a `make signoff` from an empty build directory at the same
commit (run r32, `runs/r32_release.rst`) built a different base layout,
which passes every sign-off check but `rebuilt`. The own clock check misses skew, and the ECO revision's
insertion at SS by 1.5 ps (pending row `clock_tree`).**

- `rdir`: run r31, the finish stage at commit `cb9c75f` on run r30's
  routed database, views at `db6d544`. `signoff run signoff/rdir.toml`
  at `db6d544`, `--release` at `b06d50c` and `--record` at `e0ed473` (records only since `b06d50c`):
  `SIGNOFF PASS`, 30 checks passed. Setup +7.1 ps at SS, hold +9.9 ps at
  FF (0.1 ps under the 10 ps kept for the tile), no signal pin over the
  slew limit (worst 0.2707 ns at SS), clock-pin slew 53.8 ps at TT,
  routing, DRC, LVS, IR drop 0.92%, power 74.4 mW, 54,300 cells.
  Own checks (`make signoff-own`): the four-state run, the scan shift,
  the SLVT share (10.4%) and the floorplan and scan check pass;
  `make clock-check`: SS 349.8 ps of insertion (limit 350, met) and
  113.8 ps of skew (limit 80, missed).
- `rdir_eco`: run r31's ECO revision on that base (`make eco-revision`,
  views at `b06d50c`). `make eco-signoff NUM_CORES=14` and `signoff run
  signoff/rdir_eco.toml --release` at `b06d50c`, `--record` at `e0ed473`: `SIGNOFF PASS`, 31
  checks passed. Setup +7.1 ps at SS (`llc_ready` +37.1 ps by the ECO's
  own timing after 56 threshold swaps), hold +9.6 ps at FF, no signal pin
  over the slew limit, 375 cells added and 0 moved, no flop added. Own
  checks: the four-state run, the ECO check, the floorplan and scan check,
  the scan shift and the SLVT share pass; the clock check misses skew and,
  by 1.5 ps, insertion at SS (351.5 ps and 115.2 ps).

## Targets and results

Each figure names its run. Both columns come from run r31: the sign-off
runs at commits `db6d544` and `b06d50c` and the own checks on the same
layouts. Runs r30 (the previous release run) and r26 and r27 (the last
sign-off on the earlier clock plan) are given for comparison.

| target | limit | `rdir` | `rdir_eco` |
|---|---|---|---|
| core clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns | setup WNS +7.1 ps (r31, sign-off; r30: +7.2 ps) | setup WNS +7.1 ps (r31, sign-off; r30: -4.1 ps on `llc_ready`) |
| hold at FF | met | +9.9 ps (r31, sign-off; r30: +9.9 ps) | +9.6 ps (r31, sign-off; r30: +9.4 ps) |
| hold margin kept for flat timing in the tile | 10 ps | missed by 0.1 ps (r31: +9.9 ps; r26: +10.6 ps) | missed by 0.4 ps (r31: +9.6 ps) |
| port budgets in func mode (mesh, LLC) | 470 and 410 ps; 590 and 530 ps in the ECO | met (r31, sign-off) | met (r31, sign-off; `llc_ready` +37.1 ps by the ECO's own timing, LLC outputs +64.4 ps by sign-off) |
| directory request interval | at most 2.0 cycles | 2.00 (r31, sign-off bench) | same RTL |
| fast-path write latency | at most 8 cycles | 8 (r31, sign-off bench) | same RTL |
| placed cells | about 50,000 | 49,855 synthesized, 54,300 in the final layout (r31; r30: 54,237) | 375 added, 0 moved, no flop added (r31; limit 1,500); 54,675 cells |
| starting utilization, outline | 52%, 1.5:1 | 51.97% at placement, core 248.616 x 165.780 um, die 43,024.4 um2 (limit 43,025) | outline frozen |
| insertion delay, skew (all sinks, every corner) | 350 ps, 80 ps | SS 349.8 and 113.8 ps, TT 282.3 and 104.3, FF 246.8 and 98.8 (r31, `clock-check`; skew missed; r30: SS 348.2 and 112.4) | SS 351.5 and 115.2 ps, TT 283.6 and 105.4, FF 247.9 and 99.6 (r31, `clock-check`; skew and SS insertion missed) |
| clock-pin slew at TT | 60 ps | 53.8 ps, 0 of 9,146 pins over (r31, sign-off; r30: 48.3 ps) | 53.8 ps, 0 of 9,146 pins over (r31, sign-off) |
| signal slew at SS | 0.32 ns | 0 pins over, worst 0.2707 ns (r31, sign-off; r30: 2 pins, 0.3240 ns) | 0 pins over, worst 0.2738 ns (r31, sign-off) |
| routing, DRC, LVS | clean | all three pass (r31, sign-off) | all three pass (r31, sign-off) |
| static IR drop per rail, at the tile's bumps | 2% | VDD 0.92% (6.46 mV), VSS 0.79% (r31, sign-off) | VDD 0.92%, VSS 0.79% (r31, sign-off) |
| power (sign-off's workload at TT) | | 74.4 mW (r31, sign-off; r26: 72.5 mW) | 74.6 mW (r31, sign-off) |
| RTL comparison | every register equal | passes (r31, sign-off) | passes, and equivalence with the base's synthesized netlist (r31, sign-off) |
| SLVT share of cells | at most 35% | 10.4% of 54,300 cells (r31, `vt-check`) | 10.4% of 54,675 cells (r31, `vt-check`) |
| scan shift, eight chains | every chain | passes (r31, `scan-sim`: 9,146 flops in eight chains) | passes (r31, `eco-scan-sim`: 9,146 flops in eight chains) |
| mutants caught | 26 of 30, 14 of 20 control | passes (r31, sign-off: 29 of 30 and 20 of 20) | same RTL |
| coverage | 90% lines and branches | passes (r31, sign-off: 100% of lines, 99.75% of branches) | same RTL |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (r31), 30 checks passed; `--release` passes | SIGNOFF PASS (r31), 31 checks passed; `--release` passes |

Figures come from the run records in `runs/` (one table in `runs/runs.csv`,
sign-off figures in `runs/signoff.csv`) and from `signoff run` reports. The
SRAM models are the kit's abstract fakeram views with a typical timing view
only, so every figure that depends on SRAM timing is an estimate.

### Pending rows

`signoff/pending` holds one row, the own row `clock_tree`: insertion and
skew of the base's routed tree, which the ECO revision keeps. Sign-off
itself has no pending row.

## RTL freeze

The RTL is frozen at commit `078df3e`. Its synthesis (run r13) gives 50,080
cells and 6,716.5 um2, 7,384.0 um2 with the scan twins. At 52% starting
utilization and 1.5:1 the core is 248.616 x 165.780 um (41,215.5 um2, 51.99%)
and the die 252.936 x 170.100 um (43,024.4 um2). Later RTL changes need a
reason from a report, a review or a failing test (see the plan, RTL freeze).
Line and branch coverage runs in CI.

## What is in the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top module `rdir` |
| `tb/` | self-checking top-level testbench (twelve runs) and the project's own macro models |
| `model/` | Python reference model and the two Murphi protocol models (`model/murphi/`) |
| `tests/` | reference model and stage stamp tests, the four-state run, the scan shift simulation, the floorplan, scan and SLVT checks, and their cases |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks, the ECO stage, view scripts, floorplan generation, stage stamps and timing triage |
| `signoff/` | sign-off configurations (`rdir.toml`, `rdir_eco.toml`), the locked limits, the ECO's own limits file, the bump feed points (generated) and the pending list |
| `eco/` | the ECO revision: its script on the base's routed database, constraints, reports and make targets |
| `views/` | LEF and Liberty views for chip integration (generated by `make views-commit`) |
| `doc/` | plan, interface specification, design review, protocol models, integration notes |
| `runs/` | run table and records |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`) and its ASAP7 platform, KLayout, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with pytest, and, outside CI,
the Debian package `rumur` for `make model` and ImageMagick for the README
picture. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rdir.toml --only lock,design,bench,mutants,coverage`, the
reference model and stage stamp tests, the four-state run, the flow through
global placement with its checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies, `signoff run --early` on
the placed database, the floorplan and scan check and the SLVT share check,
each with the damaged case that it must fail.

The sign-off command, from a clean checkout:

    make signoff RECORD=1 NUM_CORES=14

It builds and signs off both revisions. For the base (`make signoff-base`) it
runs the flow from synthesis to GDS, with the ECO stage (`flow/eco.tcl`)
before the final report. Against the routed block's own extraction, its first
round splits the leaf clock nets whose sinks lie far apart or far from their
driver (`flow/clock_split.tcl`), repairs slew, capacitance and hold (10 ps
kept for the tile) with new buffers, and routes their nets with every other
wire held (`flow/eco_route.tcl`). A second round, in a session of its own,
repairs again by the extraction of that route, then the stage swaps threshold
flavours for setup, slew and hold, and a last session routes again any nets
that the held route left markers on (`flow/eco_fix.tcl`). It writes the hand-off views and
the bump feed points, runs `signoff run signoff/rdir.toml` with every check in
both modes at every corner, and then the own checks on the final database: the
four-state run, the scan shift simulation, insertion delay and skew at every
corner, the SLVT share, and the floorplan and scan check with the starting
utilization, each with its damaged case. The ECO revision (`make
eco-revision`, its sessions pinned at 8 threads by `ECO_CORES` whatever
`NUM_CORES` is) needs only the base's final layout, so it runs beside the
base's views, sign-off and own checks; its own sign-off and checks (`make
eco-signoff`: the four-state run, cells added and moved and flops added,
the floorplan and scan check with the LLC pins on the south edge's west
half, the scan shift, the SLVT share and the clock check) follow when both
are done. The three Liberty views are written side by side. Each part logs
its start and end in `build/signoff_parts/`. In run r30 on this machine,
the base took 81 minutes from the tree stage to GDS (detailed route 30
minutes), synthesis to placement about 10, the base's views and sign-off
26 beside the ECO revision's 36, and the ECO revision's sign-off with its own checks, 18 (run again at commit `93e3840` after its views were committed).

Other targets:

| command | does |
|---|---|
| `make model` | both Murphi models (about 6 minutes; outside CI) |
| `make -f flow/flow.mk place` | synthesis, floorplan and placement into `build/flow/` |
| `make -f flow/flow.mk cts`, `grt`, `route`, `final` | the later flow stages; `final` ends with the ECO stage, final report and GDS |
| `make eco-trial`, `make eco-revision`, `make eco-signoff` | the ECO revision to its global route on a copy, in full, and its sign-off |
| `make -f flow/flow.mk stages` | which stages the next flow target keeps and which it redoes |
| `make -f flow/flow.mk triage` | worst paths grouped by unit |
| `make -f flow/flow.mk clock-check` | insertion delay and skew at every corner |
| `make views`, `make views-commit` | the hand-off views, and their copy into `views/` |
| `make scan-sim`, `make vt-check` | scan shift through every chain, SLVT share |

A flow stage is redone when the content of its inputs changes (RTL,
constraints, the settings of `flow/config.mk` by section, its hook scripts,
the thread count for routing), not when their dates do, so a new checkout
keeps the results under `build/`. `build/` holds every built file and is
never committed.

## Hand-off views

`make views` builds the views for chip integration from the flow's final
routed database into `build/views/VARIANT/`. `make views-commit` copies the
LEF and Liberty views to `views/`, where sign-off holds them equal to a fresh
build. `make eco-views` and `make eco-views-commit` do the same for the ECO
revision, into `build/views/eco/` and `views/eco/`. Netlist, SPEF, SDC and
GDS are never committed.

The views in `views/` and `views/eco/` are those of run r31's layouts,
copied by `make views-commit` and `make eco-views-commit` (commits `db6d544`
and `b06d50c`). Against run r30's, the Liberty arcs moved with the ECO
stage's new cells and `llc_ready`'s new chain; the LEF abstract is
unchanged.

| view | file | how it is made |
|---|---|---|
| LEF abstract | `rdir.lef` | `write_abstract_lef -bloat_occupied_layers`, with the keep-out left open on M1 to M7 |
| Liberty, SS, TT, FF | `rdir_slow.lib`, `rdir_typical.lib`, `rdir_fast.lib` | `write_timing_model`, one OpenROAD session per corner |
| netlist | `rdir.v` | `write_verilog`, without fill, tap and decap cells |
| parasitics | `rdir_slow.spef`, `rdir_typical.spef`, `rdir_fast.spef` | OpenRCX with the platform's rules, which have one corner |
| constraints | `rdir.sdc` | `constraints/func.sdc` read on the final layout, written by `write_sdc` |
| layout | `6_final.gds` in the flow's results | `make -f flow/flow.mk final` |

Each Liberty view is written with only its own corner loaded, its own SPEF
read and the clocks propagated, so its arcs carry the clock tree's insertion
delay. The constraints are read without `set_driving_cell`, because
`write_timing_model` counts the clock port's driver into every arc.

## Release 1.0

Release 1.0 is commit `b06d50c`: the frozen RTL, the flow with the clock
plan of run r30 and the ECO stage's signal repeaters, the ECO revision with
`llc_ready`'s BUFx6f chain, and the views of both revisions' run r31
layouts. Both configurations read `SIGNOFF PASS` there, and `signoff run
signoff/rdir.toml --release` and `signoff run signoff/rdir_eco.toml
--release` pass on the run r31 layouts.

What is open in it:

- the own clock check: skew on both revisions, and insertion at SS on the
  ECO revision by 1.5 ps (row `clock_tree`);
- hold 0.1 ps (base) and 0.4 ps (ECO) under the 10 ps kept for the tile;
- the layouts are not what a `make signoff` from an empty build directory
  builds at this commit. Run r32 did that, in a clean clone, and its tree
  stage's hold repair found 1,492 endpoints where run r30's had found
  1,490 on a byte-identical placement, after an identical setup repair. From there
  the layouts part. r32's base passes every sign-off check but `rebuilt`
  (setup +9.9 ps, hold +14.4 ps), since its Liberty views differ from the
  committed ones; its ECO revision was not built.

## Open items

- Reproducibility: two runs of the tree stage on a byte-identical placement with
  the same inputs and 14 threads (run r30 in one checkout, run r32 in a
  clean clone) gave 1,490 and 1,492 hold endpoints and 1,822 and 1,824 hold
  buffers. The cause was not traced. Until it is, a build from an empty
  build directory does not rebuild the released layouts or views (run
  r32: its base's Liberty views differ from the committed ones).
- In run r32 the ECO stage's own timing read -15.8 ps of setup after its
  swaps, where sign-off read +9.9 ps on the same layout; on run r31's
  layout the two agreed within 1 ps. Not traced.
- The ECO stage's second round aims its hold repair at 15 ps (commit
  `cb9c75f`). In run r31 that gave 69 hold buffers against 7, and the same
  final hold (+9.9 ps), and the clock-pin slew at TT rose from 48.3 ps to
  53.8 ps. The goal was kept, since the release run had started with it.
- Clock tree: insertion and skew stay open, skew above all (run r31: SS
  349.8 ps and 113.8 ps on the base, 351.5 ps and 115.2 ps on the ECO
  revision, limits 350 and 80). Four attempts are listed in
  row `clock_tree`; the last (run r30) put `clk` on the north edge and the
  gates at the leaf level, read 315.3 ps and 71.1 ps at the tree stage,
  and lost the skew at the global route, where the leaf and gate nets lie
  on M2 and M3 (the global router applies `set_routing_layers -clock` only
  to the tree's inner nets). Gates at the leaf level with the pin left on
  the west edge were not built, so the pin's own share of the gain is not
  known.
- The tree stage's outcome moves by 15 ps of insertion and skew with small
  changes of the tree builder's settings (trials tK, tM and tO of run r30),
  so the chosen settings are not known to be robust.
- The clock leaf split (run r26) made part of the `dir_ctrl.u_clock`
  branch later, and the first repair round, judged by the placement
  estimate, left hold at -33.6 ps by extraction; the second round mended
  it. The estimate gives leaf clock nets the signal wires' resistance.
- Slew repair in the ECO stage judges the nets that it splits by the
  placement estimate, which reads the routed block far too kindly, so it
  repairs with 25% of margin; run r26 left no pin over the limit.
- The held route keeps every routed net as fixed shapes, so the router
  cannot move a held wire that a new wire runs into: run r26's second
  round left one short, which the stage's last session mended by routing
  both nets again (`flow/eco_fix.tcl`).
- An incremental detailed route on this block costs as much as a full one,
  because the router's first passes visit every net of the block
  (`runs/r17_threshold_eco.rst`). Both ECO scripts therefore route only
  their own nets and the nets whose wires pass over their new cells, with
  every other routed net held as fixed special shapes (`flow/eco_route.tcl`,
  `runs/r20_held_route.rst`). The router does not see the non-default
  spacing of the held clock nets next to the new wires.
- One mutant of the default draw survives, and no test can catch it: it
  inverts a check bit of the word that adds a holder to pointer 0 of a hit
  entry, which the design never does (doc/plan.rst, Verification).
- POISON_BUSY read as 1 and a stored state-3 entry cannot be reached from the
  ports; the reference model tests check both rules.
- The clock-layer setting in `flow/global_route.tcl` changed no guide in
  run r24. It was dropped (commit `b9502e1`) and restored byte for byte
  (commit `29afb75`), so that run r24's stamped stages stand for the
  current commit.
- The ECO revision's limits file (`signoff/rdir_eco.limits.toml`) is the
  project's own copy of the locked limits with the ECO budgets, not a
  locked file.
- The global route's estimate read `llc_ready` 115.0 ps better than the
  extraction of the ECO's routed wires (run r27), so the ECO's own timing
  is only known after its held route; threshold swaps closed the gap there
  (149 cells to SLVT).
- The ECO's plan figures against run r27: the 511 ps wire budget holds
  (410.3 ps), a repeated 300 um costs up to 292.6 ps against about 250,
  and only 77 of the 373 repeaters stand in the reserved channels.
