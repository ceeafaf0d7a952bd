r13: first full pass from the frozen RTL to GDS
==============================================

The run starts from synthesis, because the RTL changed after r08 to r11, and
goes on through the clock tree, routing and the ECO stage to GDS
(``make -f flow/flow.mk final``, 8 threads). Synthesis to the clock tree ran
at commit 086b97c, global routing and later stages at 701846f; both hold the
frozen RTL. It takes three changes
that r11 and r12 called for:

- Global routing derates M2 and M3 further (``flow/global_route.tcl``), since
  r11's router read M2 28% used while the detailed router left two thirds of
  its 28,238 first-pass violations there.
- Legalization leaves one site beside every cell
  (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``), for pin access on M1 and M2.
- The chains are stitched again by clock leaf after the tree (r12).

The ECO track reservation now stays on M7, because on M6 it wrapped gcells of
no capacity round to 65,535 tracks in r11.

Synthesis and placement
-----------------------

The frozen RTL synthesizes to 50,080 cells, 7,384.0 um2 with the scan twins,
so the outline shrinks a little from r08's (core 248.616 x 165.780 um at
51.99%). Placement gives 49,372 logic cells, 8.2% of them SLVT.

The flow's own view of timing at placement shows six failing endpoints, all
from ``scan_in`` ports to the first flop of a chain (WNS -115.7 ps). The flow
leaves ``scan_en`` free, and those paths take the port budget to a
falling-edge macro input register at the far side of the block. With
``scan_en`` held at 0, as sign-off's func mode holds it, the same path on the
clock-tree database has +21.2 ps (placement parasitics), so these six are
left alone.

Clock tree
----------

The stitch by clock leaf (r12) cut the hold repair after the tree from 4,551
buffers in r10 to 747, and the block holds 51,730 logic cells after the tree
(r10: 54,721).

``make -f flow/flow.mk clock-check`` on ``4_cts.odb``::

    CLOCK FAIL: slow clk, 9113 sinks, insertion 355.4 ps, skew 68.3 ps (limits 350, 80)
      latest   355.4 ps dir_ctrl.g_pair[1].way_pair.macro_ce[1]$_SDFF_NP0_/CLK
    CLOCK pass: fast clk, 9113 sinks, insertion 227.8 ps, skew 51.3 ps (limits 350, 80)

Insertion at SS is 5.4 ps over, from one leaf of eight falling-edge macro
input registers of way pair 1. The SRAMs now come at 346 ps.

Global route
------------

With 0.55 on M2 and 0.30 on M4, global routing needed 14 extra iterations to
clear its overflow, and the incremental route after repair then failed with
two gcells of horizontal overflow near x = 100 um, between the PWT and the
directory control::

    [ERROR GRT-0116] Global routing finished with congestion.
    comment: capacity:17 usage:18 overflow:1
    bbox = (99.7500, 108.8700) - (100.3200, 109.4400)

The horizontal layers went to 0.45 (M2) and 0.25 (M4), and the stage ran
again from the clock-tree database. It ended with no overflow after ten
extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              537119        176480           32.86%             0 /  0 /  0
    M3              753278        262231           34.81%             0 /  0 /  0
    M4              759196        231940           30.55%             0 /  0 /  0
    M5              856345        149563           17.47%             0 /  0 /  0
    M6              695395        171931           24.72%             0 /  0 /  0
    M7              825210         29023            3.52%             0 /  0 /  0

Repair after global routing mended 266 hold endpoints with 185 buffers.
