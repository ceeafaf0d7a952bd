r32: make signoff from an empty build directory at the release commit
=====================================================================

``make signoff RECORD=1 NUM_CORES=14`` at commit b06d50c (release 1.0), in
a clean clone of the repository with its build directory a new, empty
folder under /var/cache. All times are UTC, 2026-12-22 and 23.

=====  ============  =======================================  ==========================================
start  commit        kept by the stage stamps                 end
=====  ============  =======================================  ==========================================
23:41  b06d50c       nothing (empty build directory)          01:00, in the ECO stage's first round: the
                                                              kernel stopped OpenROAD for want of memory
                                                              (30.7 GB), while two ``signoff run
                                                              --release`` ran on run r31's layouts beside it
01:44  b06d50c       synthesis to detailed route              finish stage done at 02:19; base part
                                                              (views, sign-off, own checks) from 02:19;
                                                              ECO revision stopped by hand at 02:31
=====  ============  =======================================  ==========================================

Where it parted from run r30
----------------------------

Synthesis and placement repeated run r30's: ``3_place.odb`` is byte for
byte the same, and every figure of the synthesis and placement reports is
equal. In the tree stage the setup repair after the tree printed the same
lines, to the last iteration, and the hold repair then found 1,492
endpoints with hold violations where run r30 found 1,490, and put in 1,824
buffers against 1,822. Both ran with 14 threads on this machine; run r30's
in the main checkout and this one in a clean clone. The cause was not
traced in this run; run r33's record gives it (the tree stage's scan
restitch read the list that an earlier run of the stage had written).
From there the layouts part:

=====================================  ==============  ==============
figure                                 run r30 / r31   run r32
=====================================  ==============  ==============
hold buffers after the tree            1,822           1,824
detailed route                         29 min 47 s     34 min 59 s
ECO stage, before repair (extraction)  -37.1 ps,       -54.5 ps,
                                       hold +3.4 ps,   hold +6.2 ps,
                                       23 slew pins    57 slew pins
after the first round                  -51.7 ps,       -69.3 ps,
                                       +9.9 ps,        +9.4 ps,
                                       2 slew pins     0 slew pins
signal repeaters of the second round   2               0
after the threshold swaps              +6.3 ps,        -15.8 ps,
                                       +9.9 ps         +14.4 ps
=====================================  ==============  ==============

The detailed route ran beside two sign-off runs, so its time is not
comparable. After the swaps the flow's own timing read 11 paths with no
stage left to speed up. Sign-off did not agree (below): it read +9.9 ps on
this layout. Why the two differ by 25.7 ps here, where they agreed within
1 ps on run r31's layout, was not traced. The ECO revision was stopped by
hand at 02:31, on the flow's reading, to free memory and time for the
record of run r31.

Base sign-off
-------------

In ``make signoff`` (02:19 to 02:40): ``SIGNOFF FAIL rdir (not signed
off): 28 passed; failed: rebuilt``.

- ``rebuilt``: the LEF abstract and the bump file equal the committed
  ones; the three Liberty views differ from run r31's, which are the
  committed views of this commit.
- Every other check passes: setup +9.9 ps at SS (``pwt.grant_index[1]``
  to ``pwt.grant_cmd[35]``), hold +14.4 ps at FF, no signal pin over the
  slew limit (worst 0.2673 ns at SS), clock-pin slew 48.7 ps at TT, power
  74.4 mW, IR drop 0.92%, 54,328 cells.
- Own checks: the four-state run, the scan shift on 8 chains, the SLVT
  share (10.4% of 54,328 cells) and the floorplan and scan check pass; the
  clock check reads SS 349.0 / 112.1 ps, TT 281.0 / 102.2, FF 245.1 / 96.3
  (skew missed).

What this run shows
-------------------

- A ``make signoff`` from an empty build directory at the release commit
  builds a layout other than the released one (run r31's). This one passes
  every sign-off check of the base but ``rebuilt``, with more hold margin
  (+14.4 ps against +9.9), but its Liberty views are not the committed
  ones. The released layouts are held by their build directory and by run
  r31's record; the flow does not rebuild them byte for byte.
- The ECO revision was not built on this base, so this run gives no figure
  for it.
- The stamps resumed the run after the stop at the stage that was lost.
