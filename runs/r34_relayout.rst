r34: both revisions laid out again on the mended RTL
======================================================

Two RTL defects were found at the block's ports, and both mends change the
netlist, so the base was laid out once more from an empty build directory,
the ECO revision was built on that base, and both were signed off again.
All times are UTC, 2026-12-23, on this machine at 14 threads (the ECO
revision's sessions at 8).

The defects
-----------

- After ``POISON_CLEAR`` a WRITE of a line whose holder list a double-bit
  error had lost took the fast path, while other slices still held
  readable replicas. The poisoned way was the only record that the set
  might hold unlisted replicas, and the clear wrote the plain empty entry
  over it. The mend (commit de6f5a3) uses entry bit 56, reserved until now,
  as a mark: a set with a poisoned or marked way is lost, a write miss there
  broadcasts, a new entry starts overflowed, and every entry freed,
  allocated or cleared in a lost set stores the mark, so the set stays
  lost until the reset sweep.
- An INJECT write that landed in the cycle in which a request took the old
  arming was cleared by that request's done pulse a cycle later, so the new
  arming was lost. The register block now ignores the done pulse in the
  cycle after an INJECT write (commit de6f5a3), and the directory no longer
  keeps the request right behind an injecting one from taking a new arming
  (commit 1a43815).

The mends add nine flops (a lost bit per way in the C stage, and the
INJECT write flag) and two constant encoders. Synthesis gave 49,666
cells, against 49,855 before.

Parts and times
---------------

=================================  =====  =====  ========  ==========================================
part                               start  end    time      what it holds
=================================  =====  =====  ========  ==========================================
base, synthesis to detailed route  20:55  21:38  43 min    detailed route 27 min 7 s, 31.1 GB peak
base, ECO stage and finish         21:38  22:16  38 min    two repair rounds, threshold swaps, GDS
base views                         22:16  22:18  2 min
ECO revision, first two starts     22:16  22:30            both stopped with GRT-0703 (below)
base sign-off and own checks       22:28  22:47  19 min    beside the ECO revision
ECO revision and its views         22:33  23:01  28 min    at commit 913dcbd's ECO script
ECO sign-off and own checks        23:01  23:18  17 min
=================================  =====  =====  ========  ==========================================

A first start at 20:42, on the RTL of commit de6f5a3, was stopped by hand
at the global route when commit 1a43815 changed the RTL again.

The ECO revision stopped twice
------------------------------

The new base put one hold buffer on ``llc_ready``, which the ECO script
removes because the repeater chain delays that input by far more. Inside
the incremental global route, ``remove_buffers`` stopped the session::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 155 GRT-0703

Moving the removal ahead of the pin placement, still inside the
incremental route, gave the same error (``eco.tcl, 86``), so the port's
position was not the cause. Removed ahead of ``global_route
-start_incremental`` (commit 913dcbd), the merged net is routed again
with the chain, whose pins it gains, and the revision ran to its end.
The earlier ECO revisions (runs r27 to r33) ran the same script to their end.

The base
--------

The tree stage put in 2,065 hold buffers (1,656 endpoints). The global
route had no overflow, and its repair ended at +4.0 ps.

The ECO stage's first round split four leaf clock nets (8 clones) and
repaired with 113 buffers and 23 hold buffers; by the extraction it left
setup at -45.5 ps, hold at +3.8 ps and 15 pins over the slew limit. The
second round split one signal net and put in 63 hold buffers (+12.0 ps).
The threshold swaps took 21 cells to SLVT and ended the flow's own timing
at +7.0 ps of setup and +12.0 ps of hold.

``SIGNOFF PASS rdir: 29 passed``.

- Setup +7.0 ps at SS (``pwt.g_entry[6].entry_empty`` to
  ``pwt.grant_cmd[20]``), hold +12.0 ps at FF (``dir_ctrl.u_victim[1]`` to
  ``dir_ctrl.rr_mask[3]``), so the 10 ps kept for the tile is met.
- No signal pin over the slew limit, worst 0.302 ns at SS. Clock-pin slew
  46.7 ps at TT, 0 of 9,155 pins over.
- Routing, DRC and LVS pass. IR drop 0.92% on VDD and 1.09% (7.65 mV) on
  VSS. Power 74.5 mW, 8,103.8 um2 of cell area.
- Mutants 29 of 30 and 20 of 20 control; coverage 100% of lines and
  99.75% of branches.
- Own checks: the four-state run, the scan shift on 8 chains of 9,155
  flops, the SLVT share (10.2% of 54,209 cells) and the floorplan and scan
  check (starting utilization 51.91%) pass, each damaged case failing as it
  must. The clock check fails on ``clk``: SS 355.7 ps of insertion and
  113.7 ps of skew, TT 280.8 and 99.3, FF 240.8 and 91.0 (limits 350 and
  80).

The ECO revision
----------------

364 repeaters (360 BUFx4, 4 BUFx6f SLVT), 0 moved, 1 hold buffer removed,
no flop added. ``llc_ready`` read +99.6 ps at SS by the estimate of its
repeaters, -12.9 ps after the held route, and +12.3 ps after the threshold
swaps (2 cells). The LLC outputs read +56.1 ps.

``SIGNOFF PASS rdir_eco: 30 passed``.

- Setup +10.8 ps at SS, hold +9.0 ps at FF. The 10 ps kept for the tile is
  missed by 1.0 ps.
- No signal pin over the slew limit, worst 0.3021 ns at SS. Clock-pin slew
  46.6 ps at TT.
- Routing, DRC and LVS pass; IR drop 1.09% on VSS; power 74.7 mW; 54,572
  cells.
- Own checks: the four-state run, the ECO check (0 flops added, 12 macros
  as in the base), the floorplan and scan check, the scan shift and the
  SLVT share (10.2% of 54,572 cells) pass, each damaged case failing as it
  must. The clock check fails on ``clk``: SS 357.9 ps and 111.0 ps, TT
  282.4 and 97.3, FF 242.2 and 89.4.

The hold path that misses the tile's margin is a scan link inside way pair
2, from ``macro_wd[27]`` through two hold buffers to the SI pin of
``macro_wd[51]``, both falling-edge flops behind the write gate's clones.
The capture side's leaf buffer ``clkbuf_leaf_93_clk`` drives 50.1 fF at FF
against 30.5 fF on the launch side's leaf, and its gate clone adds 46.6 ps
against 18.4. The ECO revision repairs only by threshold swaps, and both
hold buffers on the path are already at the regular threshold, the slowest
twin, so the swap step found no cell to try (``ECO hold round 0: 3 paths
within 10.0 ps, 0 cells tried``).


Sign-off again with the new tests
---------------------------------

The bench runs of the sign-off above ran while the tests of the two
defects were still being written. Once they landed (commit c719b65),
``signoff run --record`` ran again on both revisions at commit d20bcd2,
00:17 to 00:36, on the same layouts: ``SIGNOFF PASS rdir: 29 passed`` and
``SIGNOFF PASS rdir_eco: 30 passed``, with the same figures, mutants 29 of
30 and 20 of 20 control, and coverage 100% of lines and 99.75% of
branches. CI (``.ci/run`` in a clean clone, empty HOME) passed at that
commit in 18 min 18 s, beside those two runs.

``signoff run --release`` at commit 5e606d2, 00:37 to 00:55, on the same
layouts: ``SIGNOFF PASS rdir: 30 passed`` and ``SIGNOFF PASS rdir_eco: 31
passed``.
