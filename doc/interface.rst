.. ===========================================================================
.. interface.rst : ports, formats, registers and ordering rules
.. ===========================================================================

=====================================
Lungfish-RDT Read Tracker: Interface
=====================================

1. Overview
===========

The read tracker ``rdt_tracker`` takes read descriptors from the transmit
scheduler, returns one request header for each, and matches the response
headers that the fabric delivers on two planes. Every accepted response
header leaves as exactly one placement descriptor for the DMA write engine.
A message whose segments have all been placed produces a completion record,
and a message that times out produces a retransmit record. Both go to the
scheduler. A 32-bit register port on its own clock carries configuration and
counters.

This document gives what is seen at the ports and registers, fully enough to
verify the block from. The internal pipeline is described in the
specification.

2. Ports
========

2.1 Clocks, resets and test inputs
----------------------------------

The block has two clocks, asynchronous to each other, and one reset for each.

========== ===== ===== ====================================================
Port       Dir   Width Description
========== ===== ===== ====================================================
core_clk   in    1     Core clock, 1.25 ns (800 MHz)
core_rst_n in    1     Core reset, active low, sampled by core_clk
cfg_clk    in    1     Register port clock, 10 ns (100 MHz)
cfg_rst_n  in    1     Register port reset, active low, sampled by cfg_clk
scan_en    in    1     Scan shift enable, 0 in functional operation
test_mode  in    1     Test mode, 0 in functional operation
scan_in    in    8     Scan chain inputs
scan_out   out   8     Scan chain outputs, driven low until scan insertion
========== ===== ===== ====================================================

2.2 Data ports
--------------

All data ports are synchronous to ``core_clk`` and use a valid/ready
handshake. A transfer takes place on a rising edge where valid and ready are
both high. The block never lowers an asserted output valid, or changes the
data under it, until the transfer has taken place, except at a core reset.
Each source that drives a valid and its data into the block must do the
same. An output valid
never depends on the ready of the same port in the same cycle.

=============== ===== ===== ========================================
Port            Dir   Width Description
=============== ===== ===== ========================================
pln0_hdr_valid  in    1     Plane 0 response header valid
pln0_hdr_data   in    96    Plane 0 response header (section 3.3)
pln0_hdr_ready  out   1     Plane 0 response header ready
pln1_hdr_valid  in    1     Plane 1 response header valid
pln1_hdr_data   in    96    Plane 1 response header (section 3.3)
pln1_hdr_ready  out   1     Plane 1 response header ready
dma_plc_valid   out   1     Placement descriptor valid
dma_plc_desc    out   96    Placement descriptor (section 3.4)
dma_plc_ready   in    1     Placement descriptor ready
sch_rd_valid    in    1     Read descriptor valid
sch_rd_desc     in    128   Read descriptor (section 3.1)
sch_rd_ready    out   1     Read descriptor ready
sch_req_valid   out   1     Request header valid
sch_req_hdr     out   96    Request header (section 3.2)
sch_req_ready   in    1     Request header ready
sch_cpl_valid   out   1     Completion record valid
sch_cpl_data    out   64    Completion record (section 3.5)
sch_cpl_ready   in    1     Completion record ready
sch_rtx_valid   out   1     Retransmit record valid
sch_rtx_data    out   64    Retransmit record (section 3.6)
sch_rtx_ready   in    1     Retransmit record ready
=============== ===== ===== ========================================

2.3 Register port
-----------------

The register port is synchronous to ``cfg_clk``.

============ ===== ===== ===============================================
Port         Dir   Width Description
============ ===== ===== ===============================================
reg_req      in    1     Access request
reg_write    in    1     1 for a write, 0 for a read
reg_addr     in    8     Register word address
reg_wdata    in    32    Write data
reg_ack      out   1     Access done, high for exactly one cycle
reg_rdata    out   32    Read data, valid in the cycle where reg_ack is high
============ ===== ===== ===============================================

An access starts when ``reg_req`` is high and the port is idle.
``reg_write``, ``reg_addr`` and ``reg_wdata`` must be held stable while
``reg_req`` is high. The block answers with a single-cycle ``reg_ack``. The
requester must lower ``reg_req`` in the cycle after it sees ``reg_ack``, and
the block starts no new access until it has seen ``reg_req`` low. A write
to a register that has no write effect, and any access to an unused address,
is acknowledged normally, and a read of an unused address returns zero.
``reg_rdata`` is zero in every cycle where ``reg_ack`` is low.

3. Formats
==========

Bit 0 is the least significant bit of every field. Segments are 256 bytes.

3.1 Read descriptor
-------------------

The read descriptor ``sch_rd_desc`` has the fields below.

========= ============= ======================================================
Bits      Field         Meaning
========= ============= ======================================================
10:0      dest          Destination, the index of its context
22:11     buf_handle    Receive buffer handle, returned in every record
32:23     seg_count_m1  Message length in segments, minus one
80:33     remote_addr   Remote address bits 55:8, copied into the request
127:81    reserved      Must be zero; a descriptor with any bit set is still
                        tracked and is counted in RESERVED_BITS
========= ============= ======================================================

3.2 Request header
------------------

One request header ``sch_req_hdr`` leaves for each accepted descriptor, in
the order in which the descriptors were accepted.

========= ============= ======================================================
Bits      Field         Meaning
========= ============= ======================================================
10:0      dest          From the descriptor
30:11     msg_id        Message ID given from the destination's context
40:31     seg_count_m1  From the descriptor
47:41     spray         Bits 18:12 of the destination's new spray state
95:48     remote_addr   From the descriptor
========= ============= ======================================================

3.3 Response header
-------------------

Each plane delivers response headers ``plnN_hdr_data`` with the fields below.
Each header stands for one segment of payload held by the receive pipeline.

========= ============= ======================================================
Bits      Field         Meaning
========= ============= ======================================================
10:0      dest          Destination of the message
30:11     msg_id        Message ID
40:31     seg_offset    Segment index within the message
95:41     meta          Receive pipeline's payload tag, byte count and flags;
                        not interpreted, copied to the placement descriptor
========= ============= ======================================================

The message key is ``{msg_id, dest}``, 31 bits, with ``dest`` in the low
bits. Every comparison uses the whole key.

3.4 Placement descriptor
------------------------

One placement descriptor ``dma_plc_desc`` leaves for every accepted
response header.

========= ============= ======================================================
Bits      Field         Meaning
========= ============= ======================================================
54:0      meta          Header bits 95:41, unchanged
57:55     reason        Action and reason code, below
58        plane         Plane of the header (0 or 1)
70:59     buf_handle    Handle of the matched message; zero when unmatched
80:71     seg_offset    From the header
81        done          1 when this segment completed its message
92:82     dest          From the header
95:93     seq           Count, modulo 8, of earlier descriptors of the same
                        plane since the last core reset
========= ============= ======================================================

The reason codes are given in the table below. Only code 0 places the
payload. Every other code tells the DMA engine to release it.

===== =============== =====================================================
Code  Name            Condition, tested in this order
===== =============== =====================================================
5     unmatched       No live message has the key
4     beyond_length   ``seg_offset`` > ``seg_count_m1`` of the message
2     old_duplicate   ``seg_offset`` < 8 x window base
3     out_of_window   ``seg_offset`` >= 8 x window base + 128
1     duplicate       The segment's bit is already set in the window
0     place           Otherwise; the bit is set
===== =============== =====================================================

Codes 6 and 7 are never produced.

3.5 Completion record
---------------------

A completion record ``sch_cpl_data`` leaves once for each message whose
segments 0 to ``seg_count_m1`` have all been placed. It is offered on
``sch_cpl`` only after the message's last placement descriptor, the one with
``done`` = 1, has been transferred on ``dma_plc``. Descriptors leave in issue
order, so every earlier descriptor has been transferred as well. Completion
records leave in the order of their done descriptors.

========= ============= ======================================================
Bits      Field         Meaning
========= ============= ======================================================
10:0      dest          Message destination
30:11     msg_id        Message ID
42:31     buf_handle    Message buffer handle
52:43     seg_count_m1  Message length
56:53     stamp         Epoch at which the message was inserted
60:57     epoch         Epoch at completion
61        plane         Plane of the completing segment
63:62     reserved      Zero
========= ============= ======================================================

3.6 Retransmit record
---------------------

A retransmit record ``sch_rtx_data`` leaves once for each message that timed
out. The message is dropped from the tracker, so every later header for it
is unmatched.

The record is offered on ``sch_rtx`` only after every placement descriptor
queued up to the eviction, including one queued in the cycle of the
eviction, has been transferred on ``dma_plc``. An eviction waits until no
header of the message is in the response pipeline, and the headers issued
after it are unmatched. Every descriptor of the message with a reason other
than 5 has therefore been transferred before ``sch_rtx_valid`` rises with its
record. While ``dma_plc_ready`` is low, the record waits inside the tracker
and the records behind it wait too. ``dma_plc_ready`` never depends on
``sch_rtx`` (Integration Notes, section 3.1), so the wait ends with the DMA
engine's own back-pressure and cannot deadlock.

========= ============= ======================================================
Bits      Field         Meaning
========= ============= ======================================================
10:0      dest          Message destination
30:11     msg_id        Message ID
42:31     buf_handle    Message buffer handle
49:43     window_base   Window base in 8-segment steps: every segment below
                        8 x window_base has been placed
59:50     seg_count_m1  Message length
63:60     epoch         Epoch at eviction
========= ============= ======================================================

4. Operation
============

4.1 Reads
---------

A descriptor accepted on ``sch_rd`` takes the next message ID and the spray
state from the context of its destination. Every context holds a 20-bit next
message ID and a 19-bit spray state, both zero after a core reset. For a
descriptor to destination ``d``:

* ``msg_id`` is the context's next message ID, and the next message ID
  becomes ``msg_id + 1`` modulo 2^20;
* the spray state becomes ``(spray + SPRAY_STRIDE)`` modulo 2^19, and the
  request header carries bits 18:12 of the new value;
* the message is entered in the tracker with window base 0, an empty window
  and the current epoch as its stamp;
* its request header is offered on ``sch_req`` no earlier than the cycle in
  which the message can be matched, so a response to it is never unmatched.

Descriptors to one destination take consecutive message IDs in acceptance
order, including descriptors accepted back to back.

The tracker holds 1,024 messages in four hash ways of 256 slots, and 18 more
in an overflow stash (``STASH_DEPTH`` = 18). Each key has one candidate slot
in each way, at the index given in section 4.3. An insert searches the
four candidate slots starting at a start way, takes the first free one, and
otherwise takes the lowest free stash entry. The start way is 0 after a core
reset and advances by one, modulo 4, after every insert. A message stays in
its slot or stash entry until it completes or is evicted.

Accepted descriptors wait in a two-entry input buffer, and
``sch_rd_ready`` is high whenever that buffer has room. A descriptor is held
only in the cases below:

* the four candidate slots of its key and every stash entry are full;
* the request FIFO lacks room for every descriptor in flight;
* a seed apply is draining the pipelines (section 5.3).

A descriptor held for the first reason has left the input buffer, so up to
two more are accepted behind it. The other two hold the head descriptor in
the input buffer, so one more is accepted behind it.

The TABLE_FULL_CYCLES counter (section 5.1) counts the ``core_clk``
cycles in which a descriptor is held for the first of these reasons. Such a
descriptor tries for a slot in the phase A cycle of every two-cycle frame. After a core reset, the cycle that ends at
edge R3 is a phase A cycle, and so is every second cycle after it. A
descriptor first tries in the second phase A cycle after the edge that
accepted it, or in the first phase A cycle after its predecessor's
successful try, whichever is later, unless the request FIFO or a seed apply
holds it at that time. A cycle counts from the first try that
finds the four candidate slots of its key and every stash entry full, up to
the cycle before the try that finds a free one, so each frame in which it
waits adds 2. The cycle of a successful try does not count. The cycles of a
seed apply in which the descriptor still waits for a slot do count, and
cycles in which descriptors wait only for the other two reasons do not.
When the request FIFO is empty, ``sch_req_valid`` rises in the second cycle
after the successful try.

``sch_rd_ready`` is low while the core domain is in reset, while it clears
its memories after a reset, and through its quiet period (section 4.6). A
full retransmit FIFO never holds intake (section 4.5). A held descriptor
blocks the ones behind it. The sustained rate is one descriptor every two
cycles.

4.2 Responses
-------------

Each plane has its own two-entry input buffer, and ``plnN_hdr_ready`` is
high whenever that buffer has room. The tracker issues one header every two
cycles into its response pipeline. When both planes hold a header, the
plane that did not issue last goes next, and after a core reset plane 0 goes
first. Headers of one plane are processed in their arrival order.

Each issued header is matched by its key against every live message, then
judged against that message's length and delivery window by the rules of
section 3.4, and leaves as one placement descriptor. Descriptors leave in
issue order, so the ``plane`` field shows the order in which the two planes
were served. The window of a message covers the 128 segments from 8 x base.
After each placed segment, the window slides by whole 8-segment steps over
the received prefix: the base grows by the number of complete leading groups
of 8 set bits. When every segment from 0 to ``seg_count_m1`` is placed, the
placement descriptor carries ``done`` = 1, a completion record is queued and
the message is dropped.

Response issue may also wait while descriptors are being inserted. An
insert takes its way in every phase B, and a window-base write to that way
waits for a phase B in which the way is free, so headers wait while the
writes ahead of them cannot land. Intake is never held for this.

An issued header sees the result of every header issued before it. The
latency, from the edge that accepts a header to the edge that transfers its
placement descriptor, is at most 8 cycles while ``dma_plc_ready`` is high, no
completion record waits at ``sch_cpl``, no insert, eviction or seed apply
holds response issue, and the header waits behind no other header. The sustained rate is one header every two cycles, shared by both
planes.

A full completion path also stops response issue, and the plane inputs with
it. While ``sch_cpl_ready`` is low, completion records fill the completion
FIFO and then the four-entry completion queue ahead of it. Once these lack
room for the headers in flight, no header issues, both plane buffers fill,
and ``pln0_hdr_ready`` and ``pln1_hdr_ready`` fall.

4.3 Hash
--------

The index of a key in way ``w`` (0 to 3) uses the 31-bit seed register
``HASH_SEEDw``:

* ``x = key XOR HASH_SEEDw``;
* ``y = x`` rotated left by ``7 x w`` bits within 31 bits;
* ``index = y[7:0] XOR y[15:8] XOR y[23:16] XOR {0, y[30:24]}``.

4.4 Epochs
----------

The epoch is a 4-bit count that is 0 after a core reset. It advances by one
when ``EPOCH_LENGTH + 1`` cycles have passed since the last advance, or
since the reset, and the aging scan has visited every slot and stash entry
since then. A message's age is ``(epoch - stamp)`` modulo 16.

4.5 Aging and retransmission
----------------------------

The aging scan visits each way's slots in index order, and the stash entries
alongside at the same pace. A pace tick comes every ``SCAN_INTERVAL`` frames
of two cycles. Each tick starts the next visit of every way, and of the
stash, whose previous visit has ended, and a visit takes at least three
frames. The pace without waits is given in the table below.

============== =============== ==============================
SCAN_INTERVAL  Frames per slot Cycles per pass of 256 slots
============== =============== ==============================
1              3               1,536
2              4               2,048
3 to 127       SCAN_INTERVAL   512 x SCAN_INTERVAL
============== =============== ==============================

The visit of a slot takes longer while inserts and base writes leave its way
no free phase B, for at most 64 frames, and while an expired message waits
for its eviction. The next visit then starts at the first tick after it ends.

A visited message whose age is ``TIMEOUT`` or more is evicted. It is dropped
and a retransmit record is queued. An eviction waits while a header in the
response pipeline holds the message, so a header issued before the eviction
sees the message live, and one issued after sees it unmatched. While the
retransmit FIFO is full, the scan stops on the expired message, and intake
stays open. The FIFO holds four records, and it can be full while
``sch_rtx_ready`` is high, because each record also waits for the placement
descriptors ahead of it (section 3.6).

A message inserted at stamp ``s`` is therefore evicted after the epoch has
reached ``s + TIMEOUT`` and before it passes ``s + TIMEOUT + 1``. With the
register limits of section 5, a message lives at most 2.46 ms, plus the time
that the scan stops on a full retransmit FIFO. One destination at the full
rate can reuse a message ID after 2,097,152 cycles (2.62 ms), so the
scheduler must take retransmit records as follows:

* it takes ``sch_rtx`` independently of ``sch_rd_ready``, for example by
  keeping a retry place for every open read;
* in any 2,097,152 cycles, the waiting cycles below total less than 131,072
  (163.8 us).

The waiting cycles are counted as given in the table below. The DMA engine's
back-pressure counts against the same bound, so the scheduler and the DMA
engine share it.

======== ================================================= =============
Port     Cycles counted                                    Added per run
======== ================================================= =============
sch_rtx  ``sch_rtx_valid`` high and ``sch_rtx_ready`` low  3
dma_plc  ``dma_plc_valid`` high and ``dma_plc_ready`` low  12
         while a retransmit record waits for the
         descriptors ahead of it
======== ================================================= =============

A run is a sequence of consecutive cycles of one kind. A scheduler that
waits for ``sch_rd_ready`` before it takes ``sch_rtx`` can deadlock with the
tracker. The bound is derived in the specification, section 6.3.

The scheduler must also take ``sch_cpl`` independently of ``sch_rd_ready``.
A full completion path stops every response (section 4.2), so a scheduler
that takes completions only while ``sch_rd_ready`` is high stops every
response whenever the table is full, until an eviction frees a slot, which can take a
whole message lifetime.

4.6 Resets
----------

The two resets are independent. Each reset port is sampled by its own clock,
which must run while the reset is low. A reset must stay low for at least
three cycles of its clock, which is 3.75 ns for ``core_rst_n`` and 30 ns for
``cfg_rst_n``. Assertion and release each act two edges after they are
sampled, as in the table below. Edge 1 is the first rising edge of the clock
that samples the port low, and edge R1 the first that samples it high again.

========= ==============================================================
Edge      Ports of the domain
========= ==============================================================
1 and 2   Transfers take place normally.
After 2   Every ready and valid is low. The domain is in reset from
          edge 3, and no transfer takes place.
R1 and R2 Every ready and valid is still low.
After R2  The domain leaves reset, and its ports may offer and accept
          transfers from edge R3.
========= ==============================================================

What a transfer at edge 1 or 2 carried into the block is lost with the
reset, like all other work in flight.

A core reset, alone or with the register reset:

* drops every open message without records and clears every output FIFO;
* lowers every valid and ready of the core ports as in the table above,
  and keeps them low while it lasts;
* zeroes the counters, the epoch, the start way and the ``seq`` counts;
* clears the context table and windows, which takes 2,048 cycles after the
  reset ends; plane headers are accepted from edge R3 and leave as
  unmatched;
* asks the register file for the configuration again, and keeps intake
  closed for a quiet period, during which plane headers are still accepted
  and leave as unmatched.

The quiet period ends at the first epoch advance, counted from the arrival
of the configuration, that brings the number of advances to at least the
TIMEOUT in force plus one. An apply during the quiet period therefore
changes its length. An epoch advance needs a full scan pass as well as
``EPOCH_LENGTH + 1`` cycles (section 4.4). The quiet period covers the
longest life of a message from before the reset only when TIMEOUT,
EPOCH_LENGTH and SCAN_INTERVAL are not lowered across the reset or during
the quiet period, and no stand on a full retransmit FIFO lengthened that
life (section 4.5). A late response from before the reset then does not
match a reused message ID while the response lifetime stays below the quiet
period (Integration Notes, section 1.2). The DMA engine's payload queues and
the receive pipeline must be reset with ``core_rst_n`` (see the integration
notes).

A register reset alone:

* lowers ``reg_ack`` and ignores ``reg_req`` as in the table above;
* leaves the core running with its configuration and counters;
* reloads the configuration registers from the core's live values before it
  acknowledges the first access after the reset; if the core is itself in
  reset, the register defaults stand and the core receives them when it asks.

5. Registers
============

5.1 Map
-------

Addresses are word addresses on ``reg_addr``. Configuration registers are
held in the register file and take effect in the core only by an apply
(section 5.3). Counters are read from the core.

======= ================= ====== ============ ===================================
Address Name              Access Reset        Fields
======= ================= ====== ============ ===================================
0x00    ID                RO     0x52445402   Block identifier and version
0x01    CONTROL           RW     0x00000000   [0] APPLY
0x02    STATUS            RO/W1C 0x00000000   [0] CORE_RESET, [1] APPLY_BUSY,
                                              [2] APPLY_REFUSED, [3] QUIET,
                                              [4] ZERO_READ
0x04    HASH_SEED0        RW     0x2545F491   [30:0] seed of way 0
0x05    HASH_SEED1        RW     0x1B873593   [30:0] seed of way 1
0x06    HASH_SEED2        RW     0x4CF5AD43   [30:0] seed of way 2
0x07    HASH_SEED3        RW     0x68E31DA4   [30:0] seed of way 3
0x08    EPOCH_LENGTH      RW     0x00013880   [16:0] cycles of core_clk
0x09    TIMEOUT           RW     0x00000008   [3:0] epochs
0x0A    SCAN_INTERVAL     RW     0x00000040   [6:0] frames
0x0B    SPRAY_STRIDE      RW     0x0004F1BB   [18:0] spray state increment
0x10    READS             RO     0            Descriptors accepted
0x11    RESPONSES         RO     0            Headers accepted, both planes
0x12    PLACED            RO     0            Descriptors with reason 0
0x13    DUPLICATES        RO     0            Reason 1
0x14    OLD_DUPLICATES    RO     0            Reason 2
0x15    OUT_OF_WINDOW     RO     0            Reason 3
0x16    BEYOND_LENGTH     RO     0            Reason 4
0x17    UNMATCHED         RO     0            Reason 5
0x18    COMPLETIONS       RO     0            Completion records queued
0x19    RETRANSMITS       RO     0            Retransmit records queued
0x1A    STASH_INSERTS     RO     0            Messages inserted into the stash
0x1B    RESERVED_BITS     RO     0            Descriptors with reserved bits set
0x1C    OPEN_MESSAGES     RO     0            Messages now open
0x1D    EPOCH             RO     0            [3:0] current epoch
0x1E    TABLE_FULL_CYCLES RO     0            Cycles with intake held by a full
                                              table (section 4.1)
======= ================= ====== ============ ===================================

Release 1.0 of the block reads 0x52445401 from ID and has no register at
0x1E. Release 1.1 adds TABLE_FULL_CYCLES and reads 0x52445402 from ID.
TABLE_FULL_CYCLES can advance in every cycle and so wraps after 5.37 s at
the least, so software that takes differences must read it more often.

Bits not listed read as zero and ignore writes. Counters are 32 bits, wrap
at 2^32, are zeroed by a core reset and are not writable. A write to a
counter or to ID is acknowledged and has no effect.

The effective values in the core are limited as below, so that the lifetime
bound of section 4.5 holds. The register reads back what was written.

============== ===================== ========================================
Register       Effective range       Out-of-range value acts as
============== ===================== ========================================
TIMEOUT        1 to 14               0 acts as 1, 15 acts as 14
SCAN_INTERVAL  1 to 127              0 acts as 1
EPOCH_LENGTH   1 to 131,071          0 acts as 1
============== ===================== ========================================

5.2 Status
----------

The status bits are given in the table below.

============== ======= =====================================================
Bit            Access  Meaning
============== ======= =====================================================
CORE_RESET     RO      The core domain is in reset or clearing its memories
APPLY_BUSY     RO      An apply is in progress; equal to CONTROL.APPLY
APPLY_REFUSED  W1C     An apply was refused since the bit was last cleared
QUIET          RO      Set from the end of a core reset, through the clear
                       and the quiet period, until intake opens, and clear
                       while the core is in reset
ZERO_READ      W1C     A counter read completed with zero because the core
                       domain was in reset or had just left it (section 5.4)
============== ======= =====================================================

Status bits are seen through synchronizers, so they lag the core by a few
``cfg_clk`` cycles.

5.3 Apply
---------

Writing CONTROL with bit 0 set starts an apply, unless one is already in
progress. Writing it with bit 0 clear has no effect, so an apply cannot be
withdrawn. CONTROL.APPLY reads 1 until the core has answered. The apply sends
every configuration register to the core in one transfer.

* If every seed equals the core's live seed, the new values take effect at
  once and the apply is accepted.
* If any seed differs, the core holds the head descriptor in intake
  (``sch_rd_ready`` still follows the input buffer), waits until both
  pipelines have drained, and then takes the new values only if no message
  is open. Otherwise it refuses the whole apply and sets APPLY_REFUSED, and
  the live configuration is unchanged. In either case it then releases the
  head descriptor.

While an apply is in progress, a write to a configuration register waits
until the apply is answered, which takes at most a few hundred core cycles
once the core is out of reset, unless a descriptor waits in intake for a
slot. An apply that changes a seed then waits until an eviction frees one.
Such a write also waits while the transfer after a core reset is in flight.
Reads, and writes to CONTROL and STATUS, never wait. While the core domain is in reset, no apply is answered. Writes
are then not held, and a pending apply is answered once the core has left
reset and taken the configuration.

After each core reset the core asks for the configuration by itself
(section 4.6). That transfer carries the register values at its start,
whether they were applied or not, and it is always accepted, with new seeds
as well. Values written while the core is in reset therefore take effect
when it leaves reset. The transfer starts within twelve ``cfg_clk`` cycles
after edge R3. A configuration write that completes before the reset ends is
carried by it. One that completes after the reset ends may or may not be, and
one that completes more than twelve ``cfg_clk`` cycles after edge R3 is not,
so its value takes effect by an apply. The register reads back the written
value in every case.

5.4 Counter reads
-----------------

A read of a counter or of EPOCH samples the value in the core and returns it.
The value is the counter's value at some cycle between the start and the end
of the access. A read that finds the core domain in reset completes with
zero and sets ZERO_READ. A counter read that starts before a core reset
ends, or within four ``cfg_clk`` cycles after edge R3 (section 4.6), may
still complete with zero and set ZERO_READ. A read that starts later is
answered normally, also while the core clears its memories with CORE_RESET
still set.

6. Where requests meet
======================

The outcome of every case in which two requests can meet on one message,
slot, way or register is given in the table below.

====================================== ==================================================
Case                                   Outcome
====================================== ==================================================
Both planes on one message             Served in issue order, and each header sees all
                                       earlier ones. The first header for a segment is
                                       placed and a later one is a duplicate. The order
                                       of the placement descriptors shows which plane
                                       went first.
Both planes hold headers               The planes issue in turn, starting with the plane
                                       that did not issue last (section 4.2).
Duplicate of a placed segment          Duplicate (1), or old duplicate (2) once the
                                       window has slid past it.
Completion against a late response     A header issued after the completing header is
                                       unmatched, even if the slot has been filled again
                                       by another message.
Completion against its last placement  The completion record is offered on ``sch_cpl``
                                       only after the placement descriptor with ``done``
                                       = 1 of the same message, and with it every
                                       earlier descriptor, has been transferred on
                                       ``dma_plc``. While ``dma_plc_ready`` is low the
                                       record waits inside the tracker, and response
                                       issue may stop. A full completion path also
                                       stops response issue (section 4.2).
Eviction against an in-flight header   A header issued before the eviction sees the
                                       message, and one issued after is unmatched. The
                                       retransmit record's window base counts every
                                       segment placed before the eviction.
Eviction against a completion          A message that completes while its eviction
                                       waits gets its completion record and no
                                       retransmit record. A message inserted into the
                                       freed slot is not evicted in its place.
Eviction against its own placement     The retransmit record is offered on ``sch_rtx``
                                       only after every earlier placement descriptor
                                       has been transferred on ``dma_plc``. While
                                       ``dma_plc_ready`` is low the record waits inside
                                       the tracker, and the aging scan may stand on a
                                       full retransmit FIFO. Response issue and intake
                                       do not wait for it.
Full retransmit FIFO against reads     Intake stays open. The expired message waits
                                       and is evicted once the FIFO has room.
Insert against lookup                  A header is never unmatched for a message whose
                                       request header has left. A header issued before
                                       its key was inserted is unmatched.
Two descriptors to one destination     Consecutive message IDs in acceptance order.
Seed apply during traffic              The head descriptor is held in intake
                                       (``sch_rd_ready`` still follows the input buffer)
                                       and both pipelines drain. The apply takes effect
                                       only with no message open, and is otherwise
                                       refused with no change. The head descriptor is then
                                       released.
Apply with unchanged seeds             Takes effect at once while traffic continues.
Register write during an apply         Waits for the apply's answer, then completes.
CONTROL write during an apply          No effect. Bit 0 clear does not withdraw the
                                       apply, and bit 0 set starts no second one.
Refusal against a clearing write       A refusal that arrives in the cycle of a write of
                                       STATUS with bit 2 set leaves APPLY_REFUSED set.
Configuration write in a core reset    Completes at once, also with an apply pending. The
                                       core takes the value with the transfer after the
                                       reset (section 5.3).
Apply against a core reset             An apply that the core has not answered when its
                                       reset takes hold is answered by the transfer after
                                       the reset, and is accepted.
Apply against a register reset         The order is free. The apply has either taken
                                       effect in the core or been dropped, and the
                                       reloaded registers show which.
Access against a register reset        An access not acknowledged by edge 2 of the reset
                                       is dropped. If reg_req is still high when the
                                       reset ends, the access is taken again once the
                                       reload has finished.
Counter read against a core reset      A read that meets the start of the reset returns
                                       either the value at some cycle between the start
                                       of the access and edge 2, or zero with ZERO_READ
                                       set. A read that starts after the reset ends
                                       returns zero with ZERO_READ set only within the
                                       window of section 5.4, and otherwise the value
                                       after the reset, also during the clear.
Core reset alone                       As section 4.6. The register side is unaffected,
                                       and a counter read during the reset returns zero
                                       with ZERO_READ set.
Register reset alone                   As section 4.6. Traffic and counters continue.
====================================== ==================================================

7. Timing at the ports
======================

Every input is captured in a register before any logic other than an input
buffer select, and every output leaves a register through the reset gate.
The port budgets are given in the table below. Each counts from the mean
clock arrival over the registers of its clock, taken at the clock pin of the
register nearest that mean.

=================================== =========== ===============================
Ports                               Clock       Outside delay, input and output
=================================== =========== ===============================
``pln0_*, pln1_*``                  core_clk    500 ps
``dma_*``                           core_clk    560 ps
``sch_*``                           core_clk    690 ps
``reg_*``                           cfg_clk     4 ns
``scan_in[7]``, ``scan_out[7]``     cfg_clk     3 ns
other ``scan_*``, ``test_mode``     core_clk    375 ps (30% of the period)
every port, shift mode              both        3 ns (30% of the 10 ns period)
=================================== =========== ===============================
