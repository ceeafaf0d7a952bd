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

The picture is the final layout of run r33, rendered by `make layout-picture
LAYOUT_ODB=build/flow/results/asap7/rdir/main/6_final.odb`.

**Status: release 1.0 is commit `e242c5a`. Run r33 (`runs/r33_release.rst`),
one `make signoff RECORD=1 NUM_CORES=14` at that commit from an empty build
directory, built both revisions, their views and every check in 2 h 39 min.
Both revisions read `SIGNOFF PASS`, `rebuilt` included, and `signoff run
--release` passes on both there. The own clock check misses skew on both
revisions and insertion at SS on the ECO revision (pending row
`clock_tree`), so `make signoff` ends with status 2.**

- `rdir`: run r33, `SIGNOFF PASS`, 29 checks passed (`record` wrote
  `runs/signoff.csv`). Setup +9.9 ps at SS, hold +14.4 ps at FF (the 10 ps
  kept for the tile is met), no signal pin over the slew limit (worst
  0.2673 ns at SS), clock-pin slew 48.7 ps at TT, routing, DRC, LVS, IR
  drop 0.92%, power 74.4 mW, 54,328 cells. Own checks: the four-state run,
  the scan shift, the SLVT share and the floorplan and scan check pass;
  the clock check reads SS 349.0 ps of insertion (limit 350, met) and
  112.1 ps of skew (limit 80, missed).
- `rdir_eco`: run r33's ECO revision on that base, `SIGNOFF PASS`, 30
  checks passed. Setup +10.2 ps at SS (`llc_ready` +26.4 ps by the ECO's
  own timing after 54 threshold swaps), hold +10.8 ps at FF, no signal pin
  over the slew limit (worst 0.2973 ns), 375 cells added and 0 moved, no
  flop added. Own checks: the four-state run, the ECO check, the floorplan
  and scan check, the scan shift and the SLVT share pass; the clock check
  misses skew and insertion at SS (SS 355.3 ps and 117.7 ps).

## Targets and results

Each figure names its run. Both columns come from run r33: its sign-off
runs and own checks at commit `e242c5a`. Run r31 (the layouts signed off
before a build from an empty build directory rebuilt them) is given for
comparison.

| target | limit | `rdir` | `rdir_eco` |
|---|---|---|---|
| core clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns | setup WNS +9.9 ps (r33, sign-off; r31: +7.1 ps) | setup WNS +10.2 ps (r33, sign-off; r31: +7.1 ps) |
| hold at FF | met | +14.4 ps (r33, sign-off; r31: +9.9 ps) | +10.8 ps (r33, sign-off; r31: +9.6 ps) |
| hold margin kept for flat timing in the tile | 10 ps | met (r33: +14.4 ps; r31: missed by 0.1 ps) | met (r33: +10.8 ps; r31: missed by 0.4 ps) |
| port budgets in func mode (mesh, LLC) | 470 and 410 ps; 590 and 530 ps in the ECO | met (r33, sign-off) | met (r33, sign-off; `llc_ready` +26.4 ps and LLC outputs +53.9 ps by the ECO's own timing) |
| directory request interval | at most 2.0 cycles | 2.00 (r33, sign-off bench) | same RTL |
| fast-path write latency | at most 8 cycles | 8 (r33, sign-off bench) | same RTL |
| placed cells | about 50,000 | 49,855 synthesized, 54,328 in the final layout (r33; r31: 54,300) | 375 added, 0 moved, no flop added (r33; limit 1,500); 54,703 cells |
| starting utilization, outline | 52%, 1.5:1 | 51.97% at placement, core 248.616 x 165.780 um, die 43,024.4 um2 (limit 43,025) | outline frozen |
| insertion delay, skew (all sinks, every corner) | 350 ps, 80 ps | SS 349.0 and 112.1 ps, TT 281.0 and 102.2, FF 245.1 and 96.3 (r33, `clock-check`; skew missed; r31: SS 349.8 and 113.8) | SS 355.3 and 117.7 ps, TT 287.8 and 108.3, FF 252.1 and 102.9 (r33, `clock-check`; skew and SS insertion missed; r31: SS 351.5 and 115.2) |
| clock-pin slew at TT | 60 ps | 48.7 ps, 0 of 9,146 pins over (r33, sign-off; r31: 53.8 ps) | 48.7 ps, 0 of 9,146 pins over (r33, sign-off) |
| signal slew at SS | 0.32 ns | 0 pins over, worst 0.2673 ns (r33, sign-off; r31: 0.2707 ns) | 0 pins over, worst 0.2973 ns (r33, sign-off) |
| routing, DRC, LVS | clean | all three pass (r33, sign-off) | all three pass (r33, sign-off) |
| static IR drop per rail, at the tile's bumps | 2% | 0.92% (6.46 mV) on the worse rail (r33, sign-off) | 0.92% on the worse rail (r33, sign-off) |
| power (sign-off's workload at TT) | | 74.4 mW (r33, sign-off; r31: 74.4 mW) | 74.7 mW (r33, sign-off) |
| RTL comparison | every register equal | passes (r33, sign-off) | passes, and equivalence with the base's synthesized netlist (r33, sign-off) |
| SLVT share of cells | at most 35% | 10.4% of 54,328 cells (r33, `vt-check`) | 10.5% of 54,703 cells (r33, `vt-check`) |
| scan shift, eight chains | every chain | passes (r33, `scan-sim`: 9,146 flops in eight chains) | passes (r33, `eco-scan-sim`: 9,146 flops in eight chains) |
| mutants caught | 26 of 30, 14 of 20 control | passes (r33, sign-off: 29 of 30 and 20 of 20) | same RTL |
| coverage | 90% lines and branches | passes (r33, sign-off: 100% of lines, 99.75% of branches) | same RTL |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (r33), 29 checks passed; `--release` passes (30 checks) | SIGNOFF PASS (r33), 30 checks passed; `--release` passes (31 checks) |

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
its start and end in `build/signoff_parts/`. In run r33 on this machine,
from an empty build directory, the base took 51 minutes from synthesis to
the detailed route (detailed route 28 minutes), 39 for the ECO stage and
GDS, then 26 for its views, sign-off and own checks beside the ECO
revision's 38, and the ECO revision's sign-off with its own checks 31
(beside two `signoff run --release`): 2 h 39 min in all.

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

The views in `views/` and `views/eco/` are those that run r33 rebuilt from
an empty build directory (sign-off's `rebuilt` passes on both revisions).
They were committed at `e242c5a` from run r32's base and from an ECO
revision built on it at `d669467`, by `make views-commit` and `make
eco-views-commit`. Against run r31's, the Liberty arcs differ, since the tree
stage now follows the placement alone; the LEF abstracts are unchanged.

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

Release 1.0 is commit `e242c5a`: the frozen RTL, the flow with the clock
plan of run r30, the ECO stage's signal repeaters and the scan restitch that
follows the placement alone, the ECO revision with `llc_ready`'s BUFx6f
chain, and the views of both revisions. Run r33 (`runs/r33_release.rst`)
built it all at that commit from an empty build directory in one `make
signoff RECORD=1 NUM_CORES=14`. Both configurations read `SIGNOFF PASS`
there, and `signoff run signoff/rdir.toml --release` and `signoff run
signoff/rdir_eco.toml --release` pass on run r33's layouts.

Commit `b06d50c` was signed off before it (run r31), but on layouts that a
build from an empty build directory did not rebuild (run r32): the tree
stage's scan restitch read the list that an earlier run of the stage had
written. Commit `d669467` removed that cause.

What is open in it:

- the own clock check: skew on both revisions, and insertion at SS on the
  ECO revision (row `clock_tree`);
- the flow's own timing bounds `scan_en` at the functional clock, which no
  mode of sign-off does, so its last setup figure (-15.8 ps in run r33) is
  not sign-off's (+9.9 ps).

## Open items

- The flow's constraints leave `scan_en` free and time it from the edge at
  the functional clock, so that repair sees the shift paths. Into the
  falling-edge flops `dir_ctrl.g_pair[1].way_pair.macro_wd[*]` that path
  has half a cycle, and in run r33 it was the flow's 14 worst setup
  endpoints (-15.8 ps after the threshold swaps, which spent five rounds on
  it). Sign-off holds `scan_en` at 0 in func mode and at 1 in shift mode,
  so it times no change of `scan_en`; with sign-off's extraction the flow's
  timer read sign-off's worst path at the same +9.9 ps. The bound that the
  flow applies is tighter than any mode, and its own last setup figure is
  not sign-off's.
- The ECO stage's second round aims its hold repair at 15 ps (commit
  `cb9c75f`). On run r33's layout it put in 72 hold buffers and ended at
  +14.4 ps by sign-off, with clock-pin slew at 48.7 ps at TT; on run r31's
  it gave +9.9 ps and 53.8 ps. It is kept.
- Reproducibility holds at 14 threads on this machine (run r33 repeated run
  r32's stages byte for byte); the detailed router's result follows the
  thread count, so another count builds another layout, which `rebuilt`
  then refuses.
- Clock tree: insertion and skew stay open, skew above all (run r33: SS
  349.0 ps and 112.1 ps on the base, 355.3 ps and 117.7 ps on the ECO
  revision, limits 350 and 80). In the ECO revision the branch net
  `clknet_4_9_0_clk_regs` gains 2.8 fF beside the new repeater wires and
  its leaf buffer takes 6.0 ps more (`runs/r33_release.rst`). Four attempts are listed in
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
