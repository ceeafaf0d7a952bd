r27: ECO revision on run r26's final layout
===========================================

``make eco-revision NUM_CORES=8`` in the clone of run r26 at commit
2c50abf (the ECO's scripts as at commit 58f115e), on run r26's final
layout, run beside the base's views and sign-off.

Run r25 had met the ECO stage's own setup by +5.2 ps and then failed
sign-off by 10.7 ps on two ``llc_ready`` paths. The cause: the port
budgets count from a register chosen by ``at_mean_arrival``, which the ECO
session chose before any parasitics were read, while sign-off chooses it
in a session of each corner on its extraction. Run r25's sign-off counted
``llc_ready``'s budget from ``mesh_out.fwd_entry[5][81]``, whose clock
arrives 22.3 ps later than the register that the ECO session had chosen.
On run r25's routed ECO a session that chose the register as sign-off
does (the slow corner alone, extraction first) chose sign-off's register
and read -10.7 ps on the same two paths. Commit 58f115e moved the
threshold swaps into two sessions of their own (``eco/swap.tcl``): the
first chooses the register at the slow corner alone and writes the
constraints with it; the second reads those at both corners and swaps.

Budgets by port group (setup at SS, hold at FF, worst path):

==============================  ===========  ===========  ===========  ===========
step                            mesh in      mesh out     llc_ready    LLC out
==============================  ===========  ===========  ===========  ===========
base, ECO budgets, extraction   +235.9/11.5  +75.7/51.7   +53.4/33.5   +401.1/73.9
repeaters, global route         +257.8/22.8  +365.3/48.3  +2.5/106.7   +129.3/171.6
detailed route, extraction      +235.6/11.6  +76.0/51.6   -112.5/118.5 +39.1/203.6
same, sign-off's register       +209.2/33.5  +102.4/29.7  -138.9/140.5 +65.5/181.7
after 149 threshold swaps       +209.2/33.5  +102.4/29.7  +5.3/125.2   +65.2/181.7
==============================  ===========  ===========  ===========  ===========

The register chosen at the slow corner was
``rtb.update_fill_tag[4]``, at the mean clock arrival of 344.4 ps.
Counted from it, ``llc_ready`` read 26.4 ps worse than from the register
of the ECO's first session; 130 paths failed. Three rounds swapped 149
cells to SLVT; the block then read setup +5.3 ps, hold +10.6 ps and no pin
over the slew limit.

- 373 BUFx4 repeaters, 77 of them in channels 0 and 1, legalized 1.48 um
  from their places on average and 5.33 um at most; 0 cells moved, 0
  resized, 2 hold buffers removed from ``llc_ready``, no flop added (limit
  1,500 added and moved).
- LLC outputs at SS: 410.3 ps at most from register to pin (plan: 511
  ps), 292.6 ps per 300 um of repeated route at most (plan: about 250 ps).
- Held route of 1,641 nets with 55,160 held, clean; the fill kept the
  base's names on 123,311 of 124,287 fill cells.
- The ECO's LEF abstract came out equal to run r25's; its Liberty views
  changed and are committed (3115196).

Sign-off
--------

``make eco-signoff RECORD=1 NUM_CORES=14`` in the same clone at commit
3115196 (the ECO's views committed, its setup and clock-pin slew rows
taken out of the pending list): ``SIGNOFF PASS``, 30 checks passed
(antenna, levels, faults and record not applicable), in 17 min.

- setup +5.3 ps at SS (``llc_ready`` to
  ``llc_out.buffer_data[0][15]``; run r25: -10.7 ps), as the ECO's
  second swap session had read; hold +10.6 ps at FF;
- clock-pin slew 51.3 ps at TT, 0 of 9,146 pins over; port-register skew
  30.7 ps at SS (limit 58.8);
- equivalence with the base's synthesized netlist, the RTL comparison,
  the frozen parts (ports, logic, clock tree, pins, pin order, outline),
  and the goals (373 cells added and moved, limit 1,500);
- routing (0 violations, 0 shorts), DRC, LVS, IR drop 0.92% on each rail,
  power 72.8 mW at TT, electrical (worst signal slew 0.3195 ns at SS).

Own checks, run by the same target:

- the four-state run passes;
- the ECO check reads 0 flops added and the 12 macros as in the base, and
  its damaged copy fails on both, as it must;
- the floorplan and scan check passes with the LLC pins on the south
  edge's west half, and its damaged copy fails, as it must;
- the scan shift passes on all eight chains, and its broken copy fails, as
  it must;
- SLVT share 10.6% of 55,882 cells (limit 35%), and the all-SLVT copy
  fails, as it must;
- clock check: SS 460.4 ps of insertion and 125.0 ps of skew, TT 364.0
  and 110.2, FF 310.6 and 100.3 (limits 350 and 80), the base's tree;
- the clock check's damaged case took limits of 315.6 ps and 105.3 ps
  from the layout's figures at FF, under which the layout passed, and the
  copy with the latest sink delayed read 467.8 ps and failed, as it must.

Release bars
------------

``signoff run signoff/rdir_eco.toml --release`` in the same clone at
commit 9b352a9, on the same layout: ``SIGNOFF PASS``, 31 checks passed,
the figures of ``runs/signoff.csv`` among them.
