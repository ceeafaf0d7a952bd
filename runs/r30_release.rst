r30: clock plan at its causes, and the release run from an empty build directory
================================================================================

One ``make signoff RECORD=1 NUM_CORES=14`` in /work/main's checkout, its
build directory emptied first, with the tree stage's clock plan changed on
the way. The machine was new, so no earlier result was kept. The run was
stopped and started again five times, each time at a new commit. Every
restart kept only what the stage stamps allowed, so each result below
comes from the commit named with it.

=====  =======  ====================================  ==============================================
start  commit   kept by the stage stamps              end
=====  =======  ====================================  ==============================================
15:58  2784bb4  nothing (empty build directory)       stopped by hand at 16:48 in the detailed route,
                                                      for the new clock plan
16:50  9422dc1  nothing (build directory emptied)     stopped by hand at 17:51 in the ECO stage: 232
                                                      gate nets over the clock slew goal, which the
                                                      split left alone
17:56  36ada37  synthesis to detailed route           ECO stage, ODB-0390 on a gate's feed net
18:04  529d3e2  synthesis to detailed route           ECO stage, ODB-0390 again (clones without clock)
18:18  7b02a85  synthesis to detailed route           ECO stage done at 19:16 with 81 signal pins over
                                                      the slew limit; stopped by hand at 19:19
19:20  9da7b38  synthesis to placement                ended 21:20, its ECO sign-off stopped by hand for the views
=====  =======  ====================================  ==============================================

All times are UTC on 2026-12-22.

Tree trials (first start's placement)
-------------------------------------

The first start's placement (commit 2784bb4, ``clk`` mid-west, as run r26)
served the trials. Each trial is a flow variant of its own in a second
checkout: ORFS's ``do-cts`` on a copy of ``3_place.odb``, with trial hooks
outside the repository that move ``clk`` to x = 128.46 um on the north
edge, clone the gates (``flow/gate_clone.tcl``, 24 registers within 50 um,
297 clones), make them ICGx4 SLVT, and in some variants move gate clock
pins up the tree or split leaves. Each was read with ``make clock-check``
on the placement estimate at every corner (insertion / skew in ps; limits
350 / 80):

========================================================  ==============  ==============  ==============  =========
variant                                                   SS              TT              FF              hold bufs
========================================================  ==============  ==============  ==============  =========
base: run r26's plan, this placement (the run itself)     418.9 / 90.0    321.8 / 78.3    270.2 / 72.4    2,438
tF: north pin, clones, ICGx4, tree for the ports' nets    327.1 / 90.7    254.0 / 77.5    214.9 / 69.8    1,792
tE: tF, each gate's clock pin one tree level up           440.2 / 181.8   373.9 / 184.7   341.4 / 186.7   3,395
tG: clones with trees under them, pins two levels up      517.1 / 273.5   404.0 / 225.9   351.2 / 207.9   3,517
tI: tF and leaf split after the tree (45 ps, 40 um)       327.1 / 90.7    254.0 / 77.5    214.9 / 69.8    1,534
tJ: tF and leaf split (35 ps, 30 um)                      335.8 / 99.4    262.6 / 86.0    223.6 / 78.4    1,555
tM: tF, gate clusters 8 within 40 um, 40 um buffer pitch  310.7 / 92.1    244.3 / 79.2    209.0 / 71.2    1,752
tK: tF and ``-distance_between_buffers 40``               311.3 / 73.9    244.8 / 67.3    209.4 / 63.5    1,738
tL: tK and ``-branching_point_buffers_distance 20``       446.2 / 106.5   342.6 / 84.0    287.4 / 75.0    1,659
tO: tF and ``-distance_between_buffers 30``               330.7 / 93.6    not read        not read        not read
========================================================  ==============  ==============  ==============  =========

``cfg_clk`` passes in every variant (SS 86.0 / 6.5 in most). The hold
buffers are those of the repair after the tree. Variant tH (tF with gate
pins two levels up) was stopped before its clock check. In tF the gated
registers arrive earlier than the ungated ones, not later (median 262.1 ps
against 272.3 ps at SS); the latest sinks are falling-edge registers of
way pair 2 behind one leaf buffer. Moving gate pins up the tree moved them
onto long trunk nets and doubled the skew. The tree's outcome moves by
15 ps with small changes of the settings (tK, tM and tO), so the variant
chosen was judged again at the global route.

At the global route (``make clock-check`` on ``5_1_grt.odb``, estimated
from the guides by the change to ``flow/clock_skew.tcl``):

====================================== ============== ============== ==============
tree                                   SS              TT              FF
====================================== ============== ============== ==============
run r26's plan (first start)           491.3 / 138.5   394.1 / 129.7   346.4 / 129.2
tK                                     373.8 / 119.4   304.3 / 112.7   266.7 / 108.2
====================================== ============== ============== ==============

tK misses both limits at the global route too. It went into the flow
(commit 9422dc1) as the better tree, and the detailed route was started
with it although it was outside the budget, since this is the last of the
attempts that the ``clock_tree`` row lists.

Second start: the plan of tK in the flow
----------------------------------------

Commit 9422dc1 put tK's plan in the flow: ``clk`` on the north edge at
x = 128.46 um (``flow/pins.tcl``; the floorplan check wants it there), the
clones and ICGx4 gates in ``flow/pre_cts.tcl``, and ``-clk_nets {clk
cfg_clk} -distance_between_buffers 40`` in ``CTS_ARGS``. From the emptied
build directory, synthesis to global route took 23 min and the detailed
route 29 min on 14 threads (passes: 18,474, 2,665, 1,842, 56, 4, 3, 3 and
0 violations). The tree of this start read SS 312.5 / 73.4, TT 246.1 /
68.2 and FF 210.9 / 65.4 at the tree stage, and SS 380.9 / 131.4, TT
311.5 / 123.3 and FF 274.1 / 117.8 at the global route; hold repair after
the tree took 1,670 buffers.

The ECO stage's extraction then showed the cause that the tree stage's
estimate hides: 233 clock nets had a pin over the 52 ps goal at SS, and 232
of them were gate nets, at up to 113.4 ps, which the leaf split left alone
since it cloned buffers only. Commits cf2a916, 529d3e2 and 7b02a85 let the
split make such a gate an ICGx8DC and clone it; the first two tries
stopped with ODB-0390 because the clones' clock pins, of the CLOCK signal
type in the LEF, were left out of the inputs that a clone takes. The third
finished, with setup +8.8 ps and hold +0.4 ps by its own extraction, but
with 81 signal pins over the 320 ps slew limit: the ICGx8DC's clock pin
(5.9 fF against 2.2) overloaded the feed nets (394 ps at a clone's clock
pin) and the test enable nets reached 438 ps. That start was stopped
before sign-off.

Last start: smaller gate parts
------------------------------

Commit 9da7b38 makes the parts before the tree at most 12 registers within
20 um (1,054 gates) and lets the ECO stage clone a gate without resizing
it. The stamps kept synthesis to placement.

Results
-------

The tree of the last start, by ``make clock-check`` (insertion / skew in
ps; limits 350 / 80):

========================= ============== ============== ==============
stage                     SS             TT             FF
========================= ============== ============== ==============
tree stage, estimate      315.3 / 71.1   248.3 / 64.4   212.8 / 60.6
global route, guides      371.3 / 118.6  301.9 / 111.1  264.3 / 105.8
final layout, extracted   348.2 / 112.4  280.9 / 103.0  245.4 / 97.5
run r26, final layout     460.0 / 124.8  363.6 / 110.0  310.3 / 100.1
========================= ============== ============== ==============

Hold repair after the tree inserted 1,822 buffers, against 2,438 for run
r26's plan on the first start's placement (run r26's own figure was not
recorded), and 209 after the global route. The detailed route took
29 min 47 s (18,515 violations after the first pass, 0 at the end). The
ECO stage split 3 leaf nets and ended with setup +7.2 ps, hold +9.9 ps
and 2 pins over the slew limit by its own extraction.

Base, ``rdir``, sign-off by ``signoff run signoff/rdir.toml --record`` at
commit 8121bf8 (the base's views of this layout committed):
``SIGNOFF FAIL rdir (not signed off): 28 passed; failed: electrical``.

- Electrical: slew at SS, 2 pins over, ``_55544_/A1`` 0.324 ns and
  ``_54699_/A1`` 0.3239 ns (limit 0.32); TT 0.2995 ns and FF pass.
- Setup +7.2 ps at SS (``mesh_in.flit_index[1]`` to ``pwt.ack_entry[5]``),
  hold +9.9 ps at FF, clock-pin slew 48.3 ps at TT, port skew within its
  limit, routing, DRC, LVS, IR drop (VDD 0.92%, VSS 0.79%), power
  74.4 mW, 54,237 cells and 8,121.9 um2 of cell area.
- The same layout's sign-off inside ``make signoff`` (at 9da7b38) also
  failed ``rebuilt``, since the committed views were run r26's.
- Own checks (in ``make signoff``): the four-state run, the scan shift on
  8 chains, the SLVT share (10.4% of 54,237 cells) and the floorplan and
  scan check (``clk`` on the north edge, 1,054 gates on ``scan_en``) pass,
  and each damaged case fails as it must. The clock check fails as above;
  its damaged case fails as it must.

ECO revision, ``rdir_eco``:

- ``make eco-revision`` inside ``make signoff`` (20:41 to 21:18), on the
  base's final layout: 375 repeaters, 0 cells moved, no flop added; held
  route of 1,632 nets with 54,343 held wires unchanged. ``llc_ready`` read
  -148.3 ps at SS after the route and -4.1 ps after 220 threshold swaps,
  with 14 paths that had no stage left to speed up; LLC outputs +51.6 ps,
  mesh inputs +313.5 ps, mesh outputs +194.8 ps.
- Its sign-off inside ``make signoff`` was stopped at 21:20, since the
  committed views were run r27's. ``make eco-signoff RECORD=1
  NUM_CORES=14`` at commit 93e3840 (its views committed):
  ``SIGNOFF FAIL rdir_eco (not signed off): 28 passed; failed: slack,
  electrical``. Setup -4.1 ps at SS (``llc_ready`` to
  ``llc_out.buffer_data[1][10]``, 9 of 20,738 endpoints), the base's two
  slew pins at 0.3249 ns; hold +9.4 ps at FF, clock-pin slew 48.3 ps at
  TT, equivalence, RTL comparison, frozen parts and the cell goal pass;
  power 74.6 mW.
- Own checks: the four-state run, the ECO check (0 flops added), the
  floorplan and scan check, the scan shift and the SLVT share (10.7% of
  54,612 cells) pass, each damaged case failing as it must; the clock
  check reads SS 349.7 / 113.8, TT 282.2 / 104.2, FF 246.5 / 98.5.

Wall time
---------

=========================================  ==========  ==========  =======
part                                       start       end         minutes
=========================================  ==========  ==========  =======
synthesis to placement (second start)      16:50       not logged  10 (sum of stage times)
tree stage to GDS (last start)             19:20       20:41       81
base views, sign-off and own checks        20:41       21:07       26
ECO revision, beside the base's part       20:41       21:18       36
ECO sign-off (in ``make signoff``)         21:18       21:20       stopped
base sign-off again at 8121bf8             21:09       21:18       9
ECO sign-off and checks at 93e3840         21:20       21:38       18
=========================================  ==========  ==========  =======

Run side by side, the base's part and the ECO revision took 36 min where
one after the other they would take 62. The detailed route took 30 min
where run r24's took 3 h 31 min; the flow differs only in the clock plan,
so most of that is taken to be this machine, which was not measured.

What this run did not do
------------------------

- No single uninterrupted ``make signoff`` at one commit: the build was
  made in six starts at five commits, and the sign-offs were run again
  after the views were committed.
- The signal slew miss and the ECO's llc_ready miss were not fixed.
- The gates at the leaf level with the pin on the west edge were not
  built, so the pin's share of the gain is unknown.
