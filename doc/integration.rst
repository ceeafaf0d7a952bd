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
each revision carry its latency. The figures below are those of the layouts
whose views are committed (run r34, own clock check and sign-off).

.. list-table:: Clock tree of ``clk``, routed: insertion at the latest sink and skew over all sinks (ps)
   :header-rows: 1

   * - corner
     - base revision
     - ECO revision
   * - SS
     - 355.7 / 113.7
     - 357.9 / 111.0
   * - TT
     - 280.8 / 99.3
     - 282.4 / 97.3
   * - FF
     - 240.8 / 91.0
     - 242.2 / 89.4

The plan's limits are 350 ps of insertion and 80 ps of skew at every
corner. Skew misses that limit at every corner on both revisions, and
insertion misses it at SS. This stays open in the pending row
``clock_tree``, so the tile must allow for the latency and skew above when
it balances its own tree and times paths into the block.

The plan keeps 10 ps of hold inside the block, because flat timing of the
tile reads hold inside a block 4 to 6 ps worse than the block alone.

.. list-table:: Hold at the block's sign-off, worst path (ps)
   :header-rows: 1

   * - corner
     - base revision
     - ECO revision
   * - FF
     - +12.0
     - +9.0 (1.0 ps short of the 10 ps kept for the tile)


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
0.92% on VDD and 1.09% (7.65 mV) on VSS at its sign-off power of 74.5 mW
(run r34). The ECO revision keeps the grid, the bump feed points and the
macro power, and adds 364 small buffers (run r34: 0.92% on VDD and 1.09% on
VSS at 74.7 mW).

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
     - as built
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
     - at most 1,500, no flop added (364 repeaters, 0 moved, run r34)
   * - timing repair after its route
     - buffers for slew, capacitance and hold, routed with every other wire held, then threshold swaps
     - threshold swaps only, counting the port budgets from sign-off's register

The threshold swaps count the port budgets from the register that sign-off
chooses, nearest the mean clock arrival at SS on the extraction. Run r34
built the ECO revision on that run's base: 364 repeaters, 0 moved, and
``SIGNOFF PASS`` with setup +10.8 ps at SS and hold +9.0 ps at FF after 2
threshold swaps (``runs/r34_relayout.rst``).

Hand-off views
--------------

``make views`` builds these views from the final routed database into
``build/views/VARIANT/``. The LEF and Liberty views of both revisions are
also committed in ``views/`` and ``views/eco/``, from the layouts of run
r34, and sign-off's ``rebuilt`` check holds them equal to a fresh build.
GDS, netlist and SPEF are never committed.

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
