r26: clock leaf split and a second repair round in the ECO stage
================================================================

Run r24's sign-off left one check open on the base: clock-pin slew at TT,
134.4 ps against 60 ps on 80 of 9,146 pins. This run redid only the
finish stage on run r24's routed database (``make final NUM_CORES=14`` in
the clone of run r24; every earlier stage kept by its stamps, since commit
29afb75 restored the global route's clock-layer line byte for byte).

Diagnosis
---------

All 80 pins sit behind a few leaf nets, read from run r24's final layout
and its sign-off extraction at TT. Every leaf driver is a BUFx12, with 6
to 26 sinks; the slew comes from where the sinks lie:

- ``clknet_leaf_62_clk_regs`` (134.4 ps): 25 sinks, 14 round x = 178 um
  and 11 round x = 227 um, the driver at x = 222 um. Its route runs down
  to y = 120 um on M3 and 45 um across on M4 to reach the west group.
- ``clknet_leaf_44_clk_regs`` (83.8 ps): 18 sinks round x = 147 um, 7
  round x = 172 um.
- ``clknet_4_8__leaf_dir_ctrl.g_pair[3].way_pair.a_clock`` (70.1 ps): 12
  sinks together round x = 177 um, the driver at x = 205 um; three other
  leaf nets have their sinks 37 to 53 um from the driver.

Sign-off's slew at SS was 1.02 to 1.22 times that at TT on the clock pins
over 45 ps (1.08 on average).

Change
------

``flow/clock_split.tcl``, called by the ECO stage: a leaf net with a pin
over 52 ps at SS by the stage's extraction is split by place (groups at
most 40 um across, no gap of 15 um inside a group). Each group but the one
within 15 um of the driver gets a clone of the driver beside it, fed from
the driver's own input net; a driver left without sinks is removed. Its
nets are opened and routed again by the held route.

Tries
-----

1. At commit 3147230 the split edited the netlist under the placement
   estimate, and ``repair_design`` stopped at once: EST-0104, inconsistent
   parasitics state. The split now comes ahead of any estimate, with a new
   extraction (commit 435a597).
2. At commit 435a597: 22 leaf nets split into 39 clones, 5 drivers
   removed. By the estimate, setup went from -41.6 to -84.5 ps and hold
   from -7.5 to -43.1 ps; the repair (125 slew buffers, 32 resized cells,
   127 hold buffers) read setup -25.6 ps and hold +11.1 ps. The held route
   of 2,992 nets was clean. By the extraction of that route no clock net
   was over 52 ps, but hold read -33.6 ps at FF on paths into
   ``dir_ctrl.u_single`` and ``u_double``, whose branch of
   ``dir_ctrl.u_clock`` the split had made later (capture clock at 267 ps
   against launch at 201 ps). The estimate had misjudged the split's wires.
   The run was stopped in its final report.
3. At commit e05d625, a second repair round on the extraction of the first
   round's route, in the same session: 16 slew buffers and the hold
   buffers for 34 endpoints read +11.0 ps by the estimate, then the
   detailed router stopped on guides that did not reach their pins
   (DRT-0218, 10 nets, among them a clock net), after the incremental
   global route had run twice in the session. The setting of M3's
   resistance for clock nets changed no figure of the first round's
   estimate (to 0.1 ps).
4. At commit a3599e5, the second round in a session of its own, from the
   first round's database (``6_0_eco.odb``). The first round repeated try
   2 to the figure (44 min). The second round (32 min): 16 slew buffers,
   32 hold buffers, a held route of 523 nets that ended with one short on
   M2 between ``_06133_`` and ``net8973``; by extraction setup -48.4 ps,
   hold +10.6 ps, one clock net over 52 ps at SS
   (``clknet_4_9__leaf_dir_ctrl.g_pair[3].way_pair.a_clock``, 56.5 ps).
   The threshold step swapped 50 cells and ended at setup +7.1 ps, hold
   +10.6 ps and no pin over the slew limit.
5. Commit 2c50abf added the stage's last session (``flow/eco_fix.tcl``):
   it opened the two nets of the short and routed them with every other
   wire held, in 3 min, with no marker left. That session and the final
   report were run by hand (``make eco-markers NUM_CORES=14``) on try 4's
   result, and the stamps were then recorded for the commit
   (``make stages-adopt``): rounds 1 and 2 are the same scripts at that
   commit, so ``make final`` there runs the same sessions in the same
   order.

Sign-off
--------

``make signoff-base RECORD=1 NUM_CORES=14`` in the same clone at commit
1d65f57, after the views of the new layout were committed (c498779) and
the pending row of the clock-pin slew removed: ``SIGNOFF PASS``, 29 checks
passed (frozen, antenna, levels, faults and record not applicable), in
23 min.

=====================================  ==========================  ==========================
figure                                 run r24                     run r26
=====================================  ==========================  ==========================
setup at SS                            +7.9 ps                     +7.1 ps
hold at FF                             +8.3 ps                     +10.6 ps
clock-pin slew at TT (limit 60 ps)     134.4 ps, 80 pins over      53.9 ps, 0 pins over
port-register skew at SS (58.8 ps)     31.3 ps                     30.8 ps
signal slew at SS (320 ps)             0 pins over                 0 pins over, worst 319.7 ps
IR drop, VDD and VSS                   0.92%, 0.92%                0.92%, 0.92%
power at TT                            72.4 mW                     72.5 mW
routing, DRC, LVS                      pass                        pass
=====================================  ==========================  ==========================

The hold margin of 10 ps that the plan keeps for flat timing in the tile
is met for the first time since run r19 (+10.6 ps, on
``pwt.reserved[0]`` to ``dir_ctrl.i_line[3]`` at FF).

Own checks (``make signoff-own``, run by the same target):

- the four-state run passes (868 cycles);
- scan shift on all eight chains passes, and its broken copy fails on
  chain 3 and on the macro enable, as it must;
- SLVT share 10.4% of 55,511 cells (limit 35%), and the all-SLVT copy
  fails, as it must;
- the floorplan and scan check passes, and its damaged copy fails, as it
  must;
- clock check: SS 460.0 ps of insertion and 124.8 ps of skew, TT 363.6
  and 110.0, FF 310.3 and 100.1 (limits 350 and 80; run r24: 458.5 and
  122.8 at SS). The split moved no root or trunk buffer, so insertion
  and skew stay where the tree's root wire and delay buffers put them
  (pending row ``clock_tree``);
- the clock check's damaged case, reworked at commit 3a19066, took limits
  of 315.3 ps and 105.1 ps from the layout's own figures at FF, under
  which the layout passed, and delayed the latest sink
  (``dir_ctrl.g_pair[2].way_pair.macro_wd[23]``) through four delay
  cells: that copy read 467.5 ps of insertion and failed, as it must.

Release bars
------------

``signoff run signoff/rdir.toml --release`` in the same clone at commit
3115196, on the same layout: ``SIGNOFF PASS``, 30 checks passed, the
figures of ``runs/signoff.csv`` among them.
