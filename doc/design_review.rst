Gilthead-RDIR design review
===========================

Before design work the plan was checked twice by working concrete cases
through it. Each fault below was shown by such a case, and its fix is now part
of the specification (the interface, or the plan where the fix is internal).
Rows DR1 to DR12 come from the first review and R2-1 to R2-6 from the second;
R3-1 came from the queue arithmetic of the plan. Bench runs named below passed
in ``signoff run signoff/rdir.toml --only design,bench,mutants`` on commit
aab50e3, and the models passed in the last ``make model`` (see the protocol
model note). A run marked "planned" does not exist yet, and its row stays
open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - Each REQ held an LLC slot from issue to handshake in a two-entry buffer, so back-to-back fast-path writes issued every 3 to 4 cycles against 2. FWD flits, PWT grants and replica tag acks also met in one outbound register.
     - All output slots are reserved at issue in per-class outbound queues and LLC queues sized from the reservation loop, and an empty LLC queue is bypassed (plan, Queues and credits). A REQ issues only with two FWD slots, an LLC slot and a PWT entry free, and the mesh stop grants at least 4 FWD and 4 RSP credits (interface, Home directory behaviour and Credits).
     - * ``workload`` (``request_interval_cycles`` 2.00, fast-path only and with FWD at full rate)
       * ``eviction`` (back-to-back recalling misses while INVALIDATEs arrive, each flit sent once)
   * - DR2
     - high
     - Nothing initialized the macros. All ones is a valid codeword that decodes as an overflowed entry with four holders, so the first miss recalls from 63 slices, and random words decode as double errors. Shift writes the macros at random, and the stock model ORs writes.
     - After each core reset a sweep writes the encoded empty entry to all 256 words of the 12 macros, and credits, ``INIT_DONE`` and the register port wait for it. ``scan_en`` holds every ``ce_in`` low (interface, Resets and Scan). Project models of the macros replace the stock one (plan, Verification).
     - * ``reset_core`` and every run's start (no credit before the sweep ends, an access in the first cycle after)
       * four-state run (``tests/xcheck``)
       * planned: gate-level runs from random and all-ones starts (sign-off ``gatesim``)
   * - DR3
     - high
     - After a core reset alone, an INV_ACK sent before it clears the mask bit of a new entry with the same index for another line, and a write is granted while a holder keeps its copy. Credits also drift unless the mesh stop resets with the block.
     - INV_ACK carries the line. An ack whose entry is free, holds another line or has the bit clear is dropped and counted. A core reset alone is legal only under the interface's conditions, among them the mesh stop's credit reset and no replica of this slice's lines elsewhere, and the mesh stop discards the INV_ACKs in flight to the block at the reset (interface, Pending writes and Resets).
     - * message model (slice reset)
       * ``reset_core`` (``rst_n`` alone with INVALIDATEs outstanding, old acks after the sweep, a WRITE in the first cycle after)
   * - DR4
     - high
     - Replica data was not tied to its grant. A slice granted a line twice around a write could install the older data under the newer grant.
     - REPLICA_READ carries a fill tag, which is echoed in REPLICA_GRANT, REPLICA_DENY, REPLICA_SEND, REPLICA_INSTALL and REPLICA_DENIED and travels with the data. The LLC takes data only under its current tag (interface, Flits, LLC commands and Replica fill contract).
     - * message model (data on its own unordered channel, a version per write)
       * every run (fill tags compared exactly in GRANT, DENY, SEND, INSTALL and DENIED)
   * - DR5
     - high
     - A holder acked as soon as its REPLICA_DROP was queued. With ``llc_ready`` low for a long time, the home granted the write while a core on the holder still read the old replica.
     - INV_ACK leaves only after the REPLICA_DROP and every earlier replica tag command have been taken by the LLC, which applies a taken DROP or INSTALL before any later lookup of that way (interface, Holder behaviour and LLC commands).
     - * message model
       * ``backpressure`` (INVALIDATE hit with ``llc_ready`` low for 50 cycles, no INV_ACK before the DROP handshake)
   * - DR6
     - high
     - PWT order was linked by index. Once W1's entry was freed and reused by W3, W2 and W3 waited on each other for ever. Linking to the oldest entry of a line also reordered writes.
     - A new entry waits behind the youngest entry of its line and is released when that entry is freed. Entries of one line are granted in arrival order (interface, Home directory behaviour and Pending writes).
     - * pipeline model (2 PWT entries, lowest-free allocation, random LLC stalls; 3 entries did not finish in five minutes)
       * ``pwt`` (three writes to one held line, ``llc_ready`` low for a cycle after the first grant, three grants in order; linked writes at every table index)
   * - DR7
     - medium
     - A double-bit error freed the way, so the next WRITE to the lost line missed and took the fast path while replicas still existed.
     - The way is rewritten as poisoned and the set is lost. A miss in a lost set acts as a hit on an overflowed entry, so a WRITE invalidates every other slice and a new entry starts overflowed. Entry bit 56 keeps the set lost after ``POISON_CLEAR`` empties the way, until the sweep after the next core reset (interface, Home directory behaviour and Registers).
     - ``ecc`` (double error in an entry with holders, then a WRITE to its line after the bypass window expects a broadcast INVALIDATE; the bypass carries the entry as meant for two slots; after ``POISON_CLEAR``, a WRITE of the lost line and of a new entry of it still invalidates every other slice and waits for every ack, also where the clear's own read found the error)
   * - DR8
     - medium
     - Registers behind clock gates saw no clock during the synchronous reset, so PWT and buffer valid bits kept their power-up values and a phantom entry could be granted.
     - The synchronized reset is ORed into each clock gate's enable (plan, Clock gating). The interface states the outcome, that a core reset clears every queue, table and counter (interface, Resets).
     - * four-state run (``tests/xcheck``)
       * planned: ``reset_core`` on the netlist (sign-off ``gatesim``)
   * - DR9
     - medium
     - A core reset alone during a register read cleared the core side while the ``cfg_clk`` side still carried the acknowledge, so ``cfg_ack`` completed with wrong data and the handshake could slip by one access.
     - ``cfg_ack`` stays low while the core is in reset or sweeping, the access completes once the core is ready, and the data returned is that of a completed read (interface, Register port and Resets). The core's ready state is synchronized into ``cfg_clk``, and the read data holding register takes no reset (plan, Clocks, resets and test).
     - ``reset_core`` (``rst_n`` alone in each handshake phase, an access in the first ``cfg_clk`` cycle after)
   * - DR10
     - medium
     - Moving the LLC output registers to the new south-west pins in the ECO put them 130 to 190 um from their clock leaf, which the frozen tree cannot rebuffer: 50 to 90 ps more latency and 110 to 200 ps of clock slew against 60 ps.
     - The LLC registers stay. The ECO puts the new pins at the south mouths of channels 0 and 1 and adds repeaters there, and the base keeps placement room and M6/M7 tracks in those channels (plan, ECO room). ``llc_ready`` drives only the output buffer's control (interface, Ports).
     - * planned: ``rdir_eco`` sign-off (frozen tree, clock slew, port skew, ``llc_*`` at 530 ps)
       * planned: early global-route trial of the ECO on the first routed base
   * - DR11
     - medium
     - With each rail fed at single points on a 50 um pitch, the macro groups (1.4 to 1.8 W/mm2) project 2.4 to 3.0% of static drop against 2%.
     - Each bump feeds the M9 straps under its 16 um pad, the M8/M9 strap width over the macro groups is set from an early IR run, and the replica tag pairs are split if that corner still fails. The block takes 1.5% of the 2% (plan, Power grid and IR drop).
     - * early IR on the placed floorplan with estimated cell power and the macro power (runs r05 and r06: VDD 0.70%, VSS 0.74%)
       * sign-off ``ir``: 2.21% on the 10 um M8/M9 pitch (run r13), 0.95% on the 5.4 um pitch (run r15)
   * - DR12
     - low
     - A slice that had dropped its replica silently and asked again was listed again, filling the pointers with one slice and setting overflow.
     - A requester that is already listed changes nothing (interface, Home directory behaviour).
     - ``overflow`` (one slice asks five times for a line, then a WRITE sends one unicast INVALIDATE)
   * - R2-1
     - high
     - A WRITE_GRANT waited in the PWT's separate LLC queue while a later REPLICA_SEND for the line, decided after the entry was freed, left first from the directory's queue. The requester kept old data with no invalidation to follow, and a later fast-path WRITE could pass the grant the same way.
     - Directory and PWT commands share one FIFO in decision order, and a PWT entry is freed when its grant enters that FIFO. Only the replica tag commands, which never name a line homed here, keep a separate queue (interface, LLC order and Pending writes).
     - * message model
       * pipeline model (shared FIFO; finding M3 of the message model without it)
       * ``pwt`` (last ack arrives with ``llc_ready`` low, then a REPLICA_READ and a WRITE to the line, and the LLC sees the older grant first), and a same-line LLC order check in every run
   * - R2-2
     - high
     - Replica data reached the requester's LLC before its REPLICA_INSTALL, was dropped as not yet current, and the install then waited for data that never came.
     - The requester reserves a fill buffer per tag before REPLICA_READ, holds early data there until REPLICA_INSTALL, and reuses a tag only after REPLICA_DENIED or after both the install and the data (interface, Replica fill contract).
     - message model (data on its own unordered channel). No bench run, because the block carries no replica data.
   * - R2-3
     - high
     - A permitted core reset emptied this slice's replica tag bank while its reserved LLC ways still held replicas for other homes. A later INVALIDATE missed and was acked with no drop, and an INVALIDATE queued at the reset was lost, so its home waited for ever.
     - A core reset alone also requires this slice's reserved LLC ways to be invalidated, and every FWD flit sent to this slice to be handled and acknowledged, with no new one until credits return (interface, Resets).
     - * message model (slice reset)
       * ``reset_core`` (an INVALIDATE of a line held before the reset is acked with no drop)
   * - R2-4
     - high
     - A WRITE made its PWT check just as the youngest entry of its line was granted and freed. Its new entry was written waiting for an event that had passed and was never granted, and later writes of the line piled up behind it until the PWT was full.
     - An entry made at or after the free of its predecessor does not wait for it (interface, Pending writes).
     - * pipeline model (this collision, finding P1)
       * ``pwt`` (14 arrival offsets of a WRITE around the grant of the entry ahead)
   * - R2-5
     - high
     - The mesh stop sent its first FWD and RSP credits as soon as its reset ended, while the block's counters were still held in reset. The pulses were lost and the block never sent a flit.
     - The mesh stop sends its initial FWD and RSP credits only after the first ``mesh_in_credit`` pulse that follows a reset (interface, Credits).
     - ``reset_core`` (credit bring-up in that order; credit pulses during the reset and the sweep are ignored)
   * - R2-6
     - medium
     - A flipped bit in a replica tag made an INVALIDATE miss. The ack returned with no drop, the home granted the write, and this slice's LLC went on serving the old line.
     - On INVALIDATE, every way that holds the line and every way with a parity error is cleared and named in one REPLICA_DROP (two-bit way mask) before INV_ACK, and the error is counted (interface, Holder behaviour, LLC commands and Registers).
     - ``rtb`` (parity errors injected into a tag bit, the valid bit and the parity bit, then an INVALIDATE; a double flip passes unseen, as specified)
   * - R3-1
     - medium
     - With six FWD slots, a stream of REQs that each send one FWD flit issued every 2.67 cycles: a pushed flit frees its slot only when it leaves, about eight cycles after issue, and an unused reservation six cycles after.
     - The FWD queue holds seven flits (plan, Queues and credits).
     - ``workload`` with FWD traffic at full rate (2.00)

Suspected, not shown
--------------------

These were raised without a failing case. Each stays open until the named run
shows it or clears it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - id
     - suspected case
     - current answer
     - run that shows it
   * - S1
     - The C to U stage (about 29 gate levels and 100 um of wire) may need LVT cells to meet 1,141 ps.
     - cleared: the C to U stage meets at placement without extra LVT (SLVT share 15%); the failing group was the U to write-data half cycle, fixed in the RTL
     - runs r04 (-111 ps, U to write data), r06 (+25 ps) and r08 (-3 ps with scan and 24 PWT entries)
   * - S2
     - The synchronized reset reaches the falling-edge write and chip enable registers of the macros in half a cycle.
     - a registered copy of the reset per way pair if needed (plan, Clocks, resets and test)
     - cleared at placement: no reset path is among the groups within 100 ps (runs r06, r08)
   * - S3
     - With most flops behind clock gates, the insertion delay may exceed 350 ps.
     - shown: the first tree reached 419 ps of insertion and 278 ps of skew (run r07). An SLVT BUFx12 tree with the SRAM clock pins on the register tree reads 365.5 ps and 67.1 ps at SS (run r10) and 368.1 ps and 88.3 ps routed (run r13). On the evenly spread placement of run r15 the routed tree reads 436.9 ps and 132.1 ps, the tree that run r21 built again on run r19's placement reads 553.4 ps and 228.2 ps, run r24's, built from an empty directory, 458.5 ps and 122.8 ps, and run r26's, whose leaf nets the ECO stage split for clock-pin slew, 460.0 ps and 124.8 ps, so insertion and skew are open (plan, Clock tree)
     - runs r07, r09, r10, r13, r15, r21, r24, r26; the insertion and skew script (``make -f flow/flow.mk clock-check``)
   * - S4
     - If ``llc_ready`` waited on the LLC's own REQ traffic to a home whose PWT is full, two slices could deadlock.
     - ``llc_ready`` must not depend on the mesh (interface, LLC commands)
     - * message model (deadlock check)
       * no bench run, since the rule binds the LLC pipeline

Clock plan of run r30
---------------------

The clock plan of run r30 (``clk`` on the north edge, gates cloned beside
their registers at the leaf level, buffers 40 um apart; plan, Clock tree) was
reviewed from the requirements and the plan alone, before its route. Each
finding names the check that answers it and that check's result in run r30.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 28 24

   * - id
     - severity
     - case
     - answer
     - covered by
   * - C1
     - high
     - A gate drives up to 24 registers over up to 50 um itself. Leaf nets of 55 to 110 um broke the 60 ps clock-pin slew at TT in run r15, with a BUFx12 driver, and an ICGx4 is weaker.
     - shown: after the first route, 232 gate nets had a pin over the 52 ps goal at SS, at up to 113.4 ps. Gate parts are now at most 12 registers within 20 um (1,054 gates), and the ECO stage clones a gate over the goal beside each group of its registers, as it splits buffer leaves. Making such gates ICGx8DC overloaded their feed nets and was dropped.
     - sign-off clock-pin slew at TT, run r30: 48.3 ps, 0 of 9,146 pins over (limit 60)
   * - C2
     - high
     - The plan's own figures miss both clock limits at the global route (373.8 ps and 119.4 ps at SS), and the routed wires and hold repair come on top. A root wire of 59 um and an 88 um branch wire stand in the trace.
     - shown: the tree misses at the global route (run r30: 371.3 ps and 118.6 ps at SS). It is routed as the better of the trees tried, since run r26's plan reads 491.3 ps and 138.5 ps at the global route on the same placement, and the ``clock_tree`` pending row stays.
     - ``make clock-check`` on the tree stage, the global route and the final layout, run r30: SS 348.2 ps and 112.4 ps on the final layout, skew missed
   * - C3
     - medium
     - If the tree builder times a gate's clock pin as a sink, every gated register comes one gate delay late, against the ungated registers next to it.
     - cleared for the tree stage: on the trial tree without buffer spacing (run r30, variant tF) the gated registers arrive earlier, not later (median 262.1 ps against 272.3 ps at SS), and the latest sinks are ungated falling-edge registers. Hold at FF is sign-off's.
     - sign-off hold at FF, run r30: +9.9 ps in func and in shift mode at FF
   * - C4
     - medium
     - The scan chains are restitched by clock leaf after the tree, and the gate nets are leaves that the tree builder did not make. Every clone needs its test enable on ``scan_en``.
     - The restitch runs after the tree on the built nets. The floorplan and scan check counts the test enables of all gates.
     - scan shift simulation and floorplan and scan check on the final layout, and sign-off hold in shift mode, run r30: the shift passes on 8 chains, and all 1,054 gates take ``scan_en``
   * - C5
     - medium
     - A north ``clk`` sits inside the ``mesh_out`` row, and the tile must bring its clock to the mesh stop's side. The documents give neither the tile's clock entry nor the mesh stop's pin order.
     - open: the integration notes and the LEF give the pin (x = 128.46 um on M5, midway between two ``mesh_out`` pins 0.432 um apart). Whether the tile can deliver the clock there is the tile's decision.
     - floorplan and scan check (pin sides); no check covers coupling onto the clock pin
   * - C6
     - medium
     - The plan does not show that the pin move pays. The root level moved only from 80.5 ps to 78.2 ps.
     - partly shown: the pin alone moved no insertion (run r29, variant tC: 418.9 ps at SS). Gates at the leaf level with the pin left on the west edge were not built, so the pin's own share of the gain is not known.
     - not run
   * - C7
     - medium
     - The plan's pin table, clock notes and clock gating notes still put ``clk`` on the west edge, and the budget table lacked a cell.
     - fixed in the plan (Pins, Clocks, resets and test, Clock gating, Clock tree).
     - documentation only
   * - C8
     - medium
     - The ECO revision freezes the tree, so any split of a gate net must happen in the base, and equivalence must map the many gate cells to the 75 gates of the RTL.
     - The split runs in the base's ECO stage only. The ECO revision keeps the base's tree and is checked by its ``[frozen]`` section and equivalence with the base's netlist.
     - ``rdir`` and ``rdir_eco`` sign-off (RTL comparison, equivalence, frozen parts), run r30: RTL comparison, equivalence and frozen parts pass on both
   * - C9
     - low
     - Each enable now drives about five gates (372 for 75), up to 150 um apart, and the gate of the falling-edge write data registers latches its enable half a cycle before the capture.
     - The clock gating setup and hold checks are part of sign-off's timing at SS and FF in both modes.
     - sign-off setup at SS and hold at FF, run r30: base +7.2 ps at SS; ECO revision -4.1 ps on ``llc_ready``, not on a gate; run r31: +7.1 ps at SS on both, hold +9.9 ps and +9.6 ps at FF; run r33 (release 1.0): +9.9 ps and +10.2 ps at SS, hold +14.4 ps and +10.8 ps at FF
   * - C10
     - low
     - Every tree buffer now toggles every cycle, and several hundred ICGx4 and ICGx8DC cells in SLVT are added.
     - The SLVT share check and sign-off's power and IR drop measure it.
     - SLVT share and sign-off power and IR drop, run r30: SLVT 10.4% of 54,237 cells, 74.4 mW, IR drop 0.92%

Model counterexamples
---------------------

Each counterexample met while the Murphi models were built is now excluded by
a rule of the specification, and each fault switch of the models brings it
back (``make -C model/murphi check-faults``).

.. list-table::
   :header-rows: 1
   :widths: 6 44 26 24

   * - id
     - counterexample
     - rule
     - bench run
   * - M1
     - INV_ACK left before the REPLICA_DROP was taken, and a stale replica installed after the write was granted.
     - INV_ACK after the DROP and every earlier replica tag command are taken
     - ``backpressure``
   * - M2
     - A fill tag reused at INSTALL took the data of another line.
     - replica fill contract (tag reuse)
     - none: binds the LLC pipeline
   * - M3
     - A PWT grant in its own queue overtook an older fast-path grant of the same line.
     - one LLC home FIFO in decision order
     - ``pwt`` and the LLC order check of every run
   * - M4
     - Data that arrived after its way was dropped revived the way.
     - replica fill contract (late data discarded)
     - none: binds the LLC pipeline
   * - M5, M6, M7
     - Under looser reset conditions a queued grant, a pending recall or an install in flight was lost across a core reset.
     - a core reset alone needs an idle home (interface, Resets)
     - ``reset_core`` within the legal conditions
   * - P1
     - The predecessor was freed between the PWT check and the new entry's write, and the new entry waited for ever.
     - freed-predecessor rule
     - ``pwt``
   * - P2, P3
     - Without the write-register bypass or the U-to-C bypass, a request read a stale entry.
     - both bypasses, chosen by request distance
     - ``bypass``
