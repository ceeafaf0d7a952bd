Gilthead-RDIR integration notes
===============================

The block is placed once in each tile, between the tile's mesh stop on its
north edge and the LLC pipeline on its east edge (the west half of the south
edge in the ECO revision). The rules at its ports are in the interface
specification, and the sizes behind these notes are derived in the plan.

Clocks and resets
-----------------

- ``clk`` runs at 850 MHz. ``cfg_clk`` runs at 100 MHz and is asynchronous
  to ``clk``.
- In scan shift, ``scan_en`` is 1 and both clocks run at 100 MHz. Chains 0 to
  6 shift on ``clk`` and chain 7 on ``cfg_clk``. ``scan_en`` must be 0 in
  functional mode.
- Port timing counts from the mean clock arrival at the block's port
  registers. The tile's side of a path must fit in the external delay of the
  table below.

.. list-table:: External delay budgets in func mode (ps, at SS)
   :header-rows: 1

   * - ports
     - base revision
     - ECO revision
   * - ``mesh_in_*`` inputs, ``mesh_out_credit``
     - 470
     - 590
   * - ``mesh_out_*`` outputs, ``mesh_in_credit``
     - 470
     - 590
   * - ``llc_ready``
     - 410
     - 530
   * - ``llc_valid``, ``llc_data``
     - 410
     - 530
   * - ``cfg_*``
     - 4,000
     - 4,000

The ECO revision keeps the base's clock tree cell for cell, so its insertion
delay is the base's but for the load of its own wiring. The Liberty views of
each revision carry its latency.

.. list-table:: Clock insertion at the ``clk`` pin, latest sink, routed (ps)
   :header-rows: 1

   * - corner
     - base revision
     - ECO revision
   * - SS
     - 348.2 (run r30; 460.0 in run r26)
     - 349.7 (run r30; 460.4 in run r27)
   * - TT
     - 280.9 (run r30; 363.6 in run r26)
     - 282.2 (run r30; 364.0 in run r27)
   * - FF
     - 245.4 (run r30; 310.3 in run r26)
     - 246.5 (run r30; 310.6 in run r27)

The plan keeps 10 ps of hold inside the block, because flat timing of the
tile reads hold inside a block 4 to 6 ps worse than the block alone.

.. list-table:: Hold at the block's sign-off, worst path (ps)
   :header-rows: 1

   * - corner
     - base revision
     - ECO revision
   * - FF
     - +9.9 (run r30; +10.6 in run r26)
     - +9.4 (run r30; +10.6 in run r27)


Pin sides
---------

.. list-table::
   :header-rows: 1

   * - ports
     - base revision
     - ECO revision
   * - ``mesh_in_*``, ``mesh_out_*``
     - north, west of the replica tag macros
     - unchanged
   * - ``llc_*``
     - east, within 36 um at the middle of the edge
     - south, west half, at the mouths of way-pair channels 0 and 1, in the LLC pipeline's order
   * - ``clk``
     - north, at x = 128.46 um on M5, between two ``mesh_out`` pins, the edge point nearest the centre of its sinks
     - unchanged
   * - ``rst_n``, ``cfg_*``, ``scan_*``
     - west, above the directory macros
     - unchanged

Exact pin positions are in each revision's LEF abstract.

LLC contract
------------

The LLC pipeline must:

- keep ``llc_ready`` free of any dependence on the mesh,
- apply a taken REPLICA_INSTALL or REPLICA_DROP before any later lookup of
  that way,
- reserve a fill buffer for a fill tag before it sends REPLICA_READ, hold data
  that arrives before its REPLICA_INSTALL, and reuse the tag only after
  REPLICA_DENIED, or after both the install and the data have arrived.

The block delivers the home commands for a line in the order they were
decided, so the LLC pipeline performs them in the order it takes them. The
full rules are in the interface's LLC commands section.

Keep-out
--------

A 15 x 15 um area at the south-east corner of the block's core is kept for
the tile's thermal and droop monitor. The block places no cells there and no
wiring on M1 to M7, and the LEF abstract leaves it free of obstructions on
those layers, so the tile can place the monitor and reach it. The tile's M8/M9
grid passes over it. Its coordinates follow from the final outline.

Power and IR drop
-----------------

The block's signals use M2 to M7. M8 and M9 carry the tile's grid over the
block, fed from bumps on a 50 um pitch per rail. The limit of 2% static drop
per rail is shared between the levels, because their drops add. The block
takes 1.5%, from the bumps to its cell rails, and leaves 0.5% to the tile for
the bump and package resistance and for the current of neighbouring blocks in
the shared M8/M9 straps. For IR analysis the macros are taken at 3.0 mW per
fakeram_256x128 and 1.8 mW per fakeram_256x64, 31.2 mW in all.

The M8 and M9 straps are 1.6 um wide at a 5.4 um pitch, VDD and VSS
alternating. Fed at the bumps' 16 um pads over those straps, the block drops
0.92% (6.44 mV) on VDD and 0.92% on VSS at its sign-off power of 72.5 mW
(run r26; run r24: 0.92% at 72.4 mW). The ECO revision keeps the grid, the bump feed points and the
macro power, and adds 373 small buffers (run r27: 0.92% on each rail at
72.8 mW).

ECO revision
------------

The ECO revision ``rdir_eco`` is the base's routed layout with the LLC
channel moved for the tile's new mesh-stop floorplan. It is a script on the
base's routed database (``eco/eco.tcl``), and its own sign-off configuration
is ``signoff/rdir_eco.toml``.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - RTL and synthesized netlist
     - as frozen
     - the base's, unchanged
   * - ``llc_*`` pins
     - east edge
     - south edge, west half, order in the interface specification
   * - LLC nets
     - direct
     - repeater chains about every 55 um, mostly on M6 and M7: BUFx4, and BUFx6f SLVT on ``llc_ready``
   * - mesh and LLC budgets
     - 470 and 410 ps
     - 590 and 530 ps
   * - clock tree, macros, outline, other pins
     - as built
     - unchanged
   * - cells added and moved
     -
     - at most 1,500, no flop added (373 repeaters, 0 moved, run r27)
   * - timing repair after its route
     - buffers for slew, capacitance and hold, routed with every other wire held, then threshold swaps
     - threshold swaps only, counting the port budgets from sign-off's register

Run r27 built the ECO revision on run r26's layout to GDS and views, and
signed it off (``SIGNOFF PASS``): setup +5.3 ps at SS and hold +10.6 ps at
FF, after 149 threshold swaps on ``llc_ready`` paths, whose routed wires
read 115.0 ps slower than the global route's estimate. The swaps count the
port budgets from the register that sign-off chooses, nearest the mean
clock arrival at SS on the extraction.

Run r31 built it again on the release's base (run r31's finish stage),
with ``llc_ready``'s chain of BUFx6f SLVT: 375 repeaters, 0 moved, and
``SIGNOFF PASS`` with setup +7.1 ps at SS and hold +9.6 ps at FF after 56
threshold swaps (``runs/r31_slew_and_llc_ready.rst``).

Run r33, the release run from an empty build directory at release 1.0, built
it on that run's base: 375 repeaters, 0 moved, and ``SIGNOFF PASS`` with
setup +10.2 ps at SS and hold +10.8 ps at FF after 54 threshold swaps
(``runs/r33_release.rst``).

Hand-off views
--------------

``make views`` builds these views from the final routed database into
``build/views/VARIANT/``. The LEF and Liberty views are also committed in
``views/``, and sign-off holds them equal to a fresh build. GDS, netlist and
SPEF are never committed. Run r28's ``make signoff`` at commit bc0ea64 wrote
the views of both revisions again, byte for byte equal to the committed
ones.

- GDS (``6_final.gds`` in the flow's results).
- LEF abstract ``rdir.lef``, with the keep-out left open on M1 to M7.
- Liberty ``rdir_slow.lib``, ``rdir_typical.lib`` and ``rdir_fast.lib``, each
  written in a session with only its own corner loaded and its own extraction
  read, from the func constraints without ``set_driving_cell``. The arcs
  carry the clock tree's insertion delay and no OCV derate, so the top applies
  its own.
- Verilog netlist ``rdir.v`` with the scan chains, without fill and tap cells.
- SPEF ``rdir_slow.spef``, ``rdir_typical.spef`` and ``rdir_fast.spef``. The
  platform has one set of extraction rules, so the three are equal.
- SDC: ``rdir.sdc`` holds the func constraints as resolved on the final
  layout. The shift constraints are ``constraints/shift.sdc`` as they stand.
