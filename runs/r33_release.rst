r33: release 1.0, make signoff from an empty build directory
============================================================

``make signoff RECORD=1 NUM_CORES=14`` at commit e242c5a, in a clean clone
of the repository whose build directory was a new, empty folder under
/var/cache. It ran in one start, alone on the machine but for CI's run
during synthesis and placement, and from 06:57 the two ``signoff run
--release`` runs. All times are UTC, 2026-12-23. ``make signoff`` ended
with status 2, because the own clock check fails on both revisions (row
``clock_tree``); every sign-off check passed on both.

Why run r32 parted from run r30
-------------------------------

The tree stage's hook ``flow/post_cts.tcl`` stitches the scan chains again
by clock leaf (``flow/scan_restitch.tcl``). Up to commit a117591 that script
read each chain's flops from the list ``scan_chains.tsv`` in the flow's
reports, and wrote the list again in its new order. Within a leaf, flops
kept the order in which the list gave them. A second run of the tree stage
on the same placement therefore read the order that the first run had
written, and stitched other chains. Run r30's tree stage ran more than once
in its build directory (the placement was made at 17:00 on 2026-12-22, the
last tree stage from 19:16 to 19:24); run r32's ran once, on the
placement's own list.

Tried on run r30's placement (``3_place.odb``, byte for byte run r32's) at
14 threads:

=======================================================  =========  ==============================
tree stage                                               hold       ``4_1_cts.odb``
                                                         endpoints
=======================================================  =========  ==============================
old script, run r30's written list, main checkout,       1,490      run r30's, byte for byte
twice side by side
old script, same list, two clones at other paths         1,490      run r30's, byte for byte
new script (commit d669467), no list in the reports      1,492      run r32's, byte for byte
=======================================================  =========  ==============================

So the stage was neither random nor bound to the checkout's path: it
followed the list. Commit d669467 makes the script trace each chain in the
database, from the port's buffered net through the placement repair's
buffers to the port's output buffer, and fails unless the chains hold every
scan flop. The list is still written, for the scan shift check, but not
read back, so the tree stage depends on the placement alone.

Commit e242c5a then committed the views that this plan builds: run r32's
base views (its build directory, made at b06d50c with the same view
scripts) and those of an ECO revision built on run r32's base at commit
d669467 (``make eco-revision``, 04:05 to 04:34, 29 min). The LEF abstracts
did not change; the six Liberty views did.

Parts and times
---------------

=================================  =====  =====  ========  ==========================================
part                               start  end    time      what it holds
=================================  =====  =====  ========  ==========================================
base, synthesis to detailed route  04:34  05:25  51 min    detailed route 27 min 53 s, 30.9 GB peak
base, ECO stage and finish         05:25  06:04  39 min    two repair rounds, threshold swaps, GDS
base views, sign-off, own checks   06:04  06:30  26 min    beside the ECO revision
ECO revision and its views         06:04  06:42  38 min    beside the base's sign-off
ECO sign-off and own checks        06:42  07:13  31 min    after both, beside the two ``--release``
                                                                   runs from 06:57
=================================  =====  =====  ========  ==========================================

The whole run took 2 h 39 min. The base's sign-off and the ECO revision
ran side by side, 38 min for both, where in turn they would take about 55
(26 min here, and 29 min for the ECO revision alone at commit d669467); the
three Liberty corners of each revision's views are written side by side
too. The detailed route is the largest single part.

Against runs r32 and r31
------------------------

Every stage of the base repeated run r32's byte for byte: ``3_place.odb``,
``4_1_cts.odb`` (1,492 hold endpoints, 1,824 buffers), ``5_1_grt.odb``,
``5_route.odb`` and ``6_final.odb``. The ECO revision's ``6_final.odb``
equals the one built at commit d669467 on run r32's base, and sign-off's
``rebuilt`` passes on both revisions, so the committed views are the ones
that this run built.

The base's ECO stage: before repair, setup -54.5 ps, hold +6.2 ps and 57
pins over the slew limit by the extraction; after the first round -69.3
ps, +9.4 ps and no pin (16 hold buffers); the second round split no signal
net and put in 72 hold buffers (+14.4 ps by the extraction); the threshold
swaps took 51 cells to SLVT.

The ECO revision: 375 repeaters (371 BUFx4, 4 BUFx6f SLVT), 0 moved, no
flop added. ``llc_ready`` read +97.7 ps at SS by the estimate of its
repeaters, -28.7 ps after the held route (counted from sign-off's
register) and +26.4 ps after 54 threshold swaps. The LLC outputs read
+53.9 ps.

Sign-off of ``rdir``
~~~~~~~~~~~~~~~~~~~~

``SIGNOFF PASS rdir: 29 passed`` (``record`` writes ``runs/signoff.csv``
and is not compared).

- Setup +9.9 ps at SS (``pwt.grant_index[1]`` to ``pwt.grant_cmd[35]``;
  run r31: +7.1 ps), hold +14.4 ps at FF (run r31: +9.9 ps), so the 10 ps
  kept for the tile is met.
- No signal pin over the slew limit, worst 0.2673 ns at SS. Clock-pin slew
  48.7 ps at TT (run r31: 53.8 ps).
- Routing, DRC and LVS pass; IR drop 0.92% (6.46 mV); power 74.4 mW;
  54,328 cells, 8,131.7 um2 of cell area.
- Own checks: the four-state run, the scan shift on 8 chains, the SLVT
  share and the floorplan and scan check pass, each damaged case failing
  as it must. The clock check fails on ``clk``: SS 349.0 ps of insertion
  and 112.1 ps of skew, TT 281.0 and 102.2, FF 245.1 and 96.3 (limits
  350 and 80).

Sign-off of ``rdir_eco``
~~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF PASS rdir_eco: 30 passed``.

- Setup +10.2 ps at SS (run r31: +7.1 ps), hold +10.8 ps at FF (run r31:
  +9.6 ps), 375 cells added and 0 moved.
- No signal pin over the slew limit, worst 0.2973 ns at SS. Clock-pin slew
  48.7 ps at TT.
- Routing, DRC and LVS pass; IR drop 0.92%; power 74.7 mW; 54,703 cells.
- Own checks: the four-state run, the ECO check (0 flops added, 12 macros
  as in the base), the floorplan and scan check (465 signal pins on their
  edges, 8 chains holding all 9,146 scan flops), the scan shift on 8
  chains and the SLVT share (10.5% of 54,703 cells) pass, each damaged
  case failing as it must. The clock check fails on ``clk``: SS 355.3 ps
  of insertion and 117.7 ps of skew, TT 287.8 and 108.3, FF 252.1 and
  102.9. Insertion at SS misses by 5.3 ps in this revision (run r31: 1.5
  ps). The latest sink moved from
  ``dir_ctrl.g_pair[1].way_pair.macro_wd[4]`` to
  ``dir_ctrl.g_pair[2].way_pair.write_pending``. Timed on both final
  layouts after this run, with the flow's extraction at SS, the tree to
  that sink is the same cells, and the branch net
  ``clknet_4_9_0_clk_regs`` reads 48.4 fF in the ECO against 45.6 fF in
  the base; the leaf buffer ``clkbuf_leaf_128_clk_regs`` behind it, with
  the same 19.6 fF load, takes 102.4 ps against 96.4 ps. The ECO moves no
  cell and holds every other wire, so the added capacitance is the
  coupling of its new repeater wires beside that net; the held route does
  not see the clock nets' non-default spacing (README, open items).

Release bars
~~~~~~~~~~~~

``signoff run signoff/rdir.toml --release`` and ``signoff run
signoff/rdir_eco.toml --release`` at commit e242c5a, on run r33's layouts
(06:57 to 07:18, side by side, each with its own ``--out``): ``SIGNOFF PASS
rdir: 30 passed`` and ``SIGNOFF PASS rdir_eco: 31 passed``.

CI (``.ci/run`` in a clean clone at commit e242c5a, empty HOME) passed in
576 s, and at commit 5b54fe0 (this record and the README) in 593 s.

The flow's own setup figure
---------------------------

The base's ECO stage read -15.8 ps of setup after its threshold swaps,
where sign-off reads +9.9 ps on the same layout (run r32 found the same).
Timed again in OpenROAD on run r32's final layout, with the flow's
constraints and sign-off's SS extraction, the 14 worst setup endpoints are
all ``scan_en`` to the SE pin of the falling-edge flops
``dir_ctrl.g_pair[1].way_pair.macro_wd[*]`` (-15.8 ps to +8.8 ps); the
15th is sign-off's worst path, ``pwt.grant_index[1]`` to
``pwt.grant_cmd[35]``, at +9.9 ps, equal to sign-off's to the tenth of a
picosecond. So the two timers agree, and the flow times a path that
sign-off does not: the flow's constraints leave ``scan_en`` free and time
it from the edge at the functional clock, so that repair sees the shift
paths, while sign-off's func mode holds ``scan_en`` at 0 and its shift
mode at 1. Into a falling-edge flop that path has half a cycle. The
threshold swaps spent their last five rounds on it.

What this run does not settle
-----------------------------

- The clock tree: skew misses on both revisions (row ``clock_tree``).
- The flow times ``scan_en`` at the functional clock, a bound that no
  mode of sign-off applies; the figure that the flow reports after its
  swaps is therefore not sign-off's.
- Reproducibility is shown for this machine at 14 threads (the ECO
  revision's sessions at their own fixed 8); another thread count gives
  another detailed route.
