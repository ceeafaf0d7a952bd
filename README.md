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

The picture is the final layout of run r26, rendered by `make layout-picture
LAYOUT_ODB=build/flow/results/asap7/rdir/main/6_final.odb`.

**Status: both revisions are signed off (`SIGNOFF PASS`: `rdir` in run
r26, `rdir_eco` in run r27). Run r28, one `make signoff RECORD=1
NUM_CORES=14` at commit `bc0ea64`, built the views of both revisions, ran
the ECO revision in full and both sign-offs and every own check again, with
the same figures (`runs/r28_make_signoff.rst`); `signoff run --release`
passes on both configurations at that commit. Release 1.0 is still not
signed off: the own clock check misses insertion delay and skew on the
base's tree, which the ECO revision keeps (pending row `clock_tree`).
Run r28 kept the base's stages from synthesis to finish by their content
stamps (runs r24 and r26); a `make signoff` from an empty build directory
has not been run.**

- `rdir`: run r26 redid the finish stage of run r24's routed database with
  the clock leaf split and a second repair round (`runs/r26_clock_split.rst`).
  `make signoff-base RECORD=1 NUM_CORES=14` at commit `1d65f57` gave
  `SIGNOFF PASS` with 29 checks passed: setup +7.1 ps at SS, hold
  +10.6 ps at FF (the 10 ps kept for the tile is met), clock-pin slew
  53.9 ps at TT (limit 60), routing, DRC, LVS, IR drop 0.92% and every
  function check. Of its own checks, the four-state run, the scan shift,
  the SLVT share and the floorplan and scan check pass; the clock check
  misses insertion and skew at every corner (SS 460.0 ps and 124.8 ps,
  limits 350 and 80).
- `rdir_eco`: run r27 ran the ECO revision on run r26's final layout
  (`runs/r27_eco_revision_r26.rst`): 373 repeaters, no cell moved and no
  flop added, a clean held route of 1,641 nets, and 149 threshold swaps
  whose port budgets now count from the register that sign-off chooses.
  `make eco-signoff RECORD=1 NUM_CORES=14` at commit `3115196` gave
  `SIGNOFF PASS` with 30 checks passed: setup +5.3 ps at SS, hold +10.6 ps
  at FF, clock-pin slew 51.3 ps at TT, equivalence with the base's
  synthesized netlist, the RTL comparison, the frozen parts, and the cell
  goal (373 added and moved). Of its own checks, the four-state run, the
  ECO check (no flop added, macros unchanged), the floorplan and scan check
  with the LLC pins on the south edge's west half, the scan shift and the
  SLVT share pass; the clock check misses insertion and skew as the
  base's tree does (SS 460.4 ps and 125.0 ps).

## Targets and results

Each figure names its run. Run r26's figures come from its sign-off
(`make signoff-base RECORD=1 NUM_CORES=14` in a clean clone at commit
`1d65f57`, whose build directory held the stages of run r24, stamped and
kept, and run r26's finish stage; every check in both modes at every
corner, and the own checks). Run r27's come from `make eco-signoff
RECORD=1 NUM_CORES=14` in the same clone at commit `3115196`. Runs r21 and
r24 come from commits `735d6ca` and `55d30a9`. Run r28 (`make signoff
RECORD=1 NUM_CORES=14` at commit `bc0ea64`, same clone) gave every sign-off
and own-check figure of both columns again, unchanged.

| target | limit | `rdir` | `rdir_eco` |
|---|---|---|---|
| core clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns | setup WNS +7.1 ps (r26, sign-off; r24: +7.9 ps) | setup WNS +5.3 ps (r27, sign-off; r25: -10.7 ps on 2 endpoints) |
| hold at FF | met | +10.6 ps (r26, sign-off; r24: +8.3 ps) | +10.6 ps (r27, sign-off; r25: +8.5 ps) |
| hold margin kept for flat timing in the tile | 10 ps | met (r26: +10.6 ps; r24: +8.3 ps) | met (r27: +10.6 ps) |
| port budgets in func mode (mesh, LLC) | 470 and 410 ps; 590 and 530 ps in the ECO | met (r26, sign-off) | met (r27, sign-off): `llc_ready` +5.3 ps, LLC outputs +65.2 ps, mesh +209.2 and +102.4 ps by the ECO's extraction |
| directory request interval | at most 2.0 cycles | 2.00 (r26, sign-off bench) | same RTL |
| fast-path write latency | at most 8 cycles | 8 (r26, sign-off bench) | same RTL |
| placed cells | about 50,000 | 49,855 synthesized, 55,511 in the final layout (r26) | 373 added, 0 moved, 2 removed, no flop added (r27; limit 1,500) |
| starting utilization, outline | 52%, 1.5:1 | 51.99% at RTL freeze, core 248.616 x 165.780 um, die 43,024.4 um2 (limit 43,025) | outline frozen |
| insertion delay, skew (all sinks, every corner) | 350 ps, 80 ps | SS 460.0 and 124.8 ps, TT 363.6 and 110.0, FF 310.3 and 100.1 (r26, `clock-check`; missed; r24: SS 458.5 and 122.8) | SS 460.4 and 125.0 ps, TT 364.0 and 110.2, FF 310.6 and 100.3 (r27, `clock-check`; missed; the base's tree) |
| clock-pin slew at TT | 60 ps | 53.9 ps, 0 of 9,146 pins over (r26, sign-off; r24: 134.4 ps, 80 pins) | 51.3 ps, 0 of 9,146 pins over (r27, sign-off; the base's tree) |
| signal slew at SS | 0.32 ns | met, worst 0.3197 ns (r26, sign-off) | met, worst 0.3195 ns (r27, sign-off) |
| routing, DRC, LVS | clean | all three pass (r26, sign-off) | all three pass (r27, sign-off) |
| static IR drop per rail, at the tile's bumps | 2% | VDD 0.92% (6.44 mV), VSS 0.92% (r26, sign-off) | VDD 0.92%, VSS 0.92% (r27, sign-off) |
| power (sign-off's workload at TT) | | 72.5 mW (r26, sign-off) | 72.8 mW (r27, sign-off) |
| RTL comparison | every register equal | passes (r26, sign-off) | passes, and equivalence with the base's synthesized netlist (r27, sign-off) |
| SLVT share of cells | at most 35% | 10.4% of 55,511 cells (r26, `vt-check`) | 10.6% of 55,882 cells (r27, `vt-check`) |
| scan shift, eight chains | every chain | passes (r26, `scan-sim`: 9,146 flops in eight chains) | passes (r27, `eco-scan-sim`) |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (r26, sign-off) | same RTL |
| coverage | 90% lines and branches | 100% of lines, 99.75% of branches (r26, sign-off) | same RTL |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (r26), 29 checks passed | SIGNOFF PASS (r27), 30 checks passed |

Figures come from the run records in `runs/` (one table in `runs/runs.csv`,
sign-off figures in `runs/signoff.csv`) and from `signoff run` reports. The
SRAM models are the kit's abstract fakeram views with a typical timing view
only, so every figure that depends on SRAM timing is an estimate.

### Pending rows

`signoff/pending` holds one row, the own row `clock_tree`: insertion and
skew of the base's routed tree, which the ECO revision keeps. The base's
clock-pin slew row was taken out ahead of run r26's sign-off, and the ECO
revision's setup and clock-pin slew rows ahead of run r27's; both checks
then passed.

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
utilization, each with its damaged case. The base alone takes about five and
a half hours on 14 threads (run r24: 5 h 15 min to GDS, most of it in the
detailed router's passes; run r26's ECO stage alone took 1 h 19 min in its
three sessions). It then runs the
ECO revision on the base's final layout (`make eco-revision`, its sessions
pinned at 8 threads by `ECO_CORES` whatever `NUM_CORES` is, as run r27 was), its views,
`signoff run signoff/rdir_eco.toml` and its own checks (`make eco-signoff`:
the four-state run, cells added and moved and flops added, the floorplan and
scan check with the LLC pins on the south edge's west half, the scan shift,
the SLVT share and the clock check), each with its damaged case. Run r28 ran
this target at commit `bc0ea64` in 135 minutes, with the base's stages kept
by their stamps; in runs r26 and r27 the parts ran as separate make targets
(`make signoff-base`, `make eco-revision`, `make eco-signoff`).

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

The views in `views/` are those of run r26's layout (its LEF abstract came
out equal to run r24's). `views/eco/` holds the ECO revision's, from run
r27. Run r28's `make signoff` at commit `bc0ea64` wrote both sets again
into an emptied views folder, and they came out byte for byte equal to the
committed ones.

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

## Open items

- Release 1.0 is not signed off, although `signoff run --release` passes
  on both configurations (run r28, commit `bc0ea64`): the own clock check
  misses insertion and skew on both revisions (row `clock_tree`).
- No `make signoff` has run from an empty build directory. Run r28's, at
  commit `bc0ea64`, kept the base's stages by their content stamps: run
  r24's synthesis to detailed route, from an empty build directory at
  commit `72bf522`, and run r26's finish stage on it. A full build takes
  about eight hours on 14 threads.
- Clock tree: insertion and skew stay open (SS 460.0 ps and 124.8 ps in
  run r26, limits 350 and 80). The plan's budget by level puts the loss in
  the root wire and in the delay buffers that pad the register tree to the
  gated branches (doc/plan.rst, Clock tree). The leaf nets are routed with
  the signal nets, mostly on M2 and M3, and `set_routing_layers -clock`
  changed none of their guides (`runs/r24_rebuild.rst`). Three attempts
  missed: r13's tree (368.1 and 88.3 ps, the best), gate clusters, and a
  BUFx24 root (`runs/r15_full_route.rst`). A fourth, at the tree stage
  only (`runs/r29_clock_tree_trials.rst`): `clk` on the north edge point
  nearest its sinks and a clone of each clock gate beside each part of
  its registers read SS 374.1 ps and 83.8 ps by the estimate (run r24's
  tree stage: 418.9 and 90.0), still over both limits. The tree builder
  still built two buffer levels under every clone; with no tree under the
  gates, insertion met the limit (327.1 ps) and skew did not (90.7 ps). The scripts
  (`flow/gate_clone.tcl`, `flow/clock_centre.py`) are committed but no
  stage runs them yet, and the pin plan is unchanged.
- The clock leaf split (run r26) made part of the `dir_ctrl.u_clock`
  branch later, and the first repair round, judged by the placement
  estimate, left hold at -33.6 ps by extraction; the second round mended
  it. The estimate gives leaf clock nets the signal wires' resistance.
- The worst clock pin reads 53.9 ps at TT against 60 ps (run r26), on a
  leaf net that the split did not take; the split works only on nets over
  52 ps at SS by the ECO stage's extraction.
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
