r28: make signoff of both revisions at commit bc0ea64
=====================================================

``make signoff RECORD=1 NUM_CORES=14`` in the clone of runs r26 and r27 at
commit bc0ea64, from 03:43 to 05:58 (135 min). Commit bc0ea64 pins the
ECO's sessions at 8 threads (``ECO_CORES`` in ``eco/eco.mk``), the count
that run r27 was made at, since the detailed router's result follows the
thread count.

What the build directory held, and what the run rebuilt:

- The base's stages, synthesis to finish, were kept by their content
  stamps (``make stages NUM_CORES=14``: all seven kept): run r24's
  synthesis to detailed route and run r26's finish stage. They were not
  run again; a build from an empty directory takes about eight hours on 14
  threads (run r24's 5 h 15 min to GDS, run r26's 1 h 19 min of ECO stage,
  and this run's 135 min) and has not been run.
- The views folder was moved aside before the run, so every view of both
  revisions was written by this run.
- The ECO revision ran in full, as ``make eco-revision`` always does: its
  database starts again from the base's final layout.

Results
-------

Base, ``rdir``:

- Views: the LEF abstract and the three Liberty views are byte for byte
  the committed ones (``cmp``), and so is the netlist. The SDC differs from
  run r26's in the order of two ``set_timing_derate`` lines only; the
  SPEF files only in their date line.
- Sign-off: ``SIGNOFF PASS rdir: 29 passed`` (1,174 s), the same figures
  as run r26: setup +7.1 ps at SS, hold +10.6 ps at FF, power 72.5 mW,
  cell area 8,097.9 um2; ``runs/signoff.csv`` was written again with no
  change.
- Own checks: the four-state run, the scan shift on 8 chains, the SLVT
  share (10.4% of 55,511 cells) and the floorplan and scan check pass, and
  each damaged case fails as it must. The clock check misses as in run
  r26: SS 460.0 ps of insertion and 124.8 ps of skew, TT 363.6 and 110.0,
  FF 310.3 and 100.1 (limits 350 and 80); its damaged case fails as it
  must (467.5 ps against limits of 315 ps and 105 ps taken from the
  layout).

ECO revision, ``rdir_eco``:

- Layout: the final DEF is byte for byte run r27's. The swap sessions
  read, as in run r27, 149 cells swapped and no cell moved; ``llc_ready``
  +5.3 ps at SS, LLC outputs +65.2 ps, mesh inputs +209.2 ps, mesh outputs
  +102.4 ps.
- Views: the LEF abstract and the three Liberty views are byte for byte
  the committed ones.
- Sign-off: ``SIGNOFF PASS rdir_eco: 30 passed`` (936 s), the same
  figures as run r27: setup +5.3 ps, hold +10.6 ps, power 72.8 mW, cell
  area 8,135.8 um2; ``runs/signoff.csv`` again unchanged.
- Own checks: the four-state run; the ECO check (0 flops added, the 12
  macros as in the base); the floorplan and scan check (465 signal pins on
  their edges, the LLC pins on the south edge's west half); the scan shift
  on 8 chains; the SLVT share (10.6% of 55,882 cells). All pass, and each
  damaged case fails as it must. The clock check misses on the base's tree:
  SS 460.4 ps and 125.0 ps, TT 364.0 and 110.2, FF 310.6 and 100.3; its
  damaged case fails as it must (467.8 ps).

The target exits with status 2, from the clock check alone, which is the
pending row ``clock_tree``.

Release bars
------------

``signoff run signoff/rdir.toml --release`` and ``signoff run
signoff/rdir_eco.toml --release`` at commit bc0ea64, on the same layouts,
side by side, each with its own output folder, from 05:59 to 06:31:

- ``rdir``: ``SIGNOFF PASS rdir: 30 passed``, release true;
- ``rdir_eco``: ``SIGNOFF PASS rdir_eco: 31 passed``, release true.

The own clock check is outside the command, so these bars pass with the
pending row ``clock_tree`` open.
