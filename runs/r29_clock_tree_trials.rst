r29: clock tree trials at the tree stage (fourth attempt)
=========================================================

The build directory of runs r24 to r28 was lost with its machine. A clean
clone at commit a73d01b ran ``make place NUM_CORES=14`` from an empty build
directory (synthesis to detailed placement in 17 min), and three tree
stages were built side by side from that placement, each in a flow variant
of its own on 5 threads, with trial hooks outside the repository (ORFS's
``do-cts`` with ``PRE_CTS_TCL`` replaced). Each was read with the own clock
check (``make clock-check``) at SS, TT and FF, on the placement estimate.
No global or detailed route was run on them.

What the trials changed
-----------------------

- Clock pin. ``flow/clock_centre.py`` on the placement gives the centre of
  the 9,158 register and macro clock pins at x 128.6 um, y 111.1 um; the
  north edge is the nearest (59.0 um; east 124.3, south 111.1, west
  128.6). The point falls inside the ``mesh_out`` row, not in the gap
  between the mesh groups. The trials moved ``clk`` to (128.46, 170.10) on
  M5, between two ``mesh_out`` pins, on the placed database.
- Gate clones. ``flow/gate_clone.tcl`` splits the registers of each clock
  gate at the median of the longer side of their box until each part holds
  at most a given number of registers within a given span, and puts a
  clone of the gate, with the same clock, enable and test enable, at the
  centre of each part. All 75 gates drive more than one part.

Results
-------

==========================================  ==============  ==============  ==============
variant (tree stage, placement estimate)    SS ins./skew    TT ins./skew    FF ins./skew
==========================================  ==============  ==============  ==============
run r24, pin west, no clones                418.9 / 90.0    not read        270.2 / 72.4
tC: pin north, no clones                    418.9 / 102.3   318.8 / 85.2    265.5 / 76.7
tA: pin north, 297 clones (24 regs, 50 um)  374.1 / 83.8    284.5 / 70.2    237.9 / 65.0
tB: pin north, 499 clones (16 regs, 35 um),
leaf clusters of 16 within 40 um            393.9 / 95.6    299.8 / 75.5    249.8 / 65.0
tD: as tA, every gate ICGx4 SLVT, tree
built for ``clk`` alone (``-clk_nets clk``)  327.1 / 90.7    254.0 / 77.5    214.9 / 69.8
==========================================  ==============  ==============  ==============

Figures in ps; limits 350 and 80 at SS. ``cfg_clk`` passes in every
variant (SS 86.0 and 6.5). The latest sink of tA at SS is
``dir_ctrl.g_pair[2].way_pair.macro_wd[25]``, a falling-edge register. The
hold repair after the tree inserted 2,160 buffers in tA and 2,504 in tC.

- The pin alone (tC) moved no insertion figure and added skew.
- The clones (tA) took 44.8 ps of insertion and 6.2 ps of skew off at SS
  against run r24's tree stage, but the tree still misses both limits by
  the estimate, before the routed wires add to it (40 ps in run r24).
- The tree builder still builds a tree under every clone: each of the 372
  gated nets of tA got three buffers at a path depth of two, though no
  clone drives more than 24 registers within 50 um. So the gates do not
  yet stand at the leaf level, and the gated branches are still two buffer
  levels deeper than the gate. That is the next cause to remove: build no
  tree under a clone (``-clk_nets`` with the root net alone, or a tree of
  one level) and size the clones to drive their part directly.
- Smaller parts and leaves (tB) gave more levels above the leaves and a
  later latest sink.
- With no tree under the gates (tD, 2 threads), each ICGx4 gate drives
  its part directly: insertion falls inside the limit at SS (327.1 ps),
  but the gates are timed as plain sinks of the register tree, so their
  registers come one gate delay late and skew rises to 90.7 ps. Hold
  repair after the tree took 1,875 buffers (tA 2,160). That trial also
  left ``cfg_clk`` without a tree (skew 40.3 ps at SS against 6.5), since
  ``-clk_nets`` named ``clk`` alone: a flow change must name both clocks.
  What remains is to balance the gates against the ungated leaf buffers,
  for example by feeding each gate from one level above the leaves.

What this run did not do
------------------------

- The pin plan, the pre-tree hook and the floorplan check were not
  changed: ``flow/gate_clone.tcl`` and ``flow/clock_centre.py`` are
  committed, but no stage sources or runs them, so ``make`` still builds
  run r26's clock plan and the committed views. The placement of the
  centre query had the pin on the west edge.
- No trace by level of the new tree, no global route, no clock-layer
  change, no review of the changed plan, and no release run.

Clock routing layers
--------------------

Run r24 found that ``set_routing_layers -clock M4-M7`` changed no clock
guide, without tracing why. OpenROAD's global router gives the clock layer
range only to nets that its ``isNonLeafClock`` calls non-leaf
(``GlobalRouter::getNetLayerRange``, read in the router's source); a leaf
net, which drives register clock pins, gets the signal range. So the leaf
nets, most of the clock wire, stay on M2 to M7 with the signal nets, and
the setting cannot move them.
