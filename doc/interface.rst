Gilthead-RDIR interface
=======================

The replica directory of one LLC slice sits between the tile's mesh stop and
its LLC pipeline. It receives coherence requests for lines homed in this
slice, keeps the holder list of every replicated line, sends invalidations and
grants into the mesh, and hands each write or replica transfer to the LLC
pipeline once it is safe. It also keeps the tags of the replicas that this
slice holds for other homes. This document gives everything that can be seen
at the ports and registers. Internal structure is in the plan.

Addresses are 46 bits and lines 64 bytes, so a line address is 40 bits
(``line[39:0]``). The home slice of a line is ``line[5:0]``.

Ports
-----

All core ports are sampled and driven on the rising edge of ``clk``. The
register port is on ``cfg_clk``, asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, synchronized inside; held low for at least four ``clk`` cycles with the clock running
   * - ``mesh_in_valid``
     - in
     - 1
     - north
     - a flit is on ``mesh_in_flit`` in this cycle
   * - ``mesh_in_flit``
     - in
     - 128
     - north
     - inbound flit
   * - ``mesh_in_credit``
     - out
     - 3
     - north
     - one pulse per freed inbound slot: bit 0 REQ, bit 1 FWD, bit 2 RSP
   * - ``mesh_out_valid``
     - out
     - 1
     - north
     - a flit is on ``mesh_out_flit`` and ``mesh_out_mask`` in this cycle
   * - ``mesh_out_flit``
     - out
     - 96
     - north
     - outbound flit
   * - ``mesh_out_mask``
     - out
     - 64
     - north
     - destination slices, one bit per slice
   * - ``mesh_out_credit``
     - in
     - 2
     - north
     - one pulse per outbound slot freed in the mesh stop: bit 0 FWD, bit 1 RSP
   * - ``llc_valid``
     - out
     - 1
     - east
     - a command is on ``llc_data``
   * - ``llc_ready``
     - in
     - 1
     - east
     - the LLC pipeline takes the command
   * - ``llc_data``
     - out
     - 72
     - east
     - LLC command
   * - ``cfg_clk``
     - in
     - 1
     - west
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - west
     - register port reset, active low, synchronized inside; held low for at least four ``cfg_clk`` cycles with the clock running
   * - ``cfg_req``
     - in
     - 1
     - west
     - access request, four-phase handshake
   * - ``cfg_we``
     - in
     - 1
     - west
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - west
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - west
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - west
     - access done
   * - ``cfg_rdata``
     - out
     - 32
     - west
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs

Every output is driven from a register, and every input goes to a register
within one cycle, apart from ``llc_ready``, which drives only the control of
the LLC output buffer. The edges are those of the base revision. In the ECO
revision the ``llc_`` pins move to the west half of the south edge, and their
function is unchanged.

LLC pin order in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 74 ``llc_`` pins stand on M5 along the south edge, 0.384 um apart, in two
groups of 37 at the south mouths of way-pair channels 0 and 1. From west to
east they follow the bit order of the LLC command, so its fields lie side by
side in the order of the command table below (opcode, line, slice, fill tag,
request ID, way mask). The LLC pipeline's input register must take the bits in
the same order, so that no wire of the channel crosses another at the
boundary. The handshake comes last, at the east end of the second group,
which is the end nearest the block's output buffer, because ``llc_ready``
drives that buffer's control.

.. list-table::
   :header-rows: 1

   * - group
     - pin centres, x (um)
     - pins, west to east
   * - mouth of channel 0
     - 19.45 to 33.28
     - ``llc_data[0]`` to ``llc_data[36]``
   * - mouth of channel 1
     - 69.90 to 83.72
     - ``llc_data[37]`` to ``llc_data[71]``, ``llc_valid``, ``llc_ready``

The positions are those of the ECO's layout in run r15, measured from the
die's south-west corner. Exact pin shapes are in the revision's LEF abstract.

Flits
-----

Inbound and outbound flits share the layout of bits 95 to 0. Inbound bits 127
to 96 carry the mesh stop's own routing fields, which the block ignores.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 1:0
     - class
     - 0 REQ, 1 FWD, 2 RSP; 3 is never sent
   * - 3:2
     - type
     - per class, below
   * - 9:4
     - source
     - sending slice
   * - 15:10
     - destination
     - receiving slice; 0 on a multicast flit
   * - 55:16
     - line
     - line address
   * - 60:56
     - PWT index
     - INVALIDATE and INV_ACK: the home's pending-write entry
   * - 68:61
     - fill tag
     - REPLICA_READ, REPLICA_GRANT, REPLICA_DENY
   * - 81:69
     - request ID
     - WRITE: the writer's own tag, returned in WRITE_GRANT
   * - 95:82
     - reserved
     - 0

Fields that a type does not use are sent as 0 and ignored on receipt.

.. list-table::
   :header-rows: 1

   * - class
     - type
     - message
     - direction
     - meaning
   * - REQ
     - 0
     - WRITE
     - in
     - a core's write to a line homed here
   * - REQ
     - 1
     - REPLICA_READ
     - in
     - slice ``source`` asks for a read-only copy
   * - FWD
     - 0
     - INVALIDATE
     - in, out
     - the home asks a holder to drop its replica
   * - FWD
     - 1
     - REPLICA_GRANT
     - in, out
     - the home grants a replica to the requester
   * - FWD
     - 2
     - REPLICA_DENY
     - in, out
     - the home refuses a replica
   * - RSP
     - 0
     - INV_ACK
     - in, out
     - a holder has dropped its replica

A flit of class 3, or of a type not listed, must not be sent; the block's
response to one is not specified. A REQ flit must name a line homed in this
slice (``line[5:0]`` equal to ``SLICE_ID``).

Outbound, ``source`` is ``SLICE_ID``. A unicast flit (REPLICA_GRANT,
REPLICA_DENY, INV_ACK) has its destination in ``destination`` and a one-hot
``mesh_out_mask``. An INVALIDATE is multicast: ``destination`` is 0 and
``mesh_out_mask`` names every slice to invalidate. Outbound flits carry 0 in
the request ID and reserved fields.

Credits
-------

Each inbound class has its own buffer of 4 flits. The mesh stop sends a flit
of a class only while it holds a credit of that class, and the block returns
one credit (a one-cycle pulse on that bit of ``mesh_in_credit``) for each flit
that leaves its buffer, in the cycle after it leaves. Several classes can
pulse in one cycle. A credit owed during the four cycles of initial credits
is pulsed after them.

Outbound, the block holds a counter per class (FWD, RSP) of the mesh stop's
free slots. Each ``mesh_out_credit`` pulse adds one, and each flit sent takes
one, whatever the number of destinations. A multicast INVALIDATE takes one FWD
credit. The mesh stop must never give the block more than 15 credits of a
class.

Both sides start from zero credits. The block counts as in reset from
``rst_n`` low until the macro sweep after it has ended (``INIT_DONE``). In the
first four cycles after that, ``mesh_in_credit`` is 3'b111: four credits of
each class. The mesh stop must send its own initial FWD and RSP credits only
after the first ``mesh_in_credit`` pulse that follows a reset, because pulses
that arrive while the block is in reset are lost.

For the rated throughput the mesh stop must grant at least 4 FWD and 4 RSP
credits and return each within 4 cycles of the flit leaving. That carries one
FWD flit per REQ at one REQ every two cycles. With fewer credits, or with
recalling misses that send two FWD flits each, the block keeps working at a
lower rate.

LLC commands
------------

``llc_data`` holds one command while ``llc_valid`` is high, and is taken on a
rising edge where ``llc_valid`` and ``llc_ready`` are both high. Once raised,
``llc_valid`` and ``llc_data`` hold until taken.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - opcode
   * - 42:3
     - line
   * - 48:43
     - slice: WRITE_GRANT the writer (its REQ ``source``), REPLICA_SEND the requester, otherwise 0
   * - 56:49
     - fill tag: REPLICA_SEND, REPLICA_INSTALL, REPLICA_DENIED, otherwise 0
   * - 69:57
     - request ID: WRITE_GRANT, otherwise 0
   * - 71:70
     - way mask (bit 70 way 0): REPLICA_INSTALL one way, REPLICA_DROP one or both ways, otherwise 0

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - from
     - the LLC pipeline must
   * - 0
     - WRITE_GRANT
     - home
     - perform the write; no replica of the line can be read any more
   * - 1
     - RECALL_DONE
     - home
     - note that the line has no replica left
   * - 2
     - REPLICA_SEND
     - home
     - send the line's data to slice ``slice``, tagged with ``fill tag``
   * - 3
     - REPLICA_INSTALL
     - requester
     - install the line in the reserved way named, taking data tagged with ``fill tag``
   * - 4
     - REPLICA_DROP
     - holder
     - invalidate the reserved ways named
   * - 5
     - REPLICA_DENIED
     - requester
     - end the fill of ``fill tag`` without data

The LLC pipeline must apply a REPLICA_INSTALL or REPLICA_DROP that it has
taken before any later lookup of that way. It must keep ``llc_ready`` free of
any dependence on the mesh, because an INV_ACK waits for the LLC handshake of
the holder's REPLICA_DROP.

Replica fill contract
~~~~~~~~~~~~~~~~~~~~~

The requester's LLC pipeline reserves a fill buffer for a fill tag before it
sends REPLICA_READ, and reuses that tag only after REPLICA_DENIED, or after
both REPLICA_INSTALL and the data with that tag have arrived. Data that
arrives before its REPLICA_INSTALL is held in the fill buffer, because the
mesh orders REPLICA_GRANT and the replica data on different channels. Data
whose tag has no fill buffer reserved is dropped. Data for a fill whose
installed way was dropped or replaced before the data arrived is discarded,
and its tag is then free.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The master sets
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, holding all
four until ``cfg_ack`` rises. ``cfg_rdata`` is valid while ``cfg_ack`` is high.
The master then lowers ``cfg_req``, and the block lowers ``cfg_ack``. The next
access starts after ``cfg_ack`` is low. An access takes 12 ``cfg_clk``
cycles, counted from the edge at which the master raises ``cfg_req`` to the
first edge at which it samples ``cfg_ack`` low again, for a master that lowers
``cfg_req`` at the first edge at which it samples ``cfg_ack`` high. The
request and acknowledge each cross between the clocks through a two-flop
synchronizer, and ``cfg_ack`` falls only once the core has seen the request
fall. The figure holds at the rated clocks (``clk`` 850 MHz, ``cfg_clk``
100 MHz) in any phase between them.

While the core is in reset (``rst_n`` low, or the macro sweep running),
``cfg_ack`` stays low and an access waits. It completes once the core is
ready. If the core stops being ready while ``cfg_ack`` is high, ``cfg_ack``
falls with ``cfg_req`` still high, and the access runs again once the core is
ready. Because the ready state crosses two synchronizers, ``cfg_ack`` can
still rise up to three ``cfg_clk`` cycles after ``rst_n`` falls, for an
access that the core finished just before its reset; a write acknowledged
then is cleared by the reset.

In a cycle where a register event and a clearing write meet, the sticky bit
stays set and the counter restarts with that cycle's events, ``ECC_LOG``
takes the new error, and a write to ``INJECT`` wins over the clearing of
``ARM``.

Registers
---------

Addresses are register numbers. Unlisted addresses read 0, and writes to them
are ignored. Counters are 16 bits, saturate, and are cleared by any write.
Every register is cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - fields
   * - 0x00
     - ID
     - RO
     - [7:0] ``PWT_ENTRIES``, [15:8] 8'h01 (revision)
   * - 0x01
     - CONTROL
     - RW
     - [5:0] ``SLICE_ID``, [8] ``REPL_EN`` (replication enabled)
   * - 0x02
     - STATUS
     - RO, W1C
     - [0] ``INIT_DONE`` (RO), [1] ``ECC_SINGLE`` seen, [2] ``ECC_DOUBLE`` seen, [3] ``POISON_BUSY`` (RO), [4] ``ACK_DROPPED`` seen, [5] ``RTB_PARITY`` seen
   * - 0x03
     - ECC_SINGLE_COUNT
     - RO, write clears
     - [15:0] corrected directory entries
   * - 0x04
     - ECC_DOUBLE_COUNT
     - RO, write clears
     - [15:0] directory entries with a double-bit error
   * - 0x05
     - ECC_LOG
     - RO, write clears
     - the latest error: [8:0] set, [11:9] way, [12] double, [31] valid
   * - 0x06
     - ACK_DROP_COUNT
     - RO, write clears
     - [15:0] INV_ACKs dropped
   * - 0x07
     - RTB_PARITY_COUNT
     - RO, write clears
     - [15:0] replica tags with a parity error
   * - 0x08
     - INJECT
     - RW
     - [0] ``ARM``, [1] ``DOUBLE``, [7:2] ``BIT_A``, [13:8] ``BIT_B``, [16:14] ``WAY``, [17] ``RTB``
   * - 0x09
     - POISON_CLEAR
     - RW
     - [8:0] set, [11:9] way; [31] busy (RO)

``CONTROL``: ``SLICE_ID`` may be written only while the block holds no
entry, that is after a core reset and before the first flit arrives. The
directory tags leave out ``line[5:0]``, and a new ``SLICE_ID`` would rename
every directory entry. ``REPL_EN`` can be written at any time.

Error counts, logs and sticky bits count once per entry and request. A request
that reads two entries with errors counts two, and ``ECC_LOG`` keeps a
double error ahead of a single one, then the lower-numbered way.

``INJECT``: while ``ARM`` is set, the next request that writes way ``WAY``'s
entry stores it with bit ``BIT_A`` inverted, and with ``DOUBLE`` also bit
``BIT_B`` (which must differ). ``ARM`` then clears. A request writes an entry
when it allocates, changes or frees it, and a poison clear when it clears it.
The write-back of a corrected or newly poisoned entry does not take the
injection. Bit numbers are those of the 64-bit entry below. Requests to the
same set in the next two request slots take the entry from the bypass paths
as it was meant to be, so the error is first seen by a later request that
reads the array. A request in those slots that writes way ``WAY`` XOR 1, which
shares the macro word, stores both entries as meant and removes the error.

With ``RTB`` set, the injection goes to the replica tag bank instead: the next
replica tag write of way ``WAY[0]`` stores the tag with bit ``BIT_A[4:0]``
inverted (and ``BIT_B[4:0]`` with ``DOUBLE``). A replica tag write is a
grant that installs into the way or an INVALIDATE that clears it. A request
to the same set in the next slot takes the tag from the bypass as it was
meant; a later one reads the array. If the request in that slot writes the
other way of the set, it stores both tags as meant and removes the error. One
flipped bit shows as a parity error. Two flipped bits pass the parity check
unseen, as a real double error would.

``POISON_CLEAR``: a write starts the clear of the named entry and sets busy.
The clear takes one request slot of the directory pipeline ahead of the next
REQ. If the entry is poisoned, the slot stores it as an invalid entry with
bit 56 set. An entry that is not poisoned is kept. The cleared way can be
allocated again, but the set stays lost (Home directory behaviour), because
replicas of the lost line may remain in other slices. The slot reads the set
like a request, so it also handles errors in every entry of the set as a
request does. A single-bit error in the named entry is corrected, counted and
written back. A double-bit error found there is counted, and the slot clears
the entry as a poisoned one. Busy then falls. A write while busy is ignored.

Directory entries
-----------------

The home directory has 8 ways by 512 sets, indexed by ``line[14:6]``. Each
entry is 64 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 24:0
     - tag, ``line[39:15]``
   * - 26:25
     - state: 0 invalid, 1 valid, 2 poisoned, 3 read as poisoned (not counted)
   * - 30:27
     - pointer valid, one bit per pointer
   * - 54:31
     - four 6-bit holder pointers, pointer 0 in 36:31
   * - 55
     - overflow
   * - 56
     - lost: a double-bit error lost a holder list in this set
   * - 63:57
     - SEC-DED check

The check is a (64,57) Hamming code with an overall parity bit. Data bits
``d[56:0]`` are entry bits 56 to 0, placed in ascending order at the
positions 1 to 63 that are not powers of two. Check bit ``c[k]`` (entry bit
``57+k``, k = 0 to 5) is the XOR of the data bits whose position has bit k
set. Entry bit 63 is the XOR of entry bits 62 to 0. On a read, the syndrome
``s`` is the recomputed ``c[5:0]`` XOR the stored one, and ``p`` is the XOR of
all 64 bits:

- ``s`` = 0 and ``p`` = 0: no error.
- ``p`` = 1: a single-bit error at position ``s`` (0 means bit 63), corrected.
- ``s`` not 0 and ``p`` = 0: a double-bit error.

The all-zero word is the encoded empty entry.

Replica tags
------------

The replica tag bank holds this slice's two reserved ways for 1,024 sets,
indexed by ``line[15:6]``. Each tag is 32 bits: [29:0] the tag
``{line[39:16], line[5:0]}``, [30] valid, [31] even parity over all 32 bits.
A cleared way is stored as all zeros, the same word that the sweep writes. A
tag whose parity is wrong counts one parity error.

Home directory behaviour
------------------------

REQ flits are taken in arrival order, at most one every two cycles, and each
is decided as if every earlier REQ had completed its update. A REQ issues only
when two FWD slots, one LLC slot and one pending-write entry are free for it.

WRITE from slice W for line L, in order of precedence:

1. L has a pending-write entry: a new entry is made for L, ordered behind the
   youngest entry of L, with an empty ack mask.
2. L hits in the directory with a holder, or misses in a lost set (below):
   INVALIDATE goes to the holders' mask (overflowed, or a miss: every slice
   but this one), a new entry holds that mask, and a hit entry is freed.
   WRITE_GRANT waits for the acks.
3. Otherwise (a miss, or a hit with no holder): WRITE_GRANT goes to the LLC
   pipeline at once, and a hit entry is left as it is. This is the fast path.

REPLICA_READ from slice R for line L with fill tag F:

1. ``REPL_EN`` is 0, R is this slice, L has a pending-write entry, or no way
   of the set can take the line (all poisoned): REPLICA_DENY to R.
2. L hits: R is added to the first free pointer if not already listed. With
   four other holders the overflow bit is set instead. REPLICA_GRANT to R and
   REPLICA_SEND to the LLC pipeline.
3. L misses: it takes the lowest invalid way, or else a victim among the
   valid ways: the fewest holders (overflow counts as more than four), and
   among those the first at or after a round-robin pointer (one for the whole
   directory, at way 0 after a core reset), which then moves past it. A
   victim with holders is recalled: INVALIDATE to its mask (overflowed: every
   slice but this one) ahead of the REPLICA_GRANT, and a recall entry with
   that mask, granted as RECALL_DONE.
   The new entry holds R, with overflow set if the set is lost.
   REPLICA_GRANT to R and REPLICA_SEND to the LLC pipeline.

A poisoned way is never a victim and never hits. A poisoned entry is stored as
state 2 with every other field 0, encoded. The pending-write check of a REQ
is made while the REQ is in the pipeline, so an entry of L that is freed in
that time may still turn a REPLICA_READ into REPLICA_DENY; both outcomes are
correct. A new pending-write entry takes the lowest free index.

A single-bit error in any entry read by a request is corrected before the
decision, and the corrected entry is written back in the same request's write
slot. A double-bit error is counted, and the way is poisoned (state 2) already
for the decision of the request that reads it. The line's holder list is lost,
and the set is handled as lost from that request on. A set is lost when any
of its ways is poisoned or has bit 56 set. Every entry that a request frees or
allocates in a lost set is stored with bit 56 set, and so is the entry that a
``POISON_CLEAR`` empties. The set therefore stays lost until the sweep after
the next core reset. An entry that gains a holder keeps its own bit 56.

Pending writes
--------------

The pending-write table has ``PWT_ENTRIES`` entries (24). An entry is granted
when its ack mask is empty and it no longer waits for the entry ahead of it:
WRITE_GRANT for a write, RECALL_DONE for a recall. Entries of one line are
granted in the order that their REQs arrived. Entries of different lines are
granted in any order. An entry is freed when its command enters the LLC
output queue, and a new entry of the same line made at that time or later
does not wait for it.

An INV_ACK from slice S with PWT index I and line L clears bit S of entry I's
ack mask. An INV_ACK is dropped and counted (``ACK_DROP_COUNT``) when entry I
is free, holds another line, or has bit S already clear. INV_ACKs are taken
one per cycle.

LLC order
---------

Commands from the home directory and the pending-write table reach the LLC
pipeline in the order they were decided, so an older WRITE_GRANT is never
passed by a later REPLICA_SEND or WRITE_GRANT for the same line. Commands from
the replica tag bank keep their own order. Between the two streams the order
is free, since they never name the same line.

Fast path: a WRITE whose flit is at the port in cycle 0 gives ``llc_valid`` in
cycle 8 at the latest, when the LLC queues are empty and nothing else is
queued ahead of it.

Holder behaviour
----------------

FWD flits are handled in arrival order, at most one every two cycles, each
with one RSP slot and one LLC slot reserved.

- REPLICA_GRANT for line L with fill tag F: L takes the way that already
  holds L, else the lowest invalid way (a way with a parity error counts as
  invalid), else the way named by a round-robin bit kept per replica tag
  macro (set bits 1:0), 0 after reset, which toggles each time it picks a
  way to replace.
  REPLICA_INSTALL (L, F, that way).
- REPLICA_DENY for L with F: REPLICA_DENIED (L, F). No tag is read, so no
  parity error is counted.
- INVALIDATE for L from home H with index I: every way that holds L, and every
  way with a parity error, is cleared. If any was, REPLICA_DROP names those
  ways and carries L, also when the only way named is one with a parity
  error. INV_ACK (L, I) goes to H, and leaves only after the REPLICA_DROP and
  every earlier command of the replica tag bank have been taken by the LLC
  pipeline.

Outbound order
--------------

FWD flits leave in the order they were decided. RSP flits leave in the order
their INVALIDATEs arrived. Between FWD and RSP the order is free.

Resets
------

``rst_n`` and ``cfg_rst_n`` each reset only their own domain.

Both resets pass through a two-flop synchronizer, because the scan flops of
the library have no asynchronous reset. The core logic is therefore in reset
from the third rising edge of ``clk`` at which ``rst_n`` is sampled low, and
leaves it two edges after ``rst_n`` is sampled high. In the two cycles before
the reset takes hold the block keeps working, and whatever it sends then is
lost with the reset. The ``cfg_clk`` side behaves alike on ``cfg_rst_n``.

A core reset clears every queue, table and counter. After it ends, the block
writes the encoded empty entry to all 256 words of its 12 macros, one word per
cycle, and only then sets ``INIT_DONE`` (about 259 cycles after ``rst_n``
is sampled high), returns credits and answers the register port. From the time the reset takes hold until ``INIT_DONE``,
``llc_valid`` and ``mesh_out_valid`` stay low, ``cfg_ack`` stays low, and
the block ignores ``mesh_in_valid`` and ``mesh_out_credit``, so a credit
pulse in that time is lost.

A core reset alone, with ``cfg_clk`` running, is legal only when all of these
hold:

- the mesh stop resets its credit state for this block at the same time;
- the home is idle: every REQ sent to this slice has completed at its source,
  every INV_ACK owed to it has arrived, and the LLC pipeline has taken every
  command that the block sent, so the pending-write table is empty;
- no replica of a line homed here exists in another slice;
- this slice's reserved LLC ways have been invalidated;
- every FWD flit sent to this slice has been handled and acknowledged, and no
  new one is sent until the block returns its credits;
- the mesh stop discards the INV_ACKs addressed to this block that are in
  flight at the reset.

An old INV_ACK that met a new entry of the same line, index and source could
clear a bit wrongly, which is why the mesh stop discards them. One that still
arrives after the reset is dropped and counted by the line check when its entry
is free or holds another line. A register access that was in progress completes after the core
is ready again, and a write then takes effect after the reset (an access that
was acknowledged just before the reset may take effect twice). The read data
returned is that of a completed read.

A register port reset alone (``cfg_rst_n`` low) abandons the access in
progress: ``cfg_ack`` falls, and the core side returns to idle once it sees
the request fall. A write that had already reached the core may have taken
effect. A request that the master still holds high when the reset ends runs
again and completes, so such a write takes effect a second time. Core traffic
is not affected.

Scan
----

With ``scan_en`` high the block shifts its eight chains from ``scan_in`` to
``scan_out`` on ``clk`` (chains 0 to 6) and ``cfg_clk`` (chain 7), and never
writes a macro. The tester drives ``scan_in`` after a rising edge and strobes
``scan_out`` before the next one. Each chain starts with its falling-edge
flops, which take a bit half a cycle after it enters, so a chain unloads one
cycle sooner than its flop count. Every stage inverts, so a chain with an odd
number of flops inverts the pattern. The lengths and polarities of a build
are in its chain order report. Macro contents are random after power-up
and after scan, and the sweep after the next core reset clears them.
