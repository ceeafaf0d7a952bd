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

The picture is the final layout of run r34, rendered by `make layout-picture
LAYOUT_ODB=build/flow/results/asap7/rdir/main/6_final.odb`.

**Status: run r34 (`runs/r34_relayout.rst`) laid out both revisions again
on the RTL with the lost-set mark and the INJECT hand-off (commits
`de6f5a3` and `1a43815`), from an empty build directory, and signed both
off: `SIGNOFF PASS` on each, `rebuilt` included, with the views of that
run committed. The own clock check misses insertion at SS and skew on both
revisions (pending row `clock_tree`), so `make signoff` ends with status 2,
and the ECO revision misses the 10 ps of hold kept for the tile by 1.0 ps.
Release 1.0 (commit `e242c5a`) has both RTL defects and is superseded.**

- `rdir`: run r34, `SIGNOFF PASS`, 29 checks passed (`record` wrote
  `runs/signoff.csv`). Setup +7.0 ps at SS, hold +12.0 ps at FF (the 10 ps
  kept for the tile is met), no signal pin over the slew limit (worst
  0.302 ns at SS), clock-pin slew 46.7 ps at TT, routing, DRC, LVS, IR
  drop 1.09%, power 74.5 mW, 54,209 cells. Own checks: the four-state run,
  the scan shift, the SLVT share and the floorplan and scan check pass;
  the clock check reads SS 355.7 ps of insertion (limit 350) and 113.7 ps
  of skew (limit 80), both missed.
- `rdir_eco`: run r34's ECO revision on that base, `SIGNOFF PASS`, 30
  checks passed. Setup +10.8 ps at SS (`llc_ready` +12.3 ps by the ECO's
  own timing after its threshold swaps), hold +9.0 ps at FF (1.0 ps short
  of the tile's 10 ps), no signal pin over the slew limit (worst 0.3021
  ns), 364 cells added, 1 removed and 0 moved, no flop added. Own checks:
  the four-state run, the ECO check, the floorplan and scan check with the
  LLC pins on the south edge's west half, the scan shift and the SLVT
  share pass; the clock check misses skew and insertion at SS (SS 357.9 ps
  and 111.0 ps).

## Targets and results

Each figure names its run. Both columns come from run r34: its sign-off
runs and own checks on the layouts of the RTL with both mends.

| target | limit | `rdir` | `rdir_eco` |
|---|---|---|---|
| core clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns | setup WNS +7.0 ps (r34, sign-off) | setup WNS +10.8 ps (r34, sign-off) |
| hold at FF | met | +12.0 ps (r34, sign-off) | +9.0 ps (r34, sign-off) |
| hold margin kept for flat timing in the tile | 10 ps | met (r34: +12.0 ps) | missed by 1.0 ps (r34: +9.0 ps) |
| port budgets in func mode (mesh, LLC) | 470 and 410 ps; 590 and 530 ps in the ECO | met (r34, sign-off) | met (r34, sign-off; `llc_ready` +12.3 ps and LLC outputs +56.1 ps by the ECO's own timing) |
| directory request interval | at most 2.0 cycles | 2.00 (r34, sign-off bench) | same RTL |
| fast-path write latency | at most 8 cycles | 8 (r34, sign-off bench) | same RTL |
| placed cells | about 50,000 | 49,666 synthesized, 54,209 in the final layout (r34) | 364 added, 1 removed, 0 moved, no flop added (r34; limit 1,500); 54,572 cells |
| starting utilization, outline | 52%, 1.5:1 | 51.91% at placement, core 248.616 x 165.780 um, die 43,024.4 um2 (limit 43,025) (r34) | outline frozen |
| insertion delay, skew (all sinks, every corner) | 350 ps, 80 ps | SS 355.7 and 113.7 ps, TT 280.8 and 99.3, FF 240.8 and 91.0 (r34, `clock-check`; SS insertion and skew missed) | SS 357.9 and 111.0 ps, TT 282.4 and 97.3, FF 242.2 and 89.4 (r34, `clock-check`; SS insertion and skew missed) |
| clock-pin slew at TT | 60 ps | 46.7 ps, 0 of 9,155 pins over (r34, sign-off) | 46.6 ps, 0 of 9,155 pins over (r34, sign-off) |
| signal slew at SS | 0.32 ns | 0 pins over, worst 0.302 ns (r34, sign-off) | 0 pins over, worst 0.3021 ns (r34, sign-off) |
| routing, DRC, LVS | clean | all three pass (r34, sign-off) | all three pass (r34, sign-off) |
| static IR drop per rail, at the tile's bumps | 2% | 1.09% (7.65 mV) on VSS, 0.92% on VDD (r34, sign-off) | 1.09% on VSS (r34, sign-off) |
| power (sign-off's workload at TT) | | 74.5 mW (r34, sign-off) | 74.7 mW (r34, sign-off) |
| RTL comparison | every register equal | passes (r34, sign-off) | passes, and equivalence with the base's synthesized netlist (r34, sign-off) |
| SLVT share of cells | at most 35% | 10.2% of 54,209 cells (r34, `vt-check`) | 10.2% of 54,572 cells (r34, `vt-check`) |
| scan shift, eight chains | every chain | passes (r34, `scan-sim`: 9,155 flops in eight chains) | passes (r34, `eco-scan-sim`: 9,155 flops in eight chains) |
| mutants caught | 26 of 30, 14 of 20 control | passes (r34, sign-off: 29 of 30 and 20 of 20) | same RTL |
| coverage | 90% lines and branches | passes (r34, sign-off: 100% of lines, 99.75% of branches) | same RTL |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (r34), 29 checks passed | SIGNOFF PASS (r34), 30 checks passed |

Figures come from the run records in `runs/` (one table in `runs/runs.csv`,
sign-off figures in `runs/signoff.csv`) and from `signoff run` reports. The
SRAM models are the kit's abstract fakeram views with a typical timing view
only, so every figure that depends on SRAM timing is an estimate.

### Pending rows

`signoff/pending` holds one row, the own row `clock_tree`: insertion and
skew of the base's routed tree, which the ECO revision keeps. Sign-off
itself has no pending row.

## RTL freeze

The RTL was frozen at commit `078df3e`. Its synthesis (run r13) gave 50,080
cells and 6,716.5 um2, 7,384.0 um2 with the scan twins. At 52% starting
utilization and 1.5:1 the core is 248.616 x 165.780 um (41,215.5 um2, 51.99%)
and the die 252.936 x 170.100 um (43,024.4 um2). Later RTL changes need a
reason from a report, a review or a failing test (see the plan, RTL freeze).
Commits `de6f5a3` and `1a43815` mend two defects that tests at the ports
found: the lost-set mark in entry bit 56, and the hand-off of ARM between
an injection that is taken and an INJECT write. Run r34's synthesis of that
RTL gives 49,666 cells. Line and branch coverage runs in CI.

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

The views in `views/` and `views/eco/` are those of run r34's final
layouts of the two revisions, written by `make views-commit` and `make
eco-views-commit`; sign-off's `rebuilt` passes on both. Against release
1.0's, the Liberty views changed and the LEF abstracts did not.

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

## Releases

Release 1.0 is commit `e242c5a`, built from an empty build directory and
signed off on both revisions in run r33 (`runs/r33_release.rst`). Its RTL
has the two defects that commits `de6f5a3` and `1a43815` mend: after
`POISON_CLEAR` a WRITE of a line whose holder list was lost could be
granted while replicas remained, and an INJECT write that met the taking
of the old arming could lose its ARM. It is superseded.

The mended design was laid out in run r34, in this checkout's build
directory, which was empty at its start. The ECO script changed during the
run (commit `913dcbd`), and the views were committed after it, so no single
`make signoff` from a clean clone has built this commit yet. On run r34's
layouts, `signoff run signoff/rdir.toml --release` (30 checks) and
`signoff run signoff/rdir_eco.toml --release` (31 checks) pass at commit
`5e606d2`.

What is open:

- the own clock check: insertion at SS and skew on both revisions (row
  `clock_tree`);
- the ECO revision's hold, 1.0 ps short of the 10 ps kept for the tile.

## Open items

- The ECO revision's hold misses the 10 ps kept for the tile by 1.0 ps (run
  r34). The path is a scan link in way pair 2, `macro_wd[27]` through two
  hold buffers to the SI pin of `macro_wd[51]`, whose capture leaf
  `clkbuf_leaf_93_clk` drives 50.1 fF at FF against 30.5 fF on the launch
  side. The ECO revision repairs only by threshold swaps, and both hold
  buffers are already at the slowest threshold, so its swap step found no
  cell to try. A hold repair with new buffers and a held route, as the
  base's ECO stage has, was not built for the ECO revision.
- The flow's constraints leave `scan_en` free and time it from the edge at
  the functional clock, so that repair sees the shift paths. Into the
  falling-edge flops `macro_wd[*]` of the way pairs that path has half a
  cycle, and in run r33 it was the flow's 14 worst setup endpoints (-15.8
  ps after the threshold swaps). Sign-off holds `scan_en` at 0 in func mode
  and at 1 in shift mode, so it times no change of `scan_en`. In run r34
  the flow's last setup figure (+7.0 ps) and sign-off's (+7.0 ps) agree,
  but the bound that the flow applies is still tighter than any mode.
- The ECO stage's second round aims its hold repair at 15 ps (commit
  `cb9c75f`). On run r34's layout it put in 63 hold buffers and ended at
  +12.0 ps by sign-off, with clock-pin slew at 46.7 ps at TT.
- Reproducibility was shown at 14 threads on this machine for release 1.0
  (run r33 repeated run r32's stages byte for byte); run r34's layouts have
  not been rebuilt a second time. The detailed router's result follows the
  thread count, so another count builds another layout, which `rebuilt`
  then refuses.
- Clock tree: insertion and skew stay open, skew above all (run r34: SS
  355.7 ps and 113.7 ps on the base, 357.9 ps and 111.0 ps on the ECO
  revision, limits 350 and 80). In run r33's ECO revision the branch net
  `clknet_4_9_0_clk_regs` gained 2.8 fF beside the new repeater wires and
  its leaf buffer took 6.0 ps more (`runs/r33_release.rst`). Four attempts are listed in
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
  entry, which the design never does (the plan, Verification).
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
- The ECO's plan figures against run r34: the 511 ps wire budget holds
  (411.1 ps), a repeated 300 um costs up to 285.5 ps against about 250,
  and only 76 of the 364 repeaters stand in the reserved channels.
- A set whose holder list was lost stays lost until the sweep after the
  next core reset, because the block cannot know when the last replica of
  the lost line is gone: every write miss in it broadcasts INVALIDATE, and
  every new entry in it starts overflowed (interface, Home directory
  behaviour).
- The testbench's `overflow` run rewrites `SLICE_ID` while the directory
  holds entries, which the interface now forbids (Registers, CONTROL). It
  passes and is kept as it is.
- The `inject_race` part of the `regs` run steers its INJECT write onto
  `cfg_clk` edges of both core-cycle parities, which reaches the deciding
  cycle only at the rated clocks. On the mended RTL a hit shows as either
  documented outcome, so the run checks that both were seen (directory: old
  arming 29 times and new 51; replica tag bank: 30 and 50), not that the
  race itself was hit. It sends one request per offset, so the request
  right behind the one that takes the old arming is not checked there.
- The reference model writes each directory way on its own. It does not
  model that a write of way `WAY` XOR 1 in the bypass slots rewrites the
  macro word as meant and removes an injected error, which the interface
  states (Registers, INJECT); no model test covers that case.
