Gilthead-RDIR plan
==================

Gilthead-RDIR is the replica directory of one LLC slice in a 64-core server
processor, an 8x8 mesh with one slice per tile, so the block is placed 64
times. It tracks up to four holders of each replicated line homed here,
invalidates all replicas of a line before a write to it is granted, and keeps
the tags of the replicas that this slice holds for other homes. We build it
flat in ASAP7 as one level, ``rdir`` (top module ``rdir``), at 850 MHz at the
SS corner (0.63 V, 100 C), with about 50,000 placed cells and 12 SRAM macros.
The ECO revision is a second sign-off configuration, ``rdir_eco``, run on the
routed ``rdir`` database.

The ports, formats, registers and protocol rules are specified in the
interface document. This plan covers how the block is built.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - function
   * - ``rdir_mesh_in``
     - Pin register and three inbound buffers of 4 flits (REQ, FWD, RSP), with a credit pulse per freed slot
   * - ``rdir_dir_ctrl``
     - Home directory control: slot phase, issue, hit and victim resolve, update, both bypasses, PWT check
   * - ``rdir_way_pair`` (4)
     - Datapath in the channel of one pair of directory macros: macro input registers, bank mux, syndromes, correction, tag compare, write merge
   * - ``rdir_ecc_enc``, ``rdir_ecc_dec``
     - (64,57) SEC-DED encoder and decoder
   * - ``rdir_mcast``
     - Holder pointers and overflow bit to a 64-bit destination mask
   * - ``rdir_pwt``
     - Pending-write table of ``PWT_ENTRIES`` entries: ack masks, per-line order, grants
   * - ``rdir_rtb``
     - Replica tag pipeline for FWD flits and its four macros
   * - ``rdir_mesh_out``
     - Outbound FWD queue (7) and RSP queue (3), reserved at issue, credit counters, arbiter and output register
   * - ``rdir_llc_out``
     - LLC home FIFO (6, directory and PWT in decision order), replica tag queue (4), arbiter and two-entry output buffer
   * - ``rdir_regs``
     - Configuration, error counters and logs, injection, poison clear, macro sweep, all on ``clk``
   * - ``rdir_cfg_port``
     - Register port on ``cfg_clk`` and its four-phase crossing into ``rdir_regs``
   * - wrappers
     - ``rdir_sram_dir`` (fakeram_256x128), ``rdir_sram_rtb`` (fakeram_256x64), ``rdir_clock_gate`` (ICGx1), ``rdir_sync``, ``rdir_reset_sync``

The home directory is 8 ways by 512 sets of 64-bit entries. A macro word holds
the two entries of one way pair, and ``line[6]`` picks the bank, so a request
reads one word from each of four macros (512 bits). The replica tag bank is
1,024 sets of two 32-bit tags, one word per set, with ``line[7:6]`` picking
one of its four macros.

Directory pipeline
------------------

The macros are single-ported. Each request therefore takes a read slot and a
write slot, and we give reads the odd edges and writes the even ones, which
sets the rate at one request every two cycles. Edges are counted from the
issue of request ``i`` at E0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - edge
     - register
     - work ahead of it
   * - E0
     - issue
     - REQ head taken when two FWD slots, one LLC slot and one PWT entry are reserved for it
   * - E0.5 (fall)
     - macro inputs
     - set address and chip enables of one bank, in each way pair
   * - E1
     - macro
     - array read, 128 bits from each of four macros
   * - E2
     - A
     - bank mux and syndromes in each way pair
   * - E3
     - C
     - correction, tag compare and holder fields in each way pair
   * - E4
     - U
     - hit and victim resolve, update, encode, PWT decision, multicast mask; U holds each changed entry as it will be stored, with an armed injection already applied, and one write select per way
   * - E4.5 (fall)
     - write data
     - the stored entry merged into the pair's word by a 2:1 mux, while C still holds the request
   * - E5.5 (fall)
     - macro inputs
     - write address and enables, only where an entry changed or was corrected
   * - E6
     - macro
     - array write

Request ``i+1`` issues at E2 and compares between E4 and E5, while ``i`` is
in U. It takes the entries of ``i`` from the U register instead of its C
result when both name one set. This is the one-cycle update-to-compare bypass,
and it cannot be pipelined away. Request ``i+2`` reads at E5, one edge before
``i`` writes, so its A stage takes the word from the way pair's write data
register (or the updated entry from U) when the sets match. The bypasses carry
an entry as it was meant to be written, so an injected error is first seen by
a request three or more slots later.

The write data register has only half a cycle from U and up to 150 um of wire
to the farthest way pair, so it holds no logic of its own beyond the merge
mux and takes no reset. Reset clears the C entries and the write selects
instead, which makes the sweep write zeros. The first placement, with the
injection decoded in this half cycle, missed by 111 ps (run r04). New entries
are encoded as the old codeword XOR the codeword of the change, which keeps
the encoder off the resolve path.

All macro inputs come from falling-edge registers beside their pins. The
macro's 50 ps hold then has half a cycle of margin, and the 1,400 macro input
pins need no hold buffers.

The replica tag pipeline has the same shape on FWD flits, one every two
cycles, with one RSP slot and one LLC slot reserved at issue. The PWT takes
one RSP flit every cycle.

Directory errors
~~~~~~~~~~~~~~~~

Each entry carries the (64,57) SEC-DED code of the interface. The SEC-DED
protection and the write-back of corrected entries follow the passage on yield
and reliability in "The Asynchronous 24MB On-Chip Level-3 Cache for a
Dual-Core Itanium-Family Processor". There, ECC corrects one error and detects
two in each 256-bit chunk, and firmware writes the corrected data back. We
correct in the C stage and write the corrected entry back in hardware, in the
same request's write slot. A double-bit error leaves no holder list to trust,
so the way is rewritten as poisoned and the set is handled as lost. A write
that misses in a lost set invalidates by broadcast, and a new entry there
starts overflowed. The entries that requests free or allocate in the set, and
the one that ``POISON_CLEAR`` empties, carry a mark (entry bit 56), which
keeps the set lost until the sweep after the next core reset. The rest of that
passage is background to us.

Queues and credits
------------------

Each pipeline reserves all output slots it might need at issue, so nothing
stalls inside a pipeline and the only wait is at issue. The reservation is
released in the cycle after U (E4 to E5), when the pushes go in. A slot that
was not used is seen free by the issue at E6, 6 cycles after it was taken. A
pushed flit leaves its queue for the output register at E6 at the earliest,
and since issues fall on even edges its slot is next taken at E8. At one
issue every two cycles, a queue needs (sum of the holds of one issue) / 2
entries.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 20 16 12

   * - queue
     - reserved by
     - slots per issue
     - hold unused / used (cycles)
     - needed
     - depth
   * - FWD out
     - directory
     - 2
     - 6 / 8
     - 7 for one flit, 8 for two
     - 7
   * - RSP out
     - replica tag pipeline
     - 1
     - 6 / 8, 10 after a hit
     - 4, 5 for hits
     - 3
   * - LLC home FIFO
     - directory, then PWT grants
     - 1
     - 6
     - 3 and the grants
     - 6
   * - LLC replica tag
     - replica tag pipeline
     - 1
     - 6
     - 3
     - 4
   * - LLC output buffer
     - none
     - 
     - 
     - 2
     - 2

A REQ with one FWD flit (INVALIDATE for a write with holders, REPLICA_GRANT
or REPLICA_DENY) holds 6 + 8 = 14 slot cycles, so the FWD queue needs 7 to
issue every two cycles, and a run of such REQs cannot keep that rate with 6.
A recalling miss sends two flits and would need 8, but the credits below
limit it first, so we stay at 7.

An LLC command pushed into an empty FIFO goes straight to the output buffer,
so its slot is held only by the reservation. The directory needs 3 slots of
the home FIFO and PWT grants use the rest. Grants enter the same FIFO as the
directory's commands, in the order they were decided, so an older WRITE_GRANT
is never passed by a later command for its line.

The RSP queue of 3 limits only the holder side. An INV_ACK for a miss holds
its slot 8 cycles, and one for a hit waits for its REPLICA_DROP's handshake
and holds it 10, so a run of invalidations goes at one every 2.7 cycles, or
every 3.3 when they all hit. The holder side has no rate target, and the
backpressure run shows these cases.

The output buffer needs two entries because only it sees ``llc_ready``. The
arbiter loads it from its registered occupancy, and with two entries it still
delivers a command on every cycle that ``llc_ready`` is high.

Inbound, a flit at the pins in cycle 0 is in the pin register at edge 1 and
can leave its buffer in cycle 1. Its credit pulse is driven in cycle 2 and
reaches the mesh stop at edge 3, so the loop is 3 cycles. RSP flits leave
every cycle and need 3 credits. We give 4 per class, which also covers a REQ
head that waits for its slot phase.

Outbound, the block's credit pulse input is registered, then counted, and the
count is used for the next send. With the mesh stop returning a credit in the
fourth cycle after the flit, the loop is 7 cycles. The 4 FWD and 4 RSP
credits that the mesh stop must grant at the least therefore carry 4 / 7 =
0.57 flits per class and cycle:

- RSP, at most one INV_ACK every two cycles, is covered.
- FWD covers one flit per REQ at one REQ every two cycles.
- A recalling miss sends two FWD flits, so a run of them goes at one REQ every
  3.5 cycles with 4 credits. The full rate would take 7 credits and a FWD
  queue of 8.

Latency and rate
----------------

A fast-path WRITE (a miss, or a hit with no holder, and no pending write for
the line) is timed from its flit at the pins in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - event
   * - 1
     - pin register, visible as the REQ head in cycle 1
   * - 2
     - issue (E0), or edge 3 when the slot phase is wrong
   * - 3, 4, 5
     - array read, A, C
   * - 6
     - U decides WRITE_GRANT and pushes it into the empty home FIFO
   * - 7
     - output buffer loaded through the FIFO bypass, ``llc_valid`` high in cycle 7

``llc_valid`` is therefore high in cycle 7, or 8 with the wrong slot phase,
against the limit of 8.

The request interval is 2.0 cycles as long as each REQ finds its
reservations at issue. With the REQ buffer never empty, the home FIFO drains
at one command a cycle with ``llc_ready`` high, and the FWD queue drains while
credits last, so the reservations are met at each issue slot.

Floorplan
---------

Outline
~~~~~~~

The core is sized from the synthesized area at 52% starting utilization, with
a width to height ratio of 1.5:

  core area = (standard cells + macros) / 0.52,
  width = sqrt(1.5 x core area), height = width / 1.5.

The macros take 8 x (16.72 x 84) + 4 x (16.72 x 42) = 11,236 + 2,809 =
14,045 um2, from their LEFs.

.. list-table::
   :header-rows: 1

   * - cell area (um2)
     - core area (um2)
     - width x height (um)
   * - 5,000
     - 36,625
     - 234.4 x 156.3
   * - 6,000
     - 38,548
     - 240.5 x 160.3
   * - 7,000
     - 40,471
     - 246.4 x 164.3
   * - 8,000
     - 42,394
     - 252.2 x 168.1

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``078df3e``, the last commit that changes
``rtl/``. Later RTL changes need a reason from a report, a review or a failing
test, and are listed here with it. The outline is set from the frozen RTL's
synthesis at ``PWT_ENTRIES`` = 24 (run r13), counting each flop at the area of
its scan twin because the core holds the scan netlist.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 50,080 cells, 6,716.5 um2, plus 667.5 um2 for the scan twins (7,384.0 um2)
   * - macros
     - 14,044.8 um2
   * - core width x height, area
     - 248.616 x 165.780 um, 41,215.5 um2 (51.99% starting utilization)
   * - die width x height, area
     - 252.936 x 170.100 um, 43,024.4 um2

The die adds a 2.16 um ring (eight rows) round the core on every side.

The outline is frozen with the RTL. ``flow/floorplan.py`` derived it once,
from run r13's synthesis, and ``flow/config.mk`` holds the figures above as
``DIE_AREA`` and ``CORE_AREA``. Later syntheses of the same RTL differ by a few
square microns (7,365.3 um2 with the scan twins in run r15, where the
flip-flops keep their register names), which moves the starting utilization by less than 0.1 point
and leaves the outline alone. The sign-off limits hold the die to 43,025 um2.

Placement density
~~~~~~~~~~~~~~~~~

The placer spreads the cells to a target density over the free room, which is
the core less the macros with their 2 um halos and less the placement
blockages (keep-out and ECO room). On the floorplan of run r14's first synthesis:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 41,215.6 um2
   * - macros with halos
     - 18,399.4 um2
   * - blockages
     - 2,814.5 um2
   * - free room
     - 20,001.7 um2
   * - cells at placement (scan netlist)
     - 49,805 cells, 7,352.9 um2, 10.13 sites wide on average
   * - with one site of padding on each side
     - 8,805.3 um2 (x 1.20)

The padded cells fill 44% of the free room at placement. Repair, the clock
tree and hold buffers took the cell count from 49,372 at placement to 52,150
in the routed block of run r13 (5.6%), and upsizing adds area beyond the
count, so we allow 8% of growth, which makes 48%. ``PLACE_DENSITY`` is set to that, so that
the cells spread evenly over the free room instead of packing to the
platform's 0.60 around the macros. Run r13 placed with padding only at
legalization and a target of 0.60, which put the logic north of the comb at
about 0.60 before padding, and its router left 4,472 violations there.

Directory comb
~~~~~~~~~~~~~~

The eight directory macros form four way-pair columns, flush with the south
and west core edges. A column is the bank-0 macro (MY, pins east), a 15 um
channel, and the bank-1 macro (R0, pins west), so both macros face their
channel. Columns stand back to back with a 2 um gap. The comb is
4 x (16.72 + 15 + 16.72) + 3 x 2 = 199.8 um wide and 84 um tall.

Both orientations keep the macro pins in their LEF order, with the address,
enables and clock at the north end (78 to 84 um) and ``rd_out`` in the south
half. The control pins therefore face the centre, and the read data meets the
bank mux and syndromes inside the channel. Only resolved entries leave the
channel, at its north mouth. The channels lie at x = 16.7, 67.2, 117.6 and
168.0 um, each 15 um wide.

Replica tag group
~~~~~~~~~~~~~~~~~

The four replica tag macros stand in the north-east corner as two facing
pairs, between the FWD input, the RSP output and the LLC pins. A pair is an
R180 macro (pins east), a 15 um channel and an MX macro (pins west), with
their control pins at the south end, toward ``rdir_rtb``. The group is
2 x 48.44 + 2 = 98.9 um wide and 42 um tall. If the early IR run shows this
corner over its share, the two pairs are split.

Channels and keep-out
~~~~~~~~~~~~~~~~~~~~~

A row under 14 um long beside a macro gets no well tap, so a gap between
macros is either 15 um or more, or closed. The 2 um gaps hold no rows. The
15 um channels hold the way-pair and replica tag datapaths.

The keep-out for the tile's thermal and droop monitor is 15 x 15 um at the
south-east corner of the core. It holds no cells and no block wiring on M1 to
M7, and the M8/M9 tile grid passes over it. The comb ends at x = 199.8 um and
the keep-out starts at width - 15 um, that is at 219.4 to 237.2 um, so the
comb clears it by 19.6 to 37.4 um over the whole range above. The strip
between them is wider than 14 um, so its rows keep their taps. The last
column would have to step up above the keep-out only for a core narrower than
214.8 um, which means less than about 1,900 um2 of cells.

Between the top of the comb (84 um) and the bottom of the replica tag group
(height - 42 um) there are 30 to 42 um of rows. The inbound queues, the issue
and U stages, the multicast generator, the PWT and the LLC output sit there,
with the register port and synchronizers toward the west pins.

Pins
~~~~

Pins go on M5 on the north and south edges and on M4 on the east and west
edges, both with a 48 nm track pitch. Counts are from the port table of the
interface.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - edge length (um)
     - span for pins (um)
     - pitch (um)
   * - north
     - ``mesh_in_*``, ``mesh_out_*``, ``clk``
     - 296
     - 234 to 252
     - 135 to 153, west of the replica tag group
     - 0.46 to 0.52
   * - east
     - ``llc_*``
     - 74
     - 156 to 168
     - 36, in the middle of the 99 to 111 between the keep-out and the replica tag group
     - 0.48
   * - west
     - ``rst_n``, ``cfg_*``, ``scan_*``
     - 95
     - 156 to 168
     - 72 to 84, above the comb
     - 0.75 to 0.88
   * - south (ECO)
     - ``llc_*``
     - 74
     - 234 to 252
     - 2 x 15, the mouths of channels 0 and 1
     - 0.384 (37 pins a mouth in 14.2 um)

The mesh input pins sit west of centre and the output pins east of them. The
LLC pins are kept within 36 um so that the output buffer, which must sit at
its pins, stays compact and ``llc_ready`` reaches its 150 or so loads over a
short distance.

ECO room
~~~~~~~~

In the ECO the clock tree is frozen, so the LLC output buffer stays where it
is and its 74 nets are stretched to new pins at the south mouths of channels 0
and 1. Each net runs about 300 um (west over the centre, then 86 um down the
channel) and needs a repeater every 50 to 60 um, about 400 repeaters in all,
within the ECO's 1,500 cells. At BUFx4 to BUFx6f size they take 41 to 58 um2,
about 2% of the two channels (2 x 15 x 84 = 2,520 um2), so area is not the
limit. What the base must keep is free sites next to the wires and free
tracks:

- A partial placement blockage holds cell density in channels 0 and 1 to 70%.
- The M6 and M7 routing capacity in those channels is lowered by the 37 tracks
  a channel that the ECO nets need (2.4 um of M7 at 64 nm).

Timing budget
-------------

The clock period is 1,176 ps with 35 ps of setup uncertainty, so a full-cycle
path has 1,141 ps and a half-cycle path 553 ps. Sign-off derates cells and
nets by 5%. The macros have only a typical view, so they are derated 10%: the
218 ps clock-to-output of fakeram_256x128 becomes 240 ps and its 50 ps setup
55 ps (fakeram_256x64 has the same figures). For flops we take 100 ps
clock-to-output and 40 ps setup. The SS Liberty gives SDFHx1 84 to 99 ps at
1.4 to 2.9 fF and 20 ps of clock slew, and 24 to 40 ps of setup, before the
derate. Macro figures are estimates, since they rest on a
typical-only model.

.. list-table::
   :header-rows: 1
   :widths: 28 14 10 10 38

   * - path
     - edges
     - window (ps)
     - fixed (ps)
     - left for logic and wire (ps)
   * - issue to macro inputs
     - E0 to E0.5
     - 553
     - 140
     - 413, set address over about 100 um to the channel mouths
   * - macro inputs to macro
     - E0.5 to E1
     - 553
     - 155
     - 398, a few um
   * - macro read to A
     - E1 to E2
     - 1,141
     - 280
     - 861, about 40 um from ``rd_out``, bank mux, 5 XOR levels
   * - A to C
     - E2 to E3
     - 1,141
     - 140
     - 1,001, correction, tag compare, holder count
   * - U to C (update bypass)
     - E4 to E5
     - 1,141
     - 140
     - 1,001, about 100 um back to the channel, then the C logic
   * - C to U
     - E3 to E4
     - 1,141
     - 140
     - 1,001, about 100 um, resolve, update, encode
   * - U to write data
     - E4 to E4.5
     - 553
     - 140
     - 413, about 100 um and the merge mux
   * - write data to A (write bypass)
     - E4.5 to E5
     - 553
     - 140
     - 413, a local mux
   * - U to LLC output buffer
     - E4 to E5
     - 1,141
     - 140
     - 1,001, FIFO bypass and about 130 um to the east pins

The C to U stage and the two half-cycle paths that cross 100 um (issue to
macro inputs, U to write data) are the ones to watch at the first placement.

Port budgets count from the mean clock arrival at the registers. The budget is
the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - ports
     - external delay, base / ECO (ps)
     - budget, base / ECO (ps)
     - inside the block
   * - ``mesh_in_*`` in, ``mesh_out_credit``
     - 470 / 590
     - 671 / 551
     - pin register at the pin
   * - ``mesh_out_*`` out, ``mesh_in_credit``
     - 470 / 590
     - 671 / 551
     - output register at the pin
   * - ``llc_valid``, ``llc_data``
     - 410 / 530
     - 731 / 611
     - output buffer at the pins, with about 250 ps of repeated wire in the ECO
   * - ``llc_ready``
     - 410 / 530
     - 731 / 611
     - buffer control, about 150 flop inputs
   * - ``cfg_*``
     - 4,000
     - 5,965 (10 ns clock)
     - port registers on ``cfg_clk``

The mesh pins do not move in the ECO, but their budget falls to 551 ps, and
the ECO may not add flops. We therefore build the base mesh ports to 551 ps,
so that the ECO leaves them alone. In the ECO, an LLC output gets 611 - 100 =
511 ps for its wire, of which the repeated 300 um take about 250 ps, an
estimate that the early global-route trial of the ECO checks.

Clocks, resets and test
-----------------------

- ``clk``: 1.176 ns, from the north edge (Clock tree). Insertion delay at most 350 ps and
  skew at most 80 ps over all sinks, macros included, at all corners.
- ``cfg_clk``: 10 ns, asynchronous to ``clk``.
- Modes: ``func``, and ``shift`` with ``scan_en`` at 1 and both clocks at
  10 ns. Uncertainty is 35 ps for setup and 8 ps for hold in both.

The register file is in the core domain. ``rdir_cfg_port`` registers the port
on ``cfg_clk`` and passes the request into ``clk`` through ``rdir_sync``. The
acknowledge and the core's ready state come back the same way, and the read
data is taken under the synchronized acknowledge. The port holds ``cfg_ack``
low until it sees the core ready. The core's read data holding register takes
no reset, so an access acknowledged just before a core reset still returns
what it read. The address, write data and
read data are held stable by the handshake for at least two cycles of the
receiving clock, so each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period with ``set_false_path -hold``.
There are no clock groups.

Each reset passes through its own ``rdir_reset_sync`` and reaches all
registers as a synchronous reset, because ASAP7's scan flops have no
asynchronous reset. The synchronizer asserts two edges after its input falls,
so both clocks must run during reset. The falling-edge write enable and chip
enable registers of the macros are the only half-cycle endpoints of the reset.
If the placed timing shows that path short, each way pair gets its own
registered copy of the reset.

After each core reset, ``rdir_regs`` sweeps the 256 words of all 12 macros,
one word per cycle, with the encoded empty entry (all zeros). Credits return
and the register port answers only after it. ``rdir_sram_dir`` and
``rdir_sram_rtb`` hold ``ce_in`` low while ``scan_en`` is high, so shift never
writes a macro.

Scan
~~~~

All flops are scan flops, in eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``:

- Chains 0 to 6 hold the ``clk`` flops, balanced to within one flop, with the
  falling-edge flops at the head of each chain so that no lockup latch is
  needed.
- Chain 7 holds the ``cfg_clk`` flops.
- No chain ends on the first stage of a synchronizer.

The flow swaps flops for scan flops after the floorplan and stitches the
chains by location after global placement, which gives seven chains of 1,321
or 1,322 flops and one of 55 (run r08). After the clock tree the chains are
stitched again one clock leaf at a time, keeping their flops and ends, because
a chain that hops between leaves fails hold by a few picoseconds of skew at
the fast corner (run r12: scan inputs short of hold fell from 3,246 to 434).

The SRAM clock pins are taken off the tree before it is built and hung on
leaf buffers of the ungated register tree after it, because the tree builder
otherwise clocks the macros on a tree of their own, well ahead of the flops
(run r09).

Clock gating
~~~~~~~~~~~~

The directory pipeline registers that load every second cycle (issue, A, C,
U and write data), the PWT entries and the inbound buffers are clocked through
``rdir_clock_gate`` (ICGx1, test enable on ``scan_en``). The synchronized
reset is ORed into each gate's enable, so a gated register still sees its
synchronous reset. Before the clock tree each gate is cloned beside each
cluster of its registers and made an ICGx4 (Clock tree).

Clock tree
~~~~~~~~~~

The limits are 350 ps of insertion and 80 ps of skew at SS on the routed
tree, and 60 ps of clock-pin slew at TT. The tree is built from SLVT BUFx12,
estimated on M5 (19 ohm/um, set by ``set_wire_rc -clock``), and the SRAM
clock pins hang on the register tree after it is built.

- Pin. ``clk`` enters on the north edge at the point nearest the centre of
  its 9,103 sinks (x 128.6 um, y 111.1 um by ``flow/clock_centre.py`` on a
  placement; 59.0 um below the north edge, 111.1 to 128.6 um from the
  others), midway between two ``mesh_out`` pins. ``rst_n`` and ``cfg_clk``
  stay on the west edge with the register port and scan. Until run r29 the
  pin was mid-west, 250 um from the replica tag group's registers.
- Gates. Each of the 75 clock gates is cloned beside each cluster of its
  registers, at most 12 registers within 20 um (1,054 gates in run r30),
  and the gates are ICGx4 in SLVT. With 24 registers within 50 um (372
  gates), 232 gate nets read over 52 ps of clock slew at SS once routed. The tree is built for the nets of the ``clk`` and
  ``cfg_clk`` ports alone, so no tree is built under a gate: each gate
  drives its registers itself, as a leaf buffer does, and stands at the
  leaf level. Before, the tree builder built a subtree under each gate and
  padded the register tree with three delay buffers (80.8 ps) to the gated
  branches' latency.
- Wires. Buffers stand at most 40 um apart along the tree's wires.

The budget by level, against the path to the latest sink
(``dir_ctrl.g_pair[2].way_pair.write_pending``, a falling-edge register) on
run r30's placement, at SS, traced on the tree stage's placement estimate
before hold repair (flow variant tK of that run), with run r14's trace of the
earlier plan:

.. list-table::
   :header-rows: 1

   * - level
     - budget (ps)
     - run r30, tK (ps)
     - run r14 (ps)
   * - root wire and first buffer
     - 60
     - 78.2 (59 um from the north pin)
     - 80.5
   * - delay buffers that balance against the gated branches
     - 40
     - none
     - 80.8 (three)
   * - trunk and branches
     - 150
     - 136.0 (four levels)
     - 153.0 (five levels)
   * - leaf buffer and its input wire
     - 50
     - 77.6 (an 88 um wire at 111 ps of slew into it)
     - 60.6
   * - leaf wire to the pin; a falling-edge sink counts its own edge
     - 20
     - 19.5
     - 35.4
   * - insertion, latest sink, tree stage
     - 320
     - 311.3
     - 410.3
   * - global route over the tree stage
     - 30
     - 62.5 (373.8 at the global route)
     - not traced

The tree stage of run r30's trial reads 311.3 ps of insertion and 73.9 ps of
skew at SS, inside both limits; the plan of run r26 reads 418.9 and 90.0 on
the same placement. At the global route, where the leaf nets lie on the
signal layers (the global router applies the clock layers to the tree's
inner nets only), the new tree reads 373.8 and 119.4 (run r26's plan: 491.3
and 138.5), so it still misses both limits before the detailed route. With
the smaller gate parts, run r30's own tree reads 315.3 and 71.1 at the tree
stage, 371.3 and 118.6 at the global route, and 348.2 and 112.4 routed:
insertion meets its limit and skew does not. What is left: the leaf
wires on M2 and M3, and a few leaf buffers that the tree builder places far
from the branch that feeds them, such as the 88 um wire above.

Clock-pin slew at TT is set by the leaf nets. On the routed tree of run r15,
the 47 pins over 60 ps sat on four leaf nets whose sinks spanned 55 to 110 um
(half perimeter), each with about 100 um of M2 to M4, while no leaf net that
spanned under 40 um came within 10 ps of the limit. The ECO stage splits the
leaf nets with a pin over the goal on the routed tree
(``flow/clock_split.tcl``); a split after the tree, tried in run r19, moved
the sinks' clock so far by the global route that hold repair stalled.

Power grid and IR drop
----------------------

The grid has M1/M2 rails, M5/M6 straps, a macro grid on M5 over the macros'
M4 pins, M7 straps, and M8/M9 straps that are the tile's grid over the block.
The tile feeds each rail from bumps on a 50 um pitch. The IR analysis takes
each bump as the M9 straps under its 16 um pad. Signals use M2 to M7.

The macros are taken at 3.0 mW per fakeram_256x128 and 1.8 mW per
fakeram_256x64. The comb then draws 24 mW over 199.8 x 84 um (1.43 W/mm2) and
the replica tag group 7.2 mW over 98.9 x 42 um (1.73 W/mm2), before any cell
power. The M8/M9 strap width over both groups is set from an early IR run on
the floorplan.

The drops of the block and the tile add up at the cells, so the 2% per rail
is shared. We take 1.5% (9.5 mV at 0.63 V) for the block, from the bumps to
the cell rails, and leave 0.5% (3.2 mV) to the tile. The block's analysis
feeds each rail at ideal bumps and sees only its own current, so the tile's
share covers what it leaves out: the resistance of the bumps and the package,
and the current of neighbouring blocks in the shared M8/M9 straps. Sign-off
holds the specification's 2%, and the 1.5% is our own target. The M8/M9
straps stand at a 5.4 um pitch, twice as dense as first planned, and the
routed block of run r15 drops 0.95% (6.65 mV) at sign-off, where the 10 um
pitch of run r13 dropped 2.21%.

Size
----

``PWT_ENTRIES`` (8 to 24, 16 planned) is the one sizing parameter. It is set
once, after the first synthesis, to the value that brings the placed cell
count nearest 50,000. Two syntheses at different sizes give the cells per
entry, and the placed count is estimated from the synthesized one with the
growth seen at the first placement. If the design is still off 50,000 at the
best value, the planned size is corrected here. Nothing is added to reach a
size.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells at ``PWT_ENTRIES`` = 16 (run r06)
     - 44,933, placed 43,076
   * - cells per PWT entry
     - about 530 in a synthesis of the unit alone, 654 in the flat block
   * - placed cells at 24, estimated from r06
     - about 47,300
   * - ``PWT_ENTRIES`` chosen
     - 24, the largest the architecture allows
   * - placed cells at 24, with scan (run r08)
     - 48,506 logic cells, 3% under 50,000
   * - cells after the clock tree and hold repair (run r10)
     - 54,721
   * - cells after global-route repair (run r11)
     - 55,634
   * - frozen RTL at placement and after the tree, chains stitched again by clock leaf (run r13)
     - 49,372 and 51,730 logic cells

The block stays 1,494 placed cells under the planned 50,000 at the largest
legal table, so the planned size is corrected to about 48,500 placed cells
before the clock tree. Nothing is added to reach a size.

Verification
------------

The Python reference model (``model/``) is written from the interface before
the RTL. The self-checking testbench (``tb/``) is written from the interface
by someone other than the RTL's author, and runs on the RTL and on the
netlists. Its runs take under 40 s together, under a watchdog.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - content
   * - ``workload``
     - Sustained mixed traffic with the REQ buffer never empty, and a pass of fast-path writes only with ``llc_ready`` high. Prints ``FIGURE request_interval_cycles`` (cycles from the first to the last issue over issues minus one), at most 2.0, and gives the activity for power.
   * - ``latency``
     - Fast-path writes in both slot phases with idle queues. Prints ``FIGURE write_latency_cycles``, the worst case, at most 8.
   * - ``bypass``
     - Back-to-back and gapped requests to one set and one line, for both bypasses.
   * - ``overflow``
     - Overflow and broadcast invalidation, every slice in every pointer position, one slice asking repeatedly, replicas refused, a broadcast recall from an overflowed set.
   * - ``eviction``
     - Directory macro address bits, the victim with the fewest holders and the round-robin tie break, requests to a line whose recall is pending, back-to-back recalling misses while INVALIDATEs arrive.
   * - ``pwt``
     - PWT full, several writes to one held line with LLC stalls, a write that links as its predecessor is granted, a replica read behind a granted write, acks that must be dropped.
   * - ``ecc``
     - Single and double errors by injection in every bit and way, write-back, counters and log, poisoned sets, poison clear, and two errors found by one read, where ``ECC_LOG`` keeps the lower way and a double ahead of a single. Then, from a core reset, lost sets after ``POISON_CLEAR``, including a clear whose own read finds the error: writes of the lost line still invalidate every other slice and wait for the acks.
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic and in each register handshake phase, old acks after the reset, an access in the first cycle after the sweep.
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone in each handshake phase during core traffic, an access in the first ``cfg_clk`` cycle after.
   * - ``regs``
     - The register map: reset values, access types, unlisted addresses, sticky bits, counter clear, and the saturation of ``ACK_DROP_COUNT`` over 65,537 dropped acks. Then, from a core reset, an ``INJECT`` write racing the request that takes the old arming, at offsets of 0 to 39 cycles after ``cfg_req`` rises, in the directory and the replica tag bank.
   * - ``backpressure``
     - ``llc_ready`` low for long stretches, credits withheld or fewer than 4, with no flit or command lost or repeated.
   * - ``rtb``
     - INVALIDATE hit and miss, REPLICA_GRANT and REPLICA_DENY, tag parity errors, fill tags and way masks.

Two errors can only meet in one read because requests to a set that follow
each other within two slots take the set from the bypass. The ``ecc`` run
streams fast-path writes to one set while the second injection is armed, so
the first error stays in the array, unread, and checks that no two requests
of the stream were more than two slots apart.

Some behaviour cannot be reached from the ports, so the bench leaves it
unchecked:

- ``POISON_BUSY`` is never read as 1. A clear issues in the next slot and ends
  in its U stage, within 8 core cycles of the write, while the next register
  access reaches the core at least three ``cfg_clk`` cycles (about 25 core
  cycles) later, because its request must fall and rise again through the
  synchronizers. The bench checks that it reads 0, and the reference model
  tests check it set.
- A stored entry in state 3. Injection inverts at most two bits of an encoded
  entry. One inverted bit is corrected before the state is used and two read
  as a double error, and the pipeline and the sweep write only states 0 to 2.
  The reference model tests check the rule on a preloaded entry.
- A pointer added into pointer 0 of a hit entry, and a hit with no holder.
  Every valid entry is written with pointer 0 valid, because an allocation
  sets it and a hit adds only to pointers 1 to 3 or the overflow bit. The
  change word of pointer 0 (``dir_ctrl.g_pointer[0]``) is therefore never
  used, and the mutant that inverts its check bit 1 (constant bit 30 of
  ``MASK1`` in ``rdir_ecc_enc``) survives every run.
- Saturation of the other three counters, which share the counter logic of
  ``ACK_DROP_COUNT``. An ECC error is corrected or poisoned by the read that
  counts it, so 65,536 of them need as many injections by register write. A
  tag parity error kept in one way is counted once per REPLICA_GRANT, one
  every two cycles, so that count would take twice the cycles of the acks,
  which leaves too little of the 40 s for the other runs.

We write behavioural models of both macros for these simulations (a write
replaces the word, the read output is unknown after a cycle without
``ce_in``), because the stock model ORs writes. Mutants run in CI once the
bench passes, and a surviving mutant gets a better test. Line and branch
coverage must reach 90% and runs in CI from RTL freeze on.

Short project scripts cover what sign-off does not measure. Each is seen
to fail once on a bad input.

- A four-state Icarus run from unknown registers and macros, in which no
  control output (``mesh_in_credit``, ``mesh_out_valid``, ``llc_valid``,
  ``cfg_ack``) is unknown after reset.
- A scan shift simulation that flushes a pattern through each chain of the
  final netlist.
- Insertion delay and skew over all sinks at each corner, on the routed
  database.
- The SLVT share of cells (at most 35%) and the starting utilization (52%).
- Checks of the placed design and the flow's settings against this plan
  (utilization, keep-out, pin sides, macro orientation, chains, routing
  layers), which also run in CI.

The block is one level, so no flat timing across a hierarchy is needed.

Two Murphi models, run by ``make model`` outside CI, check the protocol before
the RTL of ``rdir_dir_ctrl``, ``rdir_pwt`` and ``rdir_rtb``. The message model
has a home, three slices and two lines, with replica data on its own
unordered channel and a slice reset. The pipeline model follows the directory
pipeline cycle by cycle, with the PWT, both bypasses, the stalls of this plan
and random LLC stalls. Both check that no replica can be read after its write
is granted, that a replica holds the last granted write, that writes to one
line are granted in arrival order, and that nothing deadlocks. What each
model leaves out is written in the protocol model notes.

Sign-off is ``signoff run signoff/rdir.toml`` for the base and
``signoff/rdir_eco.toml`` for the ECO, with the locked limits of the
specification.
