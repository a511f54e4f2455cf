.. ===========================================================================
.. spec.rst : design, pipelines, floorplan, clocking and budgets
.. ===========================================================================

=========================================
Lungfish-RDT Read Tracker: Specification
=========================================

1. Design
=========

The read tracker ``rdt_tracker`` keeps the open reads of the NIC's
reliable-datagram transport. It takes read descriptors from the transmit
scheduler, gives each one a message ID from the context of its destination,
sends a request header and files the message in a hashed message table.
Responses arrive on two fabric planes in any order and are matched by
destination and message ID. Each response sets its bit in a 128-segment
delivery window and leaves as a placement descriptor for the DMA write
engine. Completions, and retransmit requests for messages that time out, go
back to the scheduler.

What is seen at the ports and registers is given in the Interface document.
This specification gives the implementation behind it.

The block is built flat, as one level, in ASAP7 with the restricted cell list
of section 9. It was estimated at about 50,000 placed instances and nine
SRAM macros; its planned size is the measured one of section 12, 52,334
placed logic instances. A flat run of this size is expected to reach GDS in under two hours
on eight cores, so a partition would add budgets and abstracts without
shortening the loop.

Each unit is one module in its own file. The modules are listed in the table
below.

================ ===========================================================
Module           Function
================ ===========================================================
rdt_tracker      Top level and reset gating of the port handshakes
rdt_rsp_match    Plane input buffers, round-robin issue, hashing, stash
                 search, tag compare and way merge
rdt_window       Window read, one-cycle update with forwarding, write-back,
                 base-write buffer, completion detect
rdt_stash        Stash entries with search, allocate, update and free
rdt_msg_table    Way wrappers, valid flip-flops, access frame, insert way
                 choice
rdt_intake       Descriptor intake, context read-modify-write, message ID,
                 request header
rdt_place        Placement, completion, request and retransmit FIFOs and
                 output registers
rdt_aging        Epoch counter, paced scan of each way, eviction,
                 retransmit records
rdt_regs         Register file, counters, configuration and counter
                 crossings
rdt_init         Clearing of the context table and windows after a core
                 reset
rdt_ram_ctx      Wrapper of the context SRAM
rdt_ram_way      Wrapper of one way SRAM
rdt_ram_win      Wrapper of one window SRAM
rdt_clock_gate   Wrapper of the integrated clock gate
rdt_reset_sync   Reset synchronizer
rdt_sync         Two-stage level synchronizer
================ ===========================================================

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The core clock ``core_clk`` (1.25 ns) runs the datapath, the memories and
aging. The register clock ``cfg_clk`` (10 ns) runs the register file and is
asynchronous to ``core_clk``. Signals pass between the two only through the
crossings of section 5.2.

2.2 Resets
----------

Each clock has its own reset port, which a reset synchronizer
(``rdt_reset_sync``) of two flip-flops samples on that clock. Assertion
passes both stages as well as release, so the synchronized reset changes only
at a clock edge, and the clock must run while the reset port is low. No
register has an asynchronous reset, because ASAP7 has no scan flip-flop with
one. Every register has a synchronous reset or none.

The synchronized reset forces every clock gate open, so that gated registers
see their reset. Each ready and valid output is the AND of its register and
the inverted synchronized reset. The second synchronizer stage drives both
the register resets and these gates, so the outputs fall on timed paths just
after the edge at which the synchronized reset rises, and the registers take
their reset at the next edge. No port can therefore offer or accept a
transfer at an edge at which the logic behind it is in reset, even when its
register sits behind a closed gate or holds a stalled transfer. The edges of
an assertion are given in the table below, counted from the first rising edge
of the clock that samples the reset port low.

===== ================================================================
Edge  Effect
===== ================================================================
1     First stage samples the port low. Transfers take place normally.
2     Second stage low and synchronized reset asserted. Transfers at
      this edge still take place. Every ready and valid of the domain
      is low after it.
3     Registers take their reset. No transfer takes place.
===== ================================================================

The release passes the same two stages, so the registers take their reset
for the last time at the second edge that samples the port high. A reset
pulse must last at least three cycles of its clock, two for the stages and
one in which the synchronized reset acts. That is 3.75 ns for
``core_rst_n`` and 30 ns for ``cfg_rst_n``. What a reset of one domain alone
does is given in section 5.3.

2.3 Modes
---------

Two modes are timed. The test inputs and clock periods of each are given in
the table below.

====== ======= ========= ========= =========
Mode   scan_en test_mode core_clk  cfg_clk
====== ======= ========= ========= =========
func   0       0         1.25 ns   10 ns
shift  1       1         10 ns     10 ns
====== ======= ========= ========= =========

``test_mode`` opens all clock gates through their test enable. It
also lets the reset ports drive the synchronized resets directly, past the
synchronizer stages, so that a tester controls all registers.

The stages of the reset synchronizers have no reset of their own and are
scan flip-flops like every other register. Scan insertion stitches each
first stage immediately ahead of its own second stage on the same chain, as
for the crossing synchronizers, so no chain ends on a first stage. The scan
chains are described in the Integration Notes, section 5.

3. Access Frame and Pipelines
=============================

3.1 Access frame
----------------

The core runs a two-cycle frame from a free-running phase bit. Phase A
carries the macro reads of the response and intake paths, and phase B carries
the writes. Each single-port macro thus gets two accesses per frame, which is
what one header and one read every two cycles need. The use of each macro is
given in the table below, with phase B in priority order.

======== ==================================== ===================================
Macros   Phase A                              Phase B, in priority order
======== ==================================== ===================================
Ways     Lookup read of all four ways. An     Insert write. Window-base writes,
         aging read that has waited 64        from S5 or from the base-write
         frames, in a held frame.             buffer, in ways the insert leaves
                                              free. Aging reads in the remaining
                                              ways.
Windows  Read of the hit way                  Write-back of the hit way. An
                                              eviction clear in another window.
                                              Initialization.
Context  Intake read. Initialization.         Intake write. Initialization.
======== ==================================== ===================================

An insert always gets its way. A window-base write from S5 that finds its way
taken, or finds an older write of that way waiting, waits in a four-entry
base-write buffer and is written in a later phase B where its way is free.
S3 reads the buffer as a forwarding source.

After a core reset ``rdt_init`` clears the context table in both phases, one
row per cycle, while intake is closed, and clears the window rows in phase B.
The time this takes is given in Interface, section 4.6.

3.2 Response pipeline
---------------------

One header issues every two cycles, in phase A. When both planes hold a
header, the plane that did not issue last goes next. The stages are given in
the table below.

===== ===== ===============================================================
Stage Phase Work
===== ===== ===============================================================
S0    A     Issue. Four hashes of the key with the way seeds (Interface,
            section 4.3), way addresses to the macros, candidate valid
            bits sampled, stash key search registered as one-hot.
S1    B     Way read data registered. Stash entry selected and registered.
S2    A     Four tag compares, each requiring its valid bit set both in S0
            and now. Merge with the stash hit. Read of the hit way's
            window.
S3    B     Window data registered. Forwarding matches computed and
            registered.
S4    A     Window update with range and length checks, bit set, duplicate
            check, filled prefix, slide by 8-segment steps and completion.
            Stash bitmap and base written for a stash hit.
S5    B     Window write-back, with zeros on completion. Window-base write
            on a slide. Valid clear on completion. Placement and completion
            records.
===== ===== ===============================================================

Only one phase B cycle lies between S0 and S2, and a free and a refill of a
slot take two. A slot that is freed and filled again around a header's read
is therefore seen free in S0 or in S2, and never matches that header.

The window read in S2 is stale only by the header two cycles ahead, whose
write-back comes one cycle later. The window base, read with the entry in S0,
is stale by the last two updates and by the base-write buffer. S3 compares
the hit with all of these and registers the matches. S4 takes the base from
the newest match and the bitmap from the last update where it matches. A hit
on an entry that an earlier update completed or evicted is treated as
unmatched.

S4 judges each segment by the rules and reason codes of Interface,
section 3.4, and each reason has its counter.

Response issue holds in the cases below:

* the placement FIFO or the completion queue lacks room for all headers in
  flight;
* the base-write buffer has fewer free entries than the headers in S2 and S4
  plus one, so that every base write finds an entry;
* for one frame, when an aging read has waited 64 frames (section 4);
* while an eviction has waited more than four frames (section 4);
* while a seed apply waits for the pipelines to drain (section 5.1).

S5 loads the placement output register directly when the placement FIFO is
empty. Latency is counted from the edge that accepts a header into its plane
buffer to the edge that transfers its descriptor. The edges are counted in the
table below for a header that waits behind no other, with ``dma_plc_ready``
high, no completion record waiting at ``sch_cpl`` and no hold of the list
above.

=========================== ================= =================
Event                       Accepting edge    Accepting edge
                            ends phase B      ends phase A
=========================== ================= =================
End of S0                   1                 2
End of S5, output loaded    6                 7
Descriptor transferred      7                 8
=========================== ================= =================

The latency is 7 or 8 cycles, within the limit of Interface, section 4.2. A
placement FIFO without the direct load would add one cycle and exceed it.

3.3 Intake pipeline
-------------------

One descriptor issues every two cycles, in phase A. The stages are given in
the table below.

===== ===== ===============================================================
Stage Phase Work
===== ===== ===============================================================
I0    A     Context read address of the head of the input buffer to the
            macro, in every open phase A.
I1    B     Context read data registered. The head leaves the input
            buffer if the lookup stage is empty.
I2    A     Message ID and spray state taken from the read data, or from
            the context write register when the previous descriptor had
            the same destination, and advanced. Four hashes of the new
            key. Candidate valid bits and free stash entries sampled. Way
            chosen from the rotating start way. Context write register
            loaded.
I3    B     Context write. Way or stash write, valid bit set. Start way
            advanced. Request header enqueued.
===== ===== ===============================================================

The write of one descriptor's context lands one cycle after the next
descriptor's read, and the descriptor after that reads it from the macro. The
context write register thus covers the one update that a read can miss, and
descriptors to one destination accepted back to back get consecutive message
IDs.

The insert takes the first free candidate way, searching from the start way,
and otherwise the lowest free stash entry (Interface, section 4.1). The start
way rotates so that inserts do not always take the same way, which would
starve that way's aging scan of free phase B cycles. Intake waits only when
all four candidates and the stash are full. The request header is enqueued in
the cycle of the table or stash write, so no response can arrive before its
entry can be matched. Intake issue also holds while the request FIFO lacks
room for all descriptors in flight, and in the other cases of Interface,
section 4.1.

3.4 Decisions taken in the RTL
------------------------------

The RTL settles the points below, which the plan and the interface leave
open. Each is part of this specification.

The first table covers the response path and the base-write buffer.

==================== ==========================================================
Point                Decision
==================== ==========================================================
Buffer room          An insert always takes its way in phase B and never waits
                     for a base write. Response issue holds while the free
                     entries of the base-write buffer are fewer than the
                     headers in S2 and S4 plus one, the rule of the placement
                     FIFO, so every base write finds an entry and none is lost.
                     While inserts take a way in every frame, base writes to
                     that way wait, and response issue can stop until a phase B
                     leaves the way free. Review finding DR-21 records the
                     change from the plan.
Buffer entries       The buffer has four entries, at most one per slot. A newer
                     base write to a buffered slot replaces the row of its
                     entry. A base write goes straight to its way only when the
                     insert leaves the way free and no entry of that way is
                     buffered, so an older row never reaches a slot after a
                     newer one. Each phase B writes the oldest entry whose way
                     the insert leaves free. A completed slot's entry is
                     dropped at once, and an evicted slot's one frame later,
                     before the slot can be filled again.
Forwarding           The newest base and bitmap are chosen in S3. Priority is
                     the last update, then the one before, then the buffer as
                     sampled in S1, then the macro read.
S2 valid recheck     A way hit needs the slot valid in S0 and not freed during
                     S1. A stash hit rereads the stash valid bit.
Round robin          Plane 0 goes first after a core reset.
Issue hold           Response issue also holds during a seed apply, so the
                     drain always ends.
Completion release   A completion record waits in a four-entry queue in the
                     window unit until its placement descriptor with done set
                     has left on ``dma_plc``. Descriptors leave in order, so
                     every descriptor pushed before the record has left too.
                     The record then enters the completion FIFO, and
                     ``sch_cpl_valid`` still leaves a flip-flop. Issue holds
                     while the queue lacks room for every header in flight,
                     as for the placement FIFO.
Retransmit release   A retransmit record enters the retransmit FIFO at its
                     eviction with the count of placement descriptors ahead of
                     it, which is the placement FIFO occupancy including a
                     descriptor pushed in the same cycle. Every ``dma_plc``
                     transfer, registered one cycle later, lowers each count
                     above zero. The record moves to the port register as
                     before, but ``sch_rtx_valid`` comes from a flip-flop of
                     its own that rises only when the count of that record
                     reaches zero, in the second cycle after the last
                     transfer. The counts take no place of their own, so the
                     aging scan reads the free count of a plain four-entry
                     FIFO and stands while it is zero. Review finding DR-30
                     records the change.
==================== ==========================================================

The second table covers intake, aging, initialization and clocking.

==================== ==========================================================
Point                Decision
==================== ==========================================================
Intake holds         A seed apply holds only the head descriptor. A full
                     retransmit FIFO holds neither the head nor
                     ``sch_rd_ready``, although the aging scan waits on it.
Intake rate          Intake sustains one read every two cycles whenever the
                     head descriptor has a free candidate slot or stash entry,
                     also with the stash full. The next head is read in every
                     phase A and leaves the input buffer at the end of phase B
                     if the lookup stage is empty by then. When the descriptor
                     in the lookup stage finds its candidates and the stash
                     full, the head stays in the buffer and is read again in
                     the next frame.
Stamp                The stamp is the epoch in intake stage I2.
Counters             READS, RESERVED_BITS and RESPONSES count one cycle after
                     the transfer, COMPLETIONS at S5. OPEN_MESSAGES lags by one
                     cycle. TABLE_FULL_CYCLES counts one cycle after each
                     cycle in which the lookup stage holds its descriptor.
Initialization       The windows are cleared in any free cycle (256 cycles),
                     the context table in 2,048 cycles.
Scan pacing          A pace tick arms only idle scanners, so a slot takes at
                     least three frames (section 4). A way read refused in 64
                     phase B cycles in a row holds issue for the next frame,
                     and every waiting way reads in its phase A.
Eviction choice      The lowest expired scanner wins, ways before the stash.
                     It is chosen in phase A and registered.
Eviction blocking    A header in S1 blocks an eviction if its index in that way
                     matches, and a header in S2 to S5 if it holds the slot.
                     Only these and a busy window count toward the four-frame
                     limit.
Retransmit base      Taken from the base-write buffer, else from base writes
                     seen since the scan read, else from the read.
Stash eviction       Clears the valid bit only. An insert into the stash clears
                     that entry's bitmap.
Epoch length         An epoch lasts at least ``EPOCH_LENGTH + 1`` cycles.
Clock gates          Eight unit gates at the top of the tree. The register
                     file runs on the free clock because its synchronizers
                     must run. Macro enables are held off during reset.
==================== ==========================================================

The register file settles the points below.

================================== ============================================
Point                              Decision
================================== ============================================
Writes during a transfer           A write to a configuration register waits
                                   while any configuration transfer to a
                                   running core is in flight, including the
                                   automatic one after a core reset.
Apply during an automatic transfer An apply written while an automatic transfer
                                   is in flight is answered by that transfer,
                                   which carries the same values.
Apply during a core reset          Answered by the transfer that the core asks
                                   for after its reset. That transfer carries
                                   the register values at its start and is
                                   always accepted, because the first
                                   configuration after a core reset skips the
                                   seed check.
Reload                             If the core is in reset, or has not yet
                                   received a configuration, when the register
                                   side reloads, the defaults stand and are
                                   sent to the core. The reload returns the
                                   values as written.
APPLY_REFUSED                      Set by a refusal and held until written with
                                   1 or until a register reset. An accepted
                                   apply leaves it unchanged.
Cancel                             Writing CONTROL with bit 0 clear has no
                                   effect.
ZERO_READ                          A counter read completes with zero and sets
                                   ZERO_READ until the register side sees the
                                   core ready after a reset, which covers the
                                   reset and the first cycles after it.
                                   Interface, section 5.4, gives the window.
Access across a register reset     A request still high when a register reset
                                   ends is taken as a new access once the
                                   reload has finished.
Defaults                           Until the first configuration arrives after
                                   a core reset, the core acts on the register
                                   defaults.
Seed apply test                    Open messages are tested only after the
                                   pipelines have been drained for four
                                   consecutive cycles.
================================== ============================================

4. Aging
========

The epoch length, the timeout in epochs and the scan interval are registers
(``EPOCH_LENGTH``, ``TIMEOUT`` and ``SCAN_INTERVAL`` in Interface,
section 5.1). Each way has its own scanner with a scan pointer, and a fifth
scanner walks the stash. A pace tick comes in phase B once every
``SCAN_INTERVAL`` frames and arms each idle scanner. An armed way scanner
reads its slot in the next phase B where its way is free, registers the data
in the following phase A and visits the slot in the phase B after that. The
stash scanner reads in the phase B after the tick and visits in the next one.
A scanner is idle again only after its visit, so it is armed by the first
tick after the visit, and a slot takes at least three frames. The resulting
pace is given in Interface, section 4.5.

A scan read that has waited 64 frames for a free phase B holds response issue
for one frame and reads in that frame's phase A. Inserts are not held for it.

The epoch counter advances only when its timer has run out and all slots and
stash entries have been visited since the last advance. The 4-bit age stamp
therefore cannot wrap unseen. The scan is paced because a scan at the full
rate in idle would load about 330 flip-flops in each frame, which is about 14%
of full-load power before the clock trunk (section 8.3).

An expired entry is evicted in one phase B cycle. In that cycle its valid bit
and its window row are cleared, and a retransmit record is enqueued with the
window base as the restart point (Interface, section 3.6). The cycle must find
the entry's window free, no header in S1 to S5 holding the entry, and room in
the retransmit FIFO. If the first two have not come within four frames,
response issue holds until they do. While the retransmit FIFO is full, the
scan stops on the entry and intake stays open. Its records wait for
``sch_rtx_ready`` and for the placement descriptors ahead of them
(section 3.4), so the FIFO also fills while the DMA engine holds
``dma_plc_ready`` low. An expired stash entry is evicted in the same way,
with its bitmap cleared in its flip-flops.

Section 6.3 derives the longest lifetime of an entry from these rules.

5. Registers and Crossings
==========================

5.1 Register file and apply
---------------------------

The register file is in ``cfg_clk``. The map, the effective ranges of the
aging registers and the apply rules are given in Interface, section 5.
Configuration reaches the core only by an apply, which sends all
configuration registers in one transfer.

An apply that changes a hash seed holds the head descriptor in intake
(``sch_rd_ready`` still follows the input buffer) and waits for both
pipelines to drain, because a descriptor hashed with the old seeds and
inserted after the change could not be found. The new values then take
effect only if the table and stash are empty. Otherwise the apply is refused
and flagged. In either case the head descriptor is then released. An apply
that leaves the seeds unchanged takes effect at once.

5.2 Crossings
-------------

The signals that pass between the clocks use the schemes in the table below.

==================== ============ ===========================================
Signals              Direction    Scheme
==================== ============ ===========================================
Configuration        cfg to core  Four-phase level request and acknowledge.
                                  The data is a shadow copy held stable from
                                  the request to the acknowledge.
Counters and EPOCH   core to cfg  Request and acknowledge. The core loads a
                                  snapshot register and holds it until the
                                  acknowledge.
Live configuration   core to cfg  Request and acknowledge, after a
                                  configuration reset. The core holds its
                                  live values until the acknowledge.
Status bits          core to cfg  Two-stage level synchronizers. The core's
                                  request for the configuration after its
                                  reset travels the same way.
Resets               port to each Reset synchronizers (section 2.2)
==================== ============ ===========================================

Both sides of the configuration handshake reset to the idle level, so a reset
of either side cannot create a transfer. A register access always completes.
Around a core reset, a read of a core value can complete with zero and a
status flag (Interface, section 5.4).

5.3 Reset of one domain
-----------------------

A core reset alone drops all open messages without records, clears the
context table and windows through ``rdt_init``, and asks the register file for
the configuration again. Intake then stays closed for the quiet period of
Interface, section 4.6, while plane headers are accepted and leave as
unmatched. A late response from before the reset therefore cannot match a
reused message ID, as long as the response lifetime stays below the quiet
period (Integration Notes, section 1.2).
The DMA engine's payload queues and the receive pipeline must reset with
``core_rst_n`` (Integration Notes, section 1.2).

A configuration reset alone leaves the core running with its configuration.
The register file reloads the core's live values before it acknowledges an
access. What each reset shows at the ports is given in Interface,
section 4.6.

6. Memories
===========

6.1 Macros
----------

The nine macros are the platform's single-port SRAMs. Each has one address,
one read or write per cycle, and read data one cycle after the address. Setup
and hold are 50 ps in the macro's typical-only view, and all pins are on its
left edge, on M4. Each macro is instantiated only inside its wrapper, which
also holds the clock gate of its clock pin. The macros are given in the table
below.

================== ================= ============ ============= ==================
Instances          Macro             Wrapper      Size (um)     Content
================== ================= ============ ============= ==================
u_ctx              fakeram7_2048x39  rdt_ram_ctx  20.33 x 166.6 Destination
                                                                contexts
u_way0 to u_way3   fakeram_256x64    rdt_ram_way  16.72 x 42.0  Message entries,
                                                                one way each
u_win0 to u_win3   fakeram_256x128   rdt_ram_win  16.72 x 84.0  Received bitmaps
================== ================= ============ ============= ==================

6.2 Layouts
-----------

A message entry is 64 bits, laid out as in the table below. The key is bits
30:0, 31 bits, and each compare uses the whole key.

===== ============= =============================================
Bits  Field         Content
===== ============= =============================================
10:0  dest          Destination
30:11 msg_id        Message ID
42:31 buf_handle    Buffer handle
52:43 seg_count_m1  Length in 256-byte segments, minus one
59:53 window_base   Window base in 8-segment steps
63:60 stamp         Epoch at insert
===== ============= =============================================

Row *i* of ``u_winN`` holds the received bitmap of the entry at way *N*,
index *i*. Bit *j* stands for segment 8 x ``window_base`` + *j*. The row of a
free slot is all zero, because a completion writes zeros back, an eviction
clears its row and ``rdt_init`` clears all rows after a core reset.

A context row is 39 bits, laid out as in the table below.

===== ============= =============================================
Bits  Field         Content
===== ============= =============================================
19:0  next_msg_id   Message ID of the next read to the destination
38:20 spray         Path-spray state
===== ============= =============================================

The valid bits of the 1,024 table slots are flip-flops, and a free slot is
found without a macro read. Each stash entry holds the key and fields of a
message entry, a 128-bit bitmap and a valid bit, 193 flip-flops in all.

6.3 Message ID reuse and entry lifetime
---------------------------------------

One destination served at the full rate of one read every two cycles uses up
the 2^20 message IDs in 2^21 cycles, which is 2.62 ms at 1.25 ns. An entry
must leave the table within that time, so that no two live entries can share
a key. The bound is derived below from the register limits of Interface,
section 5.1.

An epoch lasts at least ``EPOCH_LENGTH + 1`` cycles (section 3.4), and longer
only when the scan pass has not ended by then. From the tick that arms it for
a slot to the tick that arms it for the next, a way scanner takes
N x ceil((3 + W + E) / N) frames (section 4). Here N is ``SCAN_INTERVAL``, W
is the number of frames the read waits for a free phase B (at most 64) and E
is the number of frames by which evictions delay the visit. With W = 64 and no
eviction, the slot time is largest at N = 66, where it is 132 frames.

Outside a stand on a full retransmit FIFO, which is treated below, an
eviction holds the scan for at most eight frames from its choice. Response
issue holds after five blocked frames, and the last header issued before the
hold leaves S5 two frames later. An evicted slot is visited one frame after
its eviction. Each slot and stash entry is evicted at most once in an epoch,
because a message inserted during an epoch cannot expire before the next
advance, so an epoch holds at most 1,042 evictions. The slot time is below
3 + W + E + N frames, so a pass is shorter than 256 x 193 frames plus 8 frames
for each of the 1,042 evictions and one for each of the 256 visits after an
eviction, 58,000 frames in all. The lifetime is derived from these figures in
the table below.

============================================== ===========================
Quantity                                       Worst case (cycles)
============================================== ===========================
Epoch timer, largest ``EPOCH_LENGTH`` + 1      131,072
Scan pass, 256 x 132 frames, no eviction       67,584
Scan pass, 58,000 frames, with evictions       116,000
Epoch, the larger of timer and pass            131,072
Lifetime, ``TIMEOUT`` + 1 = 15 epochs          1,966,080 (2.46 ms)
Message ID reuse, 2^20 x 2 cycles              2,097,152 (2.62 ms)
Margin                                         131,072 (163.8 us, 6.25%)
============================================== ===========================

The extra epoch covers the stamp, which is taken at any point of an epoch.
The pass stays at least 15,072 cycles below the epoch timer, so the margin is
exactly one epoch at the longest setting.

While the retransmit FIFO is full, the scan stands on its expired entry and
intake stays open, so message IDs are still given out. Intake is not closed
for it, because a scheduler that waits for ``sch_rd_ready`` before it takes
``sch_rtx`` would then wait forever with free slots in the table (Design
Review, DR-28). A stand holds back the eviction and can hold back the epoch
advance by its own length, so every entry lives longer by the stands during
its life. The stands in any 2,097,152 cycles must therefore add up to less
than the margin of 131,072 cycles (163.8 us).

A stand lasts while the retransmit FIFO is full, and ends once its oldest
record has left. That record first waits for the placement descriptors ahead
of it (section 3.4). In each cycle of this wait a descriptor either waits at
the port, with ``dma_plc_valid`` high and ``dma_plc_ready`` low, or is
transferred, and at most eight are ahead because the placement FIFO holds
eight. After the last transfer, one cycle passes while the count steps to
zero, and the record is offered in the next. It then waits while
``sch_rtx_ready`` is low and leaves at the end of the first cycle with
``sch_rtx_ready`` high. The free count shows the room two cycles later, and
the eviction may wait one more cycle for phase B. A run of waiting cycles at
``sch_rtx`` therefore adds at most three cycles to a stand, and a run at
``dma_plc`` at most twelve, which are the eight transfers, the cycle of the
count and the three at the end. Without a waiting cycle at either port the
FIFO never fills, because the placement FIFO then holds at most one
descriptor and each record leaves within three cycles of its eviction. The
waiting cycles are counted this way in Interface, section 4.5, and the
scheduler and the DMA engine must keep them together within the bound in the
table below. The scheduler must also take ``sch_rtx`` independently of
``sch_rd_ready``, for example by keeping a retry place for every open read.

============================================== ===========================
Quantity                                       Bound (cycles)
============================================== ===========================
Window, the message ID reuse time              2,097,152 (2.62 ms)
Waiting cycles at ``sch_rtx`` and ``dma_plc``  below 131,072 (163.8 us)
============================================== ===========================

The wait for ``dma_plc`` cannot deadlock. The descriptors ahead of a record
are already in the placement FIFO and leave whenever ``dma_plc_ready`` is
high, which never depends on ``sch_rtx`` (Integration Notes, section 3.1).
Response issue and intake never wait for a held record, and the scan waits
only while the FIFO is full.

7. Floorplan
============

7.1 Outline
-----------

The outline is a portrait rectangle with width to height of 2:3. It is sized
from the first synthesis for a starting utilization of 53%, counting macros,
and is fixed at RTL freeze. The first estimate is about 155 x 232 um, which
divides as in the table below.

========================================== ==================
Item                                       Area (um2)
========================================== ==================
Outline, 155 x 232 um                      35,960
Context table                              3,387
Four ways                                  2,809
Four windows                               5,618
Macros in all                              11,814 (33%)
Standard cells at 53% utilization          about 7,250
========================================== ==================

About 11,000 flip-flops take about 4,000 um2 as ``SDFHx1`` scan flip-flops
(0.36 um2 each). That leaves about 3,250 um2, or about six placement sites
each, for the other 36,000 or so instances. Away from the macros the standard
cells then fill about 30% of the free area. The first synthesis replaces these
figures with counted areas.

7.1.1 Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is sized from the netlist of the frozen RTL (section 13.5) and
then fixed. Its standard cells, scan flip-flops included, take 7,187.4 um2
and its macros 11,813.9 um2. At 53% they need a core of 35,851.5 um2. The
core is rounded up to whole sites and rows, 2,850 sites across and 863 rows
high, and is inset by 2.16 um on every side of a 2:3 die. The fixed outline
is given in the table below.

====== ========== =========== =============== ==========
Item   Width (um) Height (um) Lower left (um) Area (um2)
====== ========== =========== =============== ==========
Die    158.220    237.330     (0, 0)          37,550.4
Core   153.900    233.010     (2.160, 2.160)  35,860.2
====== ========== =========== =============== ==========

The utilization at the floorplan is then 52.99%. A rebuild from the frozen
RTL must give exactly this outline.

7.2 Placement
-------------

The floorplan follows the data flow. Responses enter on the west, are matched
west of the middle, update their windows east of it and leave to the DMA
engine on the east. Descriptors come from the north, where the intake and the
context table sit. The macro placement is given in the table below.

================ =========== ================================ ==========================
Macros           Orientation Place                            Pins face
================ =========== ================================ ==========================
u_way0 to u_way3 MY          One column on the west edge,     East, the hash and compare
                             about 171 um tall                logic
u_win0, u_win1   MY          Pair on the south edge, east of  East, the update channel
                             the match region
u_win2, u_win3   R0          Pair on the south edge, about 40 West, the update channel
                             um east of the first pair
u_ctx            R0          East edge, flush with the north  West, a channel of at least
                             edge                             14 um and the north band
================ =========== ================================ ==========================

The way column is 170.9 um and each window pair 169.0 um tall with their
gaps, which leaves about 62 um for the north band of intake, request, completion and retransmit FIFOs. Across
the width, the three macro columns and the context table take 70.5 um, the
update channel about 40 um and the channel west of the context table at least
14 um. About 30 um then remain for the match region between the way column
and the first window pair.

The stash is split by function. Its keys and entry fields sit with the compare
logic in the match region. Its bitmaps and bases sit in the update channel
with the update logic and the shared write-data bus, so that the S4 loop stays
local. The placement output logic sits in the south-east corner under the
context table, where the DMA pins are. The register block sits at the south
end of the match region, near its pins.

Macros abut the core edge, and the macros of a column or pair stand 0.96 um
(20 M4 tracks) apart: abutted, the lowest read-data pin of the upper macro lay
on the lower one's M4 blockage, and detailed routing left an M4 spacing
marker at each of the five abutments (run r08). The gap lies inside both
keep-outs and holds no cells. Every channel beside a macro is at least 14 um
wide, so that each row in it gets taps.

7.3 Pins
--------

The pins of each edge are given in the table below.

====== ============================================= ===== =====
Edge   Ports                                         Pins  Layer
====== ============================================= ===== =====
West   ``pln1_hdr_*`` to the north, ``core_clk`` and 198   M6
       ``core_rst_n`` at the middle, ``pln0_hdr_*``
       to the south
East   ``dma_plc_*``, toward the south               98    M6
North  ``sch_rd_*``, ``sch_req_*``, ``sch_cpl_*``,   360   M5
       ``sch_rtx_*``
South  ``reg_*``, ``cfg_clk``, ``cfg_rst_n``,        95    M5
       ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
====== ============================================= ===== =====

Pins on M5 and M6 can pass over the macros, which block M1 to M4. The north
edge is the most crowded, with 360 pins on about 3,200 M5 tracks.

7.4 Power grid and IR drop
--------------------------

Signals route on M1 to M7. Power uses the M1 and M2 rails, M5 straps over the
macros to reach their M4 pins, and a mesh on M8 and M9. The mesh is fed at M9
points on an assumed bump pitch of 50 um for each rail.

The static drop must stay within 3% of the supply on each rail. The analysis
assumes the macro powers in the table below, and its drop figures are
therefore estimates.

================ ======= ============== ==========
Macro            Count   Each (mW)      Total (mW)
================ ======= ============== ==========
fakeram_256x64   4       1.5            6.0
fakeram_256x128  4       2.5            10.0
fakeram7_2048x39 1       3.0            3.0
================ ======= ============== ==========

8. Clock Tree and Power
=======================

8.1 Clock tree
--------------

The ``core_clk`` root is at the middle of the west edge. Every register and
macro clock pin passes exactly one clock gate. The RTL has one gate per unit
and a gate in each SRAM wrapper on the ungated clock, and synthesis infers a
gate for each group of registers that share an enable (at least 3 of them).
A group gate behind its unit's gate would put two gates, and the buffers of
two subtrees, on one clock path. The floorplan stage therefore merges each
such pair (125 of them). The lower gate takes the ungated clock, and its
enable becomes the AND of the unit's enable and its own. Every gate also
opens on ``test_mode``, so the merged gate opens when (E1 or T) and (E2 or
T), which is (E1 and E2) or T, exactly when the stacked pair did. An idle
unit still stops every one of its registers, but the tree up to the gates
keeps running, and the idle power of section 8.3 includes it (Design
Review, DR-31). A unit gate keeps the registers that have no enable of
their own.

A gate that drives more than 64 registers is cloned per placement cluster
on the global placement, before the scan chains are stitched, so that a
chain keeps the registers of one copy together. Its registers are halved
at the median of their longer span until each group holds at most 64, and
each copy stands at the middle of its group. One tree from the root then
reaches every gate, every ungated register and every SRAM gate, and each
gate drives a subtree of two or three levels. The 162 register gates
become 301 in this way (139 copies), and with the nine SRAM gates the tree
reaches 310 gates. At a limit of 32 registers, as in run r14, there were
521 gates, and the tree ahead of them took more idle power (section 8.3).

The tree builder balances the subtrees as wholes, so registers behind a
shallow subtree arrive early and those behind a long delay chain late. The
registers are then held between 35 ps below and 25 ps above their mean
arrival: a delay buffer ahead of registers that all arrive late is removed
when they stay inside that window without it, and a gate whose registers
all arrive early gets a buffer on its output, where the gate stops it at
idle. In a trial build this took the skew at the tree stage from 90.5 ps to
74.2 ps with 14 buffers.

The part of the tree ahead of the gates runs while the block is idle, so it
is built for power. Its buffers are ``BUFx6f`` of the SLVT flavour, where
the trees under the gates and the root buffers at the clock pins keep
``BUFx12f``. The tree builder takes the gates for macro sinks and clusters
them four to a buffer by default; here it clusters them eight to a buffer.
On r14's placement the larger clusters took the buffers ahead of the gates
from 264 to 169, and the two together cost 33 ps of insertion at the tree
stage (326.1 ps against 293.1 ps with ``BUFx12f`` in clusters of four).
Idle power came to 17.8% of full load, where the tree of ``6292646`` on
``BUFx12f`` had given 23.7% (section 8.3).

Insertion delay is capped at 350 ps and skew at 80 ps, both counted over all
register clock pins, macros included. The budget of the tree at the slow
corner is given in the table below. The delays are those of the SS Liberty
on the tree of the clock tree stage, with parasitics estimated from
placement (gates on SLVT); a stage of the trunk drives 10 to 25 fF and takes
about 30 ps on ``BUFx6f``.

================================= ========= =============================
Stage                             Budget    Measured at the tree stage
================================= ========= =============================
Port and root buffer at the pin   50 ps     46 ps
Trunk, four levels on BUFx6f      140 ps    125 to 132 ps (46 to 178 ps)
Balance and leaf to the gate      60 ps     46 to 77 ps (171 to 248 ps)
Clock gate                        25 ps     23 to 25 ps
Two levels under the gate         60 ps     43 to 52 ps
Total to the registers            335 ps    297 ps mean, 326 ps latest
Margin to the 350 ps cap          15 ps     24 ps
================================= ========= =============================

The measured column comes from run r14 at the clock tree stage
(``bbed9ca``, 32 registers a gate, no balancing); it is not a routed
figure. The tree of section 8.1 with 64 registers a gate and the balancing
measured 335.3 ps of insertion and 74.2 ps of skew at the same stage in a
trial build on r14's placement.

Skew counts the macro clocks, which lead the mean register arrival by
design (section 8.2), so the 80 ps divide as in the table below. The macro
lead window that the clock check accepts is 40 +/- 20 ps; a lead at the top
of that window leaves only 20 ps for the registers above the mean.

================================= ========= =============== ===============
Part of the skew                  Budget    Tree stage r13  Tree stage r14
================================= ========= =============== ===============
Earliest sink below the mean      45 ps     39.2 ps (macro) 45.4 ps (macro)
Latest register above the mean    30 ps     21.2 ps         28.9 ps
Routing and extraction            5 ps      none            none
Total                             80 ps     60.4 ps         74.2 ps
================================= ========= =============== ===============

Routing lowered r13's skew from 60.4 ps at the tree stage to 55.1 ps and
left r14's at 74.2 ps, with 303.0 ps of insertion. Its
earliest sink was a macro clock at the tree stage and a register once
routed, and routing shortened every macro lead, to 15.0 to 38.2 ps from
25.1 to 39.2 ps (section 8.2). The tree with 64 registers a gate and the
balancing went from 335.3 ps and 74.2 ps at the tree stage to 315.8 ps and
76.4 ps routed (run r15), with leads of 32.7 to 44.8 ps. Port registers
sit near their pins, and their clock arrives within 30 ps of the mean
register arrival.

8.2 Macro clocks and hold
-------------------------

Macro clock pins arrive about 40 ps before the mean register arrival. Since
skew counts the macros, the other registers must then arrive no more than
40 ps after the mean.

The leads are set at the tree stage. Each SRAM gate stands beside its
macro's clock pin and hangs on a tree buffer through a tap buffer of its
own, which stands at that tree buffer. The tap is first the latest tree
buffer within 60 um that arrives early enough by the gate's delay measured
at the nearest one. The wire from a farther tap adds to that delay, and in
r13 every lead fell short (25.1 to 39.2 ps). A macro whose lead then misses
40 ps by more than 5 ps tries the six nearest tree buffers whose arrival is
within 15 ps of the one that it needs, each measured in place, and keeps
the one that brings its lead nearest 40 ps. A lead still longer than 40 ps
by more than half a delay buffer (about 29 ps) gets a ``BUFx4`` delay
buffer at its gate's clock pin. In r14 this gave leads of 31.5 to 45.4 ps
at the tree stage and 26.9 to 45.6 ps on the routed database.

Hold at a macro input needs 63 ps at the fast corner, which is the 50 ps hold
of the typical-only view with a 10% derate, plus 8 ps of hold uncertainty.
This figure is an estimate. The clock lead covers part of it, but a lead set
at the slow corner shrinks at the fast one. The rest is budgeted as about two
``BUFx2`` per macro input, because the ``HB`` delay cells are off the cell
list (section 9).

8.3 Clock gating and idle power
-------------------------------

At least 90% of flip-flops must sit behind a clock gate. With both planes
quiet and only the paced aging scan running, standard-cell power must stay
within 15% of its value at full load. The idle run and the workload run of the
testbench give the activity for the two figures.

With one gate on each clock path, an idle unit stops its registers and the
trees under its gates, but the tree ahead of the gates runs on. On the tree
stage netlists measured so far (``make idle-power``, TT, parasitics
estimated from placement; run r14's record, section 5), nearly all idle
cell power is that tree: 2.35 of 3.07 mW with 521 gates on ``BUFx12f``,
23.7% of full load. Fewer gate copies lower it (20.3% at 310 gates, 16.8%
at 216) but raise insertion and skew (311.3 and 315.8 ps, 66.5 and 80.5
ps). The power-built tree ahead of the gates of section 8.1 gives 17.8% at
521 gates (326.0 ps, 74.2 ps, run r14) and 14.7% at 310 gates, where the
balancing of section 8.1 keeps skew at 74.2 ps with 335.3 ps of insertion.
That last tree is the only one that meets the 15% and the tree's limits at
the tree stage. Routed, in run r15b, it measured 14.64% (1.620 of 11.070
mW, with the SPEF) with 315.8 ps of insertion and 76.4 ps of skew (Design
Review, DR-31).

9. Cell List
============

``scripts/cell_list.tcl`` derives the dont-use list from the installed ASAP7
Liberty, and judges the cells found only in the LEF (taps, fillers, decaps) by
the same rules. It removes the cells below:

* fractional drives, which are any drive with a ``p`` in it, such as
  ``xp33``, ``xp5`` or ``x1p5``;
* the AOI, OAI, AO and OA 333, 332, 331 and 33 families;
* SLVT cells below x2 drive.

Nothing is added or recharacterized. ``FILLERxp5`` and the ``HB`` hold cells
are off the list as a result. The smallest filler left, ``FILLER``, is two
sites wide and the decap cells are an even number of sites. Detailed
placement must therefore leave no one-site gap. An odd gap wider than one
site can be closed only with a three-site cell, ``TAPCELL_WITH_FILLER``,
which the filler list needs as well.

SLVT may make up at most 32% of instances. The audit of the final routed
netlist, fill, taps and repair buffers included, must find no instance off
the list.

10. Timing Budget
=================

The slow corner is SS, 0.63 V, 100 C with 5% derates. The logic time left in
one ``core_clk`` cycle is derived in the table below, with the scan flip-flop
``SDFHx1`` read from the SS Liberty at a typical slew and load.

=========================================== ==========
Item                                        ps
=========================================== ==========
Period                                      1,250
Setup uncertainty                           -40
Flip-flop clock to output                   about -110
Flip-flop setup                             about -50
Left before derate                          about 1,050
Left after the 5% derate                    about 1,000
=========================================== ==========

A path into a macro input has the macro setup of 55 ps (50 ps with the 10%
derate) in place of the flip-flop setup, and loses the 40 ps clock lead, which
leaves about 950 ps. Between registers far apart, the 80 ps skew cap lowers
the 1,000 ps to about 920 ps.

The SRAM views are typical only, and their arcs take a 10% derate. Their
clock to output of 218 ps then becomes about 240 ps. Macro outputs are
registered before use. These SRAM figures are estimates.

The four critical paths are given in the table below, with their margin to the
1,000 ps. Their delays are estimates until placed timing of the first
netlist.

======================= ================================== ======== ========
Path                    Logic                              Estimate Margin
                                                           (ps)     (ps)
======================= ================================== ======== ========
Stash search (S0)       Key fanout, 31-bit compare,        500      500
                        one-hot register
Compare and merge (S2)  Four 31-bit compares, five-way     600      400
                        merge, window enable
Window update (S4)      Registered forwarding select,      750      250
                        range check, set, prefix, 128-bit
                        shift, local stash write
Insert choice (I2)      Hash, four valid reads, rotating   600      400
                        way choice
======================= ================================== ======== ========

The window update has the least margin. Its result must reach the stash
bitmaps, which is why they sit in the update channel (section 7.2). Spread
over the match region they would be up to 150 um away, and the path would
need about 935 ps.

11. Port Budgets
================

Inputs are captured in a register and outputs leave one. Each port budget of
Interface, section 7, therefore covers one wire and one register. The
budgets count from the mean clock arrival at the port registers, so the
insertion delay cancels. Inside the block, each path keeps the period less
the outside budget, the 40 ps setup uncertainty and the 30 ps arrival spread
of the port registers. The time left is given in the table below.

========================== ========= ===========================
Ports                      Period    Left inside the block (ps)
========================== ========= ===========================
``pln0_*``, ``pln1_*``     1.25 ns   680
``dma_*``                  1.25 ns   620
``sch_*``                  1.25 ns   490
``reg_*``                  10 ns     5,930
========================== ========= ===========================

The scheduler ports are the tightest. After a 5% allowance for derates they
keep about 430 ps for clock to output or setup, and wire. Counting the
insertion delay in as well would leave only 78 ps, which is the case that the
design review found not to be a fault (Design Review, DR-20). The driver and
load assumed at the ports are given in the Integration Notes, section 2.

12. Sizing
==========

``STASH_DEPTH`` is the sizing parameter. It is planned at 32, and any value
from 16 to 48 is accepted. It is set once, after the first synthesis, to the
value whose placed instance count comes nearest 50,000. The estimates at
depth 32 are given in the table below.

================================= ==========
Unit                              Cells
================================= ==========
rdt_rsp_match                     6,000
rdt_window                        5,500
rdt_stash                         16,000
rdt_msg_table                     5,000
rdt_intake                        2,500
rdt_place                         3,000
rdt_aging                         1,000
rdt_regs                          2,500
rdt_init                          300
Wrappers                          500
Clock tree, repair and hold       5,000
Total                             about 47,000
================================= ==========

``STASH_DEPTH`` was set to 18 at first synthesis, the value in range whose
size came nearest the estimate. The planned size is the measured one at that
depth: 52,334 logic instances in the routed database, without taps and fill
(run r11), and 57,618 with the taps at global route. It is 4.7% over the
estimate of 50,000 and is taken as the planned size; the design is neither
padded nor cut to meet the estimate.

A stash entry costs about 500 cells, and the accepted range spans about 39,000
to 55,000 instances. The hold buffers are about 1,800 of the 5,000, two for
each of the 900 macro inputs (74 per way, 138 per window and 52 on the context
table). About 11,000 flip-flops are expected.

13. Verification
================

13.1 Testbench
--------------

The self-checking top-level testbench is written from this specification and
the Interface document by someone other than the RTL's author. Its runs are
given in the table below.

=============== =============================================================
Run             Content
=============== =============================================================
workload        Sustained traffic on both planes and intake. Prints
                ``FIGURE rsp_cycles_per_header`` and
                ``FIGURE rd_cycles_per_read``, each over a sustained window,
                and gives the activity for power.
latency         Uncontended headers. Prints
                ``FIGURE placement_latency_cycles``, the largest latency
                seen. Then runs of headers offered on both planes in the
                same cycle, whose descriptors must alternate between the
                planes, starting with the plane that did not issue last.
reorder         Reordered segments, duplicates, old duplicates, segments out
                of window and beyond length. A refused header and an
                unmatched header on a live slot must leave the window base
                of the next header alone. In seven messages the last two
                missing segments are the window's first and a hole (window
                bit 99, bit 127 and others), and only the hole may complete
                the message.
collisions      Hash collisions into the stash, a full stash and intake
                back-pressure, including the case of a free candidate in the
                way that the header in S4 hit. A held descriptor keeps its
                own length while descriptors of other lengths wait behind
                it. Every stash entry holds a 129-segment message, so each
                bitmap bit is set and read from its register. The stash
                messages then expire together, and their retransmit records
                must leave at one fixed spacing.
aging           Timeouts and eviction races, evictions blocked by headers in
                flight, retransmit back-pressure across several epochs, a
                slow scheduler that takes records on 20% of cycles, and a
                low occupancy with inserts at the full rate. The fields of
                each retransmit record are checked. Three held-record trials
                follow (below).
slot_reuse      Completion or eviction, reinsertion into the same slot and a
                late duplicate in flight, including an eviction in a window
                kept busy by the other plane.
backpressure    Each output ready held low in turn, then every ready toggling
                at random while reads outpace their segments, so that
                messages expire with descriptors still waiting. A
                retransmit record is held across epochs with ``TIMEOUT``
                and ``SCAN_INTERVAL`` at 0, which act as 1.
core_reset      Core reset alone in mid-traffic, with output back-pressure,
                late responses after the reset, and an access in the first
                cycle after it. Even and odd numbers of applies before it.
                A READS read meets the fall of the reset at two offsets,
                counters are read during the clear, plane 0 must issue
                first after the reset, and values written during a reset,
                with an apply pending, must take effect after it.
register_reset  Configuration reset alone in mid-traffic, with an access in
                the first cycle after it. Even and odd numbers of applies
                before it, with read-back. An apply meets the reset 1, 4
                and 7 cycles before it, and the reloaded registers must
                agree with the request headers that follow.
register_map    The register map, counters and applies during traffic. A
                request held high after its acknowledge must start no
                second access, writes to counters and EPOCH must have no
                effect, and the order of evictions must show the seeds of
                an accepted apply in force.
idle            Both planes quiet, only the aging scan running. Gives the
                activity for idle power. Then, at ``SCAN_INTERVAL`` 8 and
                ``EPOCH_LENGTH`` 1, back-to-back EPOCH reads check that each
                epoch advance follows exactly one scan pass of 4,096 cycles,
                and again at ``SCAN_INTERVAL`` 2 and 1 and at both values 0,
                which act as 1.
review_cases    The cases of the second design review (DR-24 to DR-29).
                Completions are held behind a long hold of
                ``dma_plc_ready`` and behind short holds placed around the
                descriptor with ``done`` set. A base write drains between
                the S0 and S3 of a later header of its message, with the
                competing insert swept over 60 offsets. Sliding headers fill
                the base-write buffer while twelve inserts take one way, and
                a buffered slot completes and is filled again at once. A
                waiting descriptor keeps its message ID, and late duplicates
                meet a refilled slot. The retransmit FIFO is held full while
                reads are accepted within 8 cycles and answered, and the
                waiting messages complete and their slots are filled again.
                Core resets fall at five offsets within the cycle, and
                responses from before each reset stay unmatched through a
                quiet period longer than the clear.
=============== =============================================================

The figure limits are those of Interface, sections 4.1 and 4.2.

Every run also checks the port rules below throughout:

* every ready and valid output changes only within 0.2 of a period after a
  rising edge of its own clock;
* a completion record is offered on ``sch_cpl`` only after its placement
  descriptor with ``done`` set has been transferred on ``dma_plc``;
* once intake has opened after a reset, ``sch_rd_ready`` is high whenever
  the intake input buffer has room, also while the retransmit FIFO is full.

Three further checks in every run hold retransmit records to the release
rule of Interface, section 3.6. The eviction cycle cannot be seen at the
ports, so the last two count only descriptors that were inside the tracker
at a time when, by the model's epoch bound, the record's message could not
yet have expired.

* Same message. No placement descriptor of a message, other than an
  ``unmatched`` one, is transferred at or after the first offer of that
  message's retransmit record, until a new request header with the same key
  has left.
* Head of port. No record is offered while such a descriptor waits at the
  head of ``dma_plc``.
* Queued marks. No record is offered while a descriptor that a run has
  marked as queued at such a time has not yet left. A run may mark
  descriptors only while at most eight headers wait, which the placement
  FIFO can hold.

The held-record trials of the aging run are given in the table below. In
each, ``dma_plc_ready`` is held low while a batch of messages expires with
placement descriptors waiting, and is then released. The held descriptors are
those of the batch and one of another message, which is the only one in the
third trial. Each trial checks that no record of the batch is offered before
the last held descriptor has left, the number of records and their window
bases.

======== ========= =========== ============= ===========================
Trial    Messages  Held        ``sch_rtx``   Release
                   descriptors ready
======== ========= =========== ============= ===========================
1        6         8           Always        One descriptor every four
                                             cycles
2        4         6           50%           At once
3        2         1           Always        At once
======== ========= =========== ============= ===========================

``dma_plc_ready`` stays low for 2,500 to 3,400 cycles in each trial, and four
records (two in the third trial) are queued behind the held descriptors. In
the first trial the retransmit FIFO fills, so the scan also stands on the
expired messages left over.

The twelve runs take about 10 s together, one after another.

One long run stays outside the sign-off bench, because sign-off takes at most
twelve runs and repeats each on the netlists and for every mutant.
``make bench-long`` runs it, and ``make signoff`` calls that target.

=============== =============================================================
Run             Content
=============== =============================================================
msgid_wrap      One destination is streamed through 1,048,192 one-segment
                messages, each answered on either plane, to 384 IDs short of
                its wrap. Its next 512 messages, across the wrap from
                0xFFFFF to 0, are opened one at a time among about 250
                messages of other destinations, in a table about three
                quarters full with the stash full. STASH_INSERTS must agree
                with the model before and after the wrap. The 16 messages on
                each side of the wrap are answered on both planes with one
                duplicate each, and headers whose ID differs from a live one
                in bit 19 or bit 13 alone must be unmatched. It takes about
                2.1 million cycles and 45 s.
=============== =============================================================

13.2 Reference model
--------------------

A transaction-level reference model is written from this specification before
the RTL. The testbench checks each output record against it, allowing the
order freedoms of Interface, section 6.

13.3 Protocol models
--------------------

Two small Murphi models are checked before the response-path RTL is written.
The first models the message protocol, in which a message that a state does
not expect is an error. The second models the S0 to S5 pipeline cycle by
cycle, with its tables, forwarding, base-write buffer and evictions, and with
only the stalls and bypasses stated here. Both run at the smallest size at
which requests collide, and check ownership, data, order and deadlock.

``make model`` runs them outside CI with Rumur, and compiles the generated C
with ``-O2 -mcx16``. Idle fields are undefined so that the state count stays
small. A model that runs past five minutes is cut down, and what it leaves out
is stated in section 13.4. Each counterexample becomes a testbench case.

13.4 Model checking results
---------------------------

``make model`` runs six checks with ``rumur`` outside CI, on two threads.
The results at commit ``1e701e7`` are given in the table below. Each ended
with no error found, and every cover was reached. The model files have not
changed since. ``make model`` at ``1a4b0a2`` (rumur 2025.02.02, RTL
``5cab07f``) gave the same states and rules fired in each run, with no
error and no cover missed, in 195, 103, 226, 119, 206 and 13 s. So did
``make model`` in a fresh clone of the release commit ``5e3356c`` (same
RTL), in 179, 84, 174, 84, 146 and 11 s, with all 64 covers hit.

=================== ================================ ========= ============ ======
Run                 Size                             States    Rules fired  Time
=================== ================================ ========= ============ ======
``protocol``        one destination, 3 reads,        2,037,660 13,359,258   211 s
                    2 slots, 3 message IDs,
                    2-segment messages, no reset
``protocol_reset``  as ``protocol``, with core       2,043,017 15,436,050   95 s
                    resets
``pipeline``        2 ways of 2 slots, 2 keys, one   1,407,689 7,539,371    209 s
                    stash entry, 3-segment messages
``pipeline_stash``  1 slot per way, 3 keys,          932,315   4,656,224    106 s
                    2-segment messages sliding by
                    one
``pipeline_buffer`` as ``pipeline``, with inserts    934,732   6,442,524    166 s
                    outside the model, 2-segment
                    messages sliding by one
``pipeline_fill``   as ``pipeline_buffer``, with     55,324    509,471      10 s
                    headers outside the model,
                    one key
=================== ================================ ========= ============ ======

The protocol model checks one live message per key, that every live message
is hashed with the live seeds, that a live message owns an open read, and
that a window equals the segments placed plus the one waiting for the DMA
engine. It also checks that a completion record and a retransmit record wait
for the placement descriptors issued before them, that the DMA engine never
writes a buffer that is not open for its message or a segment twice, and that
the system drains without deadlock. A core reset drains every state at once,
so the drain and deadlock checks run in ``protocol`` only, and
``protocol_reset`` adds the reset for the other checks.

Intake stays open while the retransmit FIFO is full. The modelled scheduler
has one retry place, takes a retransmit record whenever that place is free,
sends no new read while it is taken, and sends the retry as a read into the
same buffer. A tick stands for ``EPOCH_LENGTH`` cycles, and a tick that ends
while the scan stands on an expired message holds every age by one tick. The
scheduler's bound of section 6.3 is assumed as at most one such tick in any
three. With three message IDs, a timeout of one tick and one insert a tick,
no state then has two live messages with one key. The model assumes the bound
and does not show that a scheduler keeps it.

The pipeline model checks that a free slot has a clear window row, that slots
hold live messages each once, that a live message is in its slot or the
stash, that no header matches a slot held by another message, and that the
pipeline and the base-write buffer drain. In ``pipeline_buffer`` messages
outside the model take a way in any phase B, as the other messages do at
full size. The buffer then holds two entries, response issue holds by count
with S2 and S4 full, and entries are dropped when their slot completes or one
frame after it is evicted. In ``pipeline_fill`` the headers of those messages
also pass the pipeline, and each slides a slot of its own. The buffer then
fills to its depth of four with an entry of the modelled key among them, and
response issue holds with one entry free and a header in S2 or S4.

The protocol model counts time and stands in whole ticks, treats the table
as a set with no hashing, and has one destination. Its placement FIFO,
completion queue and retransmit FIFO are one entry deep, only descriptors
that place a segment wait for the DMA engine, and a seed apply is one step.
The pipeline model gives each key its slot index in each way at insert, and
leaves out the planes, the output FIFO holds, the starved scan read, the
four-frame eviction hold and the seed-apply hold. Inserts outside the model
never take the stash entry. Their headers always slide, never complete and
never block an eviction from S1, and each writes a slot without an entry in
the buffer, so their entries leave the buffer only when written to their way.
With two keys and no such headers the buffer never holds more than two
entries. ``pipeline_fill`` follows one key, because with two it explored 6.1
million states in 465 s and its drain check had not ended at 600 s.

The counterexamples met while the models were written, and the decisions
that they forced, are given in the table below.

+------------------------------+-----------------------------------------------+
| Counterexample               | Decision                                      |
+==============================+===============================================+
| A response from before a     | The response lifetime counts from the         |
| core reset waits in a plane  | transfer of a request header on ``sch_req``   |
| input past the quiet period  | to the issue of a response header into the    |
| and matches the reused       | pipeline, so it includes the fabric, the      |
| message ID                   | receive pipeline and the plane input buffers. |
|                              | The system must keep it below the quiet       |
|                              | period. A response that would arrive later    |
|                              | must be dropped before it reaches the         |
|                              | tracker.                                      |
+------------------------------+-----------------------------------------------+
| With the retransmit FIFO     | Intake stays open (DR-28). The scheduler must |
| full, the scan stands on an  | take ``sch_rtx`` independently of             |
| expired message through two  | ``sch_rd_ready`` and keep its waits within    |
| ticks while intake stays     | the bound of section 6.3. The protocol model  |
| open, and a retry read takes | assumes that bound and finds no reuse under   |
| that message's ID            | it.                                           |
+------------------------------+-----------------------------------------------+
| A placement descriptor of a  | A retransmit record is offered on ``sch_rtx`` |
| message waits for            | only after every placement descriptor issued  |
| ``dma_plc_ready``, the       | before the eviction has been transferred on   |
| message is evicted, and the  | ``dma_plc``, as for a completion record. The  |
| scheduler takes the record   | RTL holds the record in the retransmit FIFO   |
| and gives up the buffer      | since ``5cab07f`` (section 3.4, DR-30).       |
| before the DMA engine writes |                                               |
| into it                      |                                               |
+------------------------------+-----------------------------------------------+
| A scheduler that never takes | The drain and deadlock checks run without     |
| a retransmit record passed,  | core resets, and a separate run checks the    |
| because a core reset drains  | resets.                                       |
| every state                  |                                               |
+------------------------------+-----------------------------------------------+
| A descriptor takes its ID in | A message's age counts from the frame in      |
| one tick and is inserted in  | which it takes its ID. The stamp and the ID   |
| the next, so its ID returns  | are both taken in the I2 try that succeeds.   |
| a tick early against its age |                                               |
+------------------------------+-----------------------------------------------+
| A descriptor takes its ID    | A descriptor holds its message ID from the    |
| and waits for a slot while a | context read until its insert, and no later   |
| later descriptor to the same | descriptor takes an ID meanwhile.             |
| destination takes the next   |                                               |
| one                          |                                               |
+------------------------------+-----------------------------------------------+
| A late header is issued in   | The S0 valid sample keeps a refilled slot     |
| the phase A of the           | from matching. The S2 recheck is a second     |
| completing S4 and hits the   | guard.                                        |
| freed slot                   |                                               |
+------------------------------+-----------------------------------------------+
| A scan candidate whose slot  | A message read by the scan is dropped from    |
| completes is evicted after   | the eviction when a completion frees its slot |
| the slot is filled again     | first.                                        |
+------------------------------+-----------------------------------------------+

Planted faults in copies of the models were each caught: the S0 valid
sample dropped (DR-01), the eviction ignoring a header in S1, missing
forwarding from the update before or from the buffer, completion writing
back a shifted bitmap instead of zeros, a stash insert that keeps the old
bitmap, no row clear at eviction (DR-06), and a stale retransmit base. After
the change to open intake the following were checked again or added: the
stand assumption dropped or widened to two ticks in three, a completion
record taken before its done descriptor, a retransmit record not held for an
earlier descriptor, a scheduler that never takes retransmit records, a quiet
period one tick short or absent (DR-09), a seed apply that does not wait for
the descriptor in flight (DR-11), and, in ``pipeline_buffer``, a buffer entry
kept after its slot completes or is evicted. An epoch that advances past an
expired message (DR-05) is caught only as an out-of-range age. Dropping the
S2 recheck alone gave no counterexample. A hold one entry short overflows the
buffer at its depth of four in ``pipeline_fill``, also when the overflow is
counted after the drops and the drain of the same frame. In
``pipeline_buffer`` it gives no overflow and leaves only the cover of a hold
by count unreached. A hold one entry long leaves the cover of a full buffer
unreached, and a buffer entry kept after its slot completes gives a stale
window base in ``pipeline_fill`` as well. The old
intake rule with the retry-place scheduler gave no deadlock at these sizes,
because it never reached a stand with the retry place taken.

13.5 Sign-off and project scripts
---------------------------------

The block is signed off by the ``signoff`` command with
``signoff/rdt_tracker.toml``. It checks the testbench on RTL and netlists,
coverage, mutants, equivalence, clock-domain crossings, timing in both modes
at the slow and fast corners, port budgets, electrical limits, layout, the
power grid and static drop, DRC and LVS. CI runs its lock, design, bench,
coverage and mutant checks and the flow through global placement, with
``signoff run --early`` on the placed database.

The RTL is frozen at commit ``5cab07f``, and the outline of section 7.1.1
with it. From the freeze on, an RTL change needs a reason from a report, a
design review finding or a failing test, and coverage stays among the CI
checks above.

Project scripts measure what the command does not. They are listed
in the table below with the section that gives each limit.

=============================== =========================================
Script check                    Limit
=============================== =========================================
Utilization                     Section 7.1
Floorplan rules                 Sections 7.2 and 7.3, for keep-outs, pin
                                sides, macro orientation, routing layers
                                and chains
Skew and insertion delay        Section 8.1
Share of gated flip-flops       Section 8.3
Idle power against workload     Section 8.3
SLVT share                      Section 9
Cell-list audit                 Section 9
Shift simulation                Each chain shifts through (Integration
                                Notes, section 5)
Four-state reset simulation     No control output unknown after reset
Register port around a core     Interface, sections 5.3 and 5.4, for
reset                           zero reads and the transfer after a
                                core reset
=============================== =========================================

Results of the flow are kept in the run records.

13.6 Known weaknesses of the verification
-----------------------------------------

The mutant check of ``signoff``, on the testbench of this revision and the
RTL of ``5cab07f``, catches 30 of 30 mutants in the full draw (one of them
by a hang) and 19 of 20 in the control draw. The survivor is given in the
table below.

+----------------------------------------+-------------------------------------+
| Mutant                                 | State                               |
+========================================+=====================================+
| 104: ``!phase_b`` inverted in the load | Equivalent at the ports.            |
| of ``u_window.previous_base``          | ``last_entry`` changes only at      |
|                                        | phase A edges, so a load at the     |
|                                        | phase B edge before gives the same  |
|                                        | value wherever ``previous_base`` is |
|                                        | read. ``make proof`` proves this by |
|                                        | k-induction (SymbiYosys, smtbmc     |
|                                        | with Yices) in                      |
|                                        | ``formal/window_base.sby``. The     |
|                                        | released ``rdt_window`` runs beside |
|                                        | a copy made at build time by an     |
|                                        | edit file in ``tests/cases/``,      |
|                                        | which moves the whole load of       |
|                                        | ``previous_done``,                  |
|                                        | ``previous_slot`` and               |
|                                        | ``previous_base`` to phase B. Each  |
|                                        | unit has its own clock gate,        |
|                                        | enabled as in the tracker and taken |
|                                        | as a flip-flop enable. ``phase_b``  |
|                                        | toggles from 0 after reset,         |
|                                        | ``test_mode`` is 0, every input is  |
|                                        | free, and the window macros return  |
|                                        | free but equal read data. Both      |
|                                        | units start in one state and are    |
|                                        | reset at the first edge. Every      |
|                                        | output, every macro pin and every   |
|                                        | register except the three loaded    |
|                                        | ones must be equal. At depth 8 the  |
|                                        | base case passed and the induction  |
|                                        | closed within four steps, in 240 s. |
|                                        | The same proof fails at step 7 for  |
|                                        | a copy that loads ``previous_base`` |
|                                        | from ``current_entry`` (S4) instead |
|                                        | of ``last_entry`` (S5), with        |
|                                        | ``stash_update_base`` differing at  |
|                                        | the ports.                          |
+----------------------------------------+-------------------------------------+

The survivors of earlier draws are caught by the ``collisions``,
``reorder`` and ``aging`` runs (section 13.1). These were a stash bitmap bit, the length mask at
window bit 99, the arming of the stash scanner, a data bit of the retransmit
FIFO store, and the intake pop that loads the lookup stage's length. Bit 4
of way 1's visit count, which survived the draw of ``283b099``, is now
caught by the ``aging`` run. A stuck ``previous_valid`` in the window, which
``slot_reuse`` had caught only through its random traffic, is caught by two
fixed cases of the ``reorder`` run: a header refused as out of window, and
an unmatched header on a live message's slot, each followed alone by a
header whose placement depends on the window base.

The testbench has these further gaps:

* Message IDs stay low in the twelve sign-off runs. Only the long run
  ``msgid_wrap`` takes a destination across its wrap, outside the sign-off
  bench, so the coverage and mutant checks and the gate simulations do not
  see it. Consecutive IDs of one destination take different slots in each
  way, so the hash of keys with the upper bits set is exercised mainly
  against keys of other destinations.
* The epoch pace check is only as tight as the EPOCH read, about 115
  cycles, and the scan pace of each way is not timed.
* A refusal in the cycle of a clearing STATUS write (behind a
  synchronizer) is not aimed at. The bench meets a core reset with a read
  or an apply only at a few offsets (``core_reset``, and the ECO's read of
  0x1E). Only the register port probe (``make cfg-reset-probe``) sweeps an
  apply or a counter read in flight at a core reset, counter reads just
  after it and writes against the transfer after it, and it runs outside
  the bench, so coverage and mutants do not see it. The probe simulates with zero delay, so a
  synchronizer that takes an extra cycle to resolve is allowed for by
  reasoning, one ``cfg_clk`` edge for each crossing into ``cfg_clk`` on
  the worst path (run r20). Reads and CONTROL or STATUS writes that must
  not wait behind an apply are checked only while the core is in reset,
  since an apply to a running core is answered in about 73 core cycles
  (run r20).
* ``TIMEOUT`` 15 acting as 14 is not seen, since the model's lifetime bound
  is one epoch looser.
* A seed change whose folded value is zero for a way leaves that way's
  slots unchanged. The order of evictions shows the seeds in force on one
  way in each of two runs (way 0 after the writes during a core reset in
  ``core_reset``, way 1 after an accepted apply in ``register_map``), not
  on every way.
* A response header may wait with no other cause for as long as some insert
  has taken place in the last 16 cycles, whichever way it took.
* Counter wrap, and the longest lifetime at the largest register values,
  are not reached. No eviction meets a message ID wrap.
* The retransmit release checks cannot see a descriptor pushed in the cycle
  of the eviction, so a copy of the RTL that leaves that push out of its
  count passes the bench, and they miss descriptors behind the head that no
  run has marked.
* No check times the offer of a held retransmit record, which must come in
  the second cycle after the last ``dma_plc`` transfer ahead of it.
* Only the aging and backpressure runs meet held retransmit records.

14. Revisions
=============

14.1 Release 1.1 (ECO 1)
------------------------

Release 1.1 adds the TABLE_FULL_CYCLES counter at 0x1E and reads 0x52445402
from ID (Interface, sections 4.1 and 5.1). Software uses the counter to size
the stash and to choose hash seeds in the field. The change is made as an
ECO on the routed database of release 1.0, whose RTL and scripts stay as
they are. The RTL and testbench changes are a patch in ``eco/eco1/`` that
the build applies to a copy, and ``signoff/rdt_tracker_eco1.toml`` signs the
result off against the released database.

The RTL changes are given in the table below.

=============== =============================================================
Unit            Change
=============== =============================================================
``rdt_intake``  New output ``ev_table_full``, high in every cycle in which
                the lookup stage holds a descriptor and does not advance
                (``lookup_valid`` and not ``lookup_advance``). The lookup
                stage is held for no other reason, so the other holds of
                Interface, section 4.1, which act at I0, are not counted. A
                seed apply does not stop the count, because the descriptor
                still waits for a slot.
``rdt_regs``    Counter 12 with its registered event, counted like the
                others and zeroed by a core reset. The core's read select
                returns counters 0 to 11 for offsets 0x0 to 0xB,
                OPEN_MESSAGES for 0xC, EPOCH for 0xD, counter 12 for 0xE and
                zero otherwise. The register side treats 0x10 to 0x1E as
                counter addresses, so a read of 0x1E takes the counter
                request path with its ZERO_READ rule and 0x1F stays a local
                zero. ID reads 0x52445402.
=============== =============================================================

The event is registered before the adder, as for the other counters, so the
count lags by one cycle. A read returns the value at some cycle between the
start and the end of the access (Interface, section 5.4), so the lag is not
seen at the register port. Synthesis gives the 32 counter registers their
own clock gate, enabled by the core reset or the registered event and held
open by ``test_mode`` as every gate is, so the counter takes its reset
through the gate (section 2.2). The event register is clocked without a
gate, as are those of the other counters.

The 33 new registers are scan registers. They join the chain of the nearest
released register of their clock, just ahead of it, so that chain grows by
33. The new gate hangs on the tree net of the nearest released gate, and
the new event register on that of the nearest released register clocked
from a tree buffer, so both take the insertion delay of their region. The
chain lengths and clock figures of release 1.1 are given in the integration
notes.

14.2 Verification of ECO 1
--------------------------

The patched testbench runs the twelve runs of section 13.1 on the patched
RTL, and every run reads TABLE_FULL_CYCLES at its end. The model keeps the
frame phase from edge R3, works out each descriptor's first try by the
rules of Interface, section 4.1, and takes its successful try as the
request header's edge less 2. The expected count is the sum over the
descriptors of the cycles from the first try to the successful one. It is
exact wherever no request back-pressure, seed apply or lost slot tracking
touches a descriptor, and a bound elsewhere, because the ports do not time
a first try that such a hold delays. A read during a hold is bounded by the
sampling window of Interface, section 5.4. The checks are given in the
table below.

=============== =============================================================
Run             TABLE_FULL_CYCLES check
=============== =============================================================
workload        Exactly 0, with a check that the table never filled.
collisions      Exactly 756 before a core reset in mid-hold. During that
                reset 0x1F reads zero with ZERO_READ clear and 0x1E reads
                zero with ZERO_READ set. A read of 0x1E starts in the first
                cfg_clk cycle after the reset and must read zero. Waits for
                the request FIFO and for a seed apply with the table not
                full must add exactly 0. A seed apply written while a
                descriptor waits for a slot is refused, and its cycles count
                (2,040 to 2,046 in all).
slot_reuse      Exactly 1,020.
review_cases    Exactly 974, read before the run's resets.
register_map    ID reads 0x52445402. Reads of 0x1C to 0x1F, reads of 0x1E
                and 0x1F during a core reset, and a write of 0xFFFFFFFF to
                0x1E that has no effect.
Others          Bounds where back-pressure or applies hide the first try.
=============== =============================================================

The ECO's bench passed with 16 of 16 items in ``signoff``, its twelve runs
in 4.3 s. Coverage read 97.96% of lines and 97.54% of branches, and the
mutant draw caught 30 of 30 and 19 of 20 in control logic, the survivor
being mutant 104 of section 13.6. No drawn mutant fell in the new logic, so
twelve hand-made faults of the new logic were run on copies, and each
fails the bench. Counter wrap is not reached, and the read in the first
cycle after a core reset took the normal path in the run, so the branch
that completes with zero and sets ZERO_READ right after a reset is not
aimed at.
