.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

=========================================
Lungfish-RDT Read Tracker: Design Review
=========================================

1. Review
=========

The architecture plan of the read tracker was reviewed once, before design
work began, from the requirements and the plan alone. The review took
concrete cases through the plan step by step, recomputed its budgets, and
reports only faults that a failing case shows. The plan was then fixed, and the Specification is the
fixed plan.

The findings fall into three groups. DR-01 to DR-04 concern ordinary
operation, DR-05 to DR-13 concern limits, errors and mode changes, and DR-14
to DR-20 concern budgets. DR-21 was found while the RTL was written and
changes the plan. It was reviewed in the same way, from the requirements, the
plan and the specification alone, and that review found DR-22 and DR-23 and a
fault in the first fix. A second review of the plan, made in the same way,
worked six more cases through it and gave DR-24 to DR-29. The RTL already
handled DR-24 to DR-27 by decisions taken while it was written
(Specification, section 3.4), and DR-28 and DR-29 changed the RTL. DR-30 was
found by the protocol model and changed the RTL. A row stays open until the
run that covers it has been made and passes. Later work that changes the
architecture is reviewed in the same way: the clock structure with one gate
on each clock path (Specification, section 8.1) was reviewed from the
requirements and the changed sections and scripts alone, and that review
gave DR-31 to DR-35. The specification of ECO 1 (Specification, section
14.1, and the TABLE_FULL_CYCLES text of Interface, sections 4.1, 5.1 and 6)
was reviewed in the same way before its patch was written, and that review
gave ECO1-01 to ECO1-07.

2. Findings
===========

The findings are given in the table below. Runs set in code type, such as
``aging``, are testbench runs (Specification, section 13.1).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-01
     - Header G completes message M1 at way 1, index 37, and clears its valid
       bit in S5 while late duplicate H has already read the old entry in S0.
       M2 is inserted into the slot one cycle later, so H sees a set valid
       bit in S2, is placed into M1's released buffer and sets a bit in M2's
       window.
     - Serious
     - Valid bits are sampled with the read in S0 and must be set in both S0
       and S2 (Specification, section 3.2).
     - ``slot_reuse`` run, pipeline model
     - Bench part closed: ``slot_reuse`` passes at ``1c466b5``. Pipeline model passes, on the buffer before the DR-21 fix
   * - DR-02
     - The stash and the candidates in ways 0, 1 and 3 are full and way 2 is
       free, but the header in S4 hit way 2. The old rule kept inserts out of
       that way and lowered ``sch_rd_ready`` with a slot free.
     - Serious
     - The insert always gets its way. A window-base write that loses its
       way waits in a two-entry base-write buffer, forwarded to S4, and only
       a full buffer holds response issue (Specification, sections 3.1 and
       3.2).
     - ``collisions`` run with this occupancy, pipeline model
     - Bench part closed: ``collisions`` passes at ``1c466b5``. Pipeline model passes, on the buffer before the DR-21 fix
   * - DR-03
     - The retransmit record of an eviction needed a window read, and the
       frame had no phase for it.
     - Minor
     - The record carries the window base as the restart point
       (Specification, section 4).
     - ``aging`` run, which checks the fields of each retransmit record
     - Closed: ``aging`` passes at ``1c466b5``
   * - DR-04
     - Counted from handshake to handshake the latency is 7 or 8 cycles, and
       a placement FIFO without a bypass gives 9.
     - Minor
     - Latency is counted from the accepting edge to the transferring edge,
       and S5 loads the output register directly when the FIFO is empty
       (Specification, section 3.2).
     - ``latency`` run, ``placement_latency_cycles``
     - Closed: ``latency`` gives 8 cycles at ``1c466b5``
   * - DR-05
     - With a timeout of 15 epochs, an eviction deferred at the only visit
       that reads age 15 is next seen at age 0, and five epochs of retransmit
       back-pressure do the same. The entry outlives the message ID reuse
       time, and a second live entry with the same key can be inserted.
     - Serious
     - The epoch advances only after a full scan pass. An eviction waits at
       most four frames before response issue holds for it, and a full
       retransmit FIFO stops the scan (Specification, sections 4 and 6.3).
       Intake first closed with it, which DR-28 replaced by a bound on the
       scheduler's acceptance of retransmit records. The timeout acts as 14
       epochs at most (Interface, section 5.1).
     - ``aging`` run with retransmit back-pressure across several epochs and
       with evictions blocked by headers in flight, pipeline model
     - Bench part closed: ``aging`` passes at ``1c466b5``. Pipeline model passes, on the buffer before the DR-21 fix
   * - DR-06
     - An eviction freed the valid bit at once, but its row clear waited for
       a free phase B in its window. A message inserted into the slot read
       the old bitmap and completed with segments never placed.
     - Serious
     - An eviction clears the valid bit and the window row, and enqueues its
       record, in one phase B cycle (Specification, section 4).
     - ``slot_reuse`` run, evicting in a window kept busy by the other plane
       and reinserting into the slot
     - Closed: ``slot_reuse`` passes at ``1c466b5``
   * - DR-07
     - With ``sch_req_ready`` low for 100 cycles, about 50 descriptors took
       message IDs and entries whose request headers could not be sent.
     - Serious
     - Intake issue holds while the request FIFO lacks room for all
       descriptor in flight, and evictions wait for retransmit room
       (Specification, sections 3.3 and 4).
     - ``backpressure`` run, with each ready held low in turn
     - Closed: ``backpressure`` passes at ``1c466b5``
   * - DR-08
     - A placement register held by back-pressure behind a closed gate kept
       ``dma_plc_valid`` high through a core reset, and gated valid bits
       survived it. At the first edge of a reset, readies driven from
       flip-flops still accepted a transfer.
     - Serious
     - The synchronized reset forces every clock gate open, and every ready
       and valid is ANDed with the inverted synchronized reset
       (Specification, section 2.2).
     - ``core_reset`` run with output back-pressure, four-state reset
       simulation
     - Bench part closed: ``core_reset`` passes at ``1c466b5``. Four-state reset simulation not yet run
   * - DR-09
     - After a core reset, the fourth new read to a destination reused
       message ID 3 while a late response for the old message 3 was still in
       the fabric. That response was placed into the new buffer, and the
       real segment was discarded.
     - Serious
     - Intake stays closed for the quiet period after a core reset while
       plane headers leave as unmatched, and the DMA payload queues
       and the receive pipeline reset with ``core_rst_n`` (Specification,
       section 5.3, Integration Notes, section 1.2).
     - ``core_reset`` run with late responses injected after the reset
     - Closed: ``core_reset`` passes at ``1c466b5``
   * - DR-10
     - With a toggle crossing, a core reset after an even number of applies
       left the core's last toggle equal to the register side's, so no
       configuration arrived. After an odd number, a configuration reset
       created a false transfer of default values.
     - Serious
     - A four-phase level request and acknowledge with both sides resetting
       to idle, and a configuration reset reloads the register file from the
       core's live values (Specification, sections 5.2 and 5.3).
     - ``core_reset`` and ``register_reset`` runs, each after even and odd
       numbers of applies, with read-back
     - Closed: ``register_reset`` passes at ``1c466b5``
   * - DR-11
     - A descriptor was hashed with the old seeds in I2 while the core saw an
       empty table and applied new seeds, so its entry could not be found.
       As first written, each apply carried the seeds and was refused under
       traffic.
     - Serious
     - A seed change holds the head descriptor in intake, drains both
       pipelines and then tests for an empty table and stash. An apply with
       unchanged seeds takes effect at once (Specification, section 5.1).
     - ``register_map`` run with applies during traffic
     - Closed: ``register_map`` passes at ``1c466b5``
   * - DR-12
     - A segment offset beyond the message length had no discard reason.
     - Minor
     - The reason ``beyond_length`` (Interface, section 3.4).
     - ``reorder`` run
     - Closed: ``reorder`` passes at ``1c466b5``
   * - DR-13
     - At low occupancy with inserts at the full rate, an insert search in
       fixed order puts each new message in the first way, which then has no
       free phase B for its aging scan.
     - Minor
     - The insert search starts at a rotating way, and a scan read that has
       waited 64 frames takes one frame of response issue hold
       (Specification, sections 3.3 and 4).
     - ``aging`` run at low occupancy with inserts at the full rate
     - Closed: ``aging`` passes at ``1c466b5``
   * - DR-14
     - The S4 result had to reach 32 stash entries spread over the match
       region, up to 150 um away across the window pair. That takes about
       935 ps against about 920 ps available with skew.
     - Serious
     - The stash bitmaps and bases sit in the update channel with the update
       logic, the keys and fields stay with the compare, and forwarding
       matches are registered in S3 (Specification, sections 3.2 and 7.2).
     - Placed timing at the slow corner of the first netlist after global
       placement, then sign-off slack
     - Closed: run r02 has +26.4 ps of setup slack placed, and sign-off gives +2.1 ps (r10) and +2.9 ps (r11, clean clone) of setup slack at SS after one threshold swap in the ECO
   * - DR-15
     - Macro hold needs 63 ps at the fast corner, and a clock lead set at the
       slow corner shrinks there. About 900 macro inputs are driven straight
       from registers, and the ``HB`` delay cells are off the cell list.
     - Serious
     - A macro clock lead of about 40 ps, and about two ``BUFx2`` per macro
       input budgeted in the cell estimate (Specification, sections 8.2 and
       12).
     - Sign-off hold slack at the fast corner, skew script with macros
       included
     - Closed in run r14: with the leads set by taps tried in place at the tree stage, the routed leads are 26.9 to 45.6 ps and the clock check passes, and sign-off's hold at FF is +4.5 ps over the design. Earlier runs missed the lead window (r11: way 2 at 19.0 ps; r13: way 1 at 15.0 ps)
   * - DR-16
     - In idle each way was free in each phase B, so a full-rate aging scan
       loaded about 330 flip-flops a frame. That is about 14% of full-load
       power before the clock trunk, nearly the whole idle budget.
     - Serious
     - Each way reads at most one slot per programmed scan interval
       (Specification, section 4).
     - Idle power script, from the ``idle`` and ``workload`` runs
     - Closed: 12.13% of the workload's power on the routed netlist of run r08 with its SPEF (limit 15%)
   * - DR-17
     - About 11,000 flip-flops at 0.29 um2 or more left too little area for
       the other cells in an outline of 150 x 225 um.
     - Minor
     - The outline is sized from the first synthesis, estimated at about
       155 x 232 um (Specification, section 7.1).
     - Utilization script on the first netlist
     - Closed: run r02, 52.97% at the floorplan in 157.8 x 236.8 um
   * - DR-18
     - The channel beside the context table was 6 um, too narrow for taps in
       every row.
     - Minor
     - Every channel beside a macro is at least 14 um wide (Specification,
       section 7.2).
     - Floorplan rule script, sign-off placement check of the taps
     - Closed: the floorplan rule script and the sign-off placement check pass on the routed database of run r08
   * - DR-19
     - The key was taken as 27 bits, although destination and message ID
       make 31, and the stash entry cost was set below its real size of
       about 500 cells.
     - Minor
     - 31-bit compares throughout, and the estimates derived again
       (Specification, sections 6.2, 10 and 12).
     - Sign-off size check on the first synthesis
     - Closed: sign-off size passes on the synthesized netlist of ``569f811`` (47,025 cells, 42,629 counted)
   * - DR-20
     - The scheduler outputs were said to have 78 ps left once the insertion
       delay was counted.
     - Not a fault
     - None needed. Port budgets count from the mean clock arrival at the
       port registers, so the insertion delay cancels and about 430 ps
       remain (Specification, section 11).
     - Sign-off port budgets and the check of clock arrival at the port
       registers
     - Closed: on the routed database of run r08 sign-off ``sdc`` and ``constrained`` pass, and so do the port-skew items of ``clocks`` (38.9 ps at most)
   * - DR-21
     - Found while the window unit was written, then reviewed. Under the
       plan's rule, headers that slide windows of way 2 while inserts take
       way 2 in every frame overflow the two-entry base-write buffer,
       because the hold counted only a full buffer and not the headers
       already in flight, so a base write was lost. The first RTL fix let
       the buffer go ahead of the insert, which the review showed holds
       intake for up to three frames in a row with a free slot in way 2,
       halving both rates against DR-02.
     - Serious
     - The insert always takes its way. The buffer has four entries, and
       response issue holds while its free entries are fewer than the
       headers in S2 and S4 plus one (Specification, section 3.4).
     - ``collisions`` (inserts into way 2 every frame against headers that
       slide way-2 windows); pipeline model
     - Bench part closed: ``collisions`` passes at ``ef4ba84``
   * - DR-22
     - Found in the same review. A base write of a slot sent straight to its
       way while an older write of the same slot waited in the buffer would
       let the older row land last and be forwarded as the newest.
     - Minor
     - A base write goes straight to its way only when no entry of that way
       is buffered, and a newer write to a buffered slot replaces that
       entry's row (Specification, section 3.4).
     - ``collisions``, ``reorder``
     - Closed: both pass at ``ef4ba84``
   * - DR-23
     - Found in the same review. With the stash full, intake ran at one read
       every four cycles even when the head descriptor had a free candidate
       slot, so ``sch_rd_ready`` fell with free slots.
     - Serious
     - The next head is read in every open phase A and read again if the
       descriptor ahead finds every candidate and the stash full
       (Specification, section 3.4).
     - ``collisions`` (reads offered every frame with the stash full)
     - Closed: ``collisions`` passes at ``ef4ba84``
   * - DR-24
     - With ``dma_plc_ready`` held low, S5 puts the last placement descriptor
       of message M at the back of the placement FIFO and its completion
       record into an empty completion FIFO. As planned, the scheduler can
       take the record, report the read and reuse the buffer while M's
       descriptors are still inside the tracker.
     - Serious
     - None needed in the RTL. A completion record waits in a four-entry
       queue until its descriptor with ``done`` set has been transferred,
       and issue holds on the queue's room (Specification, section 3.4).
       The interface now states the order, and the integration notes require
       the DMA engine's payload writes to finish before the scheduler reports
       the read (Interface, section 3.5, Integration Notes, section 3.2).
     - Bench run ``review_cases``
     - Closed: handled by the RTL as written, and ``review_cases`` passes at
       ``fdab93f``
   * - DR-25
     - Header H0 slides message M from base 0 to base 1, and its base write
       finds M's way taken by an insert and waits in the buffer. Two headers
       of other messages follow, then a header of M for segment 10 reads the
       way in S0 before the write drains. Taking base 0 from the read would
       set bit 10 instead of bit 2, and segment 18 would later be discarded
       as a duplicate.
     - Serious
     - None needed. The buffer changes only in phase B, so its S1 snapshot
       holds every entry that was pending at the S0 read, including one that
       drains in the S1 cycle itself. The last two updates are forwarded as
       well (Specification, section 3.4).
     - Bench run ``review_cases``
     - Closed: handled by the RTL as written, and ``review_cases`` passes at
       ``fdab93f``
   * - DR-26
     - With ``sch_rtx_ready`` low the retransmit FIFO fills, and the scan
       waits on expired message M. M's last segment arrives and M completes,
       and a new message is inserted into M's slot. An eviction that still
       acted would send a false retransmit record for M and drop the new
       message.
     - Serious
     - None needed. An eviction needs the scan's ``alive`` flag of its
       candidate, which the completion that frees the slot clears, and a
       completing header in S5 blocks the eviction in its own cycle
       (Specification, section 3.4).
     - Bench run ``review_cases``
     - Closed: handled by the RTL as written, and ``review_cases`` passes at
       ``fdab93f``
   * - DR-27
     - With the table nearly full, inserts take way 0 in consecutive frames
       while headers slide three messages of way 0, so their base writes
       wait. One of these messages completes, and an insert refills its slot
       while its base write is still buffered. A buffer without room for the
       headers in flight loses a base write, and a stale entry writes the old
       row over the new message.
     - Serious
     - None needed. The buffer has four entries, issue holds while its free
       entries are fewer than the headers in S2 and S4 plus one, and an
       entry is dropped when its slot completes, or one frame after an
       eviction, before the slot can be filled again (Specification,
       section 3.4).
     - Bench run ``review_cases``
     - Closed: handled by the RTL as written, and ``review_cases`` passes at
       ``fdab93f``
   * - DR-28
     - The scheduler's retry queue is full, so it holds ``sch_rtx_ready``
       low, and it waits for ``sch_rd_ready`` before it makes room. The RTL
       closed intake while the retransmit FIFO was full with an expired
       message waiting, so both sides waited forever with free slots in the
       table. The requirements allow intake back-pressure only when all four
       candidates and the stash are full.
     - Serious
     - Intake stays open while the retransmit FIFO is full. The scheduler
       must take ``sch_rtx`` independently of ``sch_rd_ready``, and keep the
       waiting cycles at ``sch_rtx`` below the lifetime margin of 131,072
       cycles in any 2,097,152, so that no message ID is reused while its
       message is open (Specification, section 6.3, Interface,
       section 4.5). The protocol model has the open-intake rule and assumes
       the scheduler's bound (Specification, section 13.4).
     - Bench run ``review_cases``
     - Closed: fixed in the RTL at ``6077442``, and ``review_cases`` passes
       at ``fdab93f``
   * - DR-29
     - ``core_rst_n`` falls 300 ps before a ``core_clk`` edge. With an
       asynchronous assertion, ``sch_rd_ready`` and the other gated readies
       and valids fell at once, inside the neighbours' setup window on a path
       that timing did not cover, and intake was in reset at the next edge
       although the scheduler may have sampled ready high.
     - Serious
     - The reset synchronizers take assertion as well as release through
       their two flip-flops, so the internal reset and the port gates change
       together at one clock edge on timed paths. The clock must run while a
       reset is low, and a pulse must last three cycles. ``test_mode`` still
       drives the resets from the ports (Specification, section 2.2,
       Interface, section 4.6).
     - Bench run ``review_cases``
     - Closed: fixed in the RTL at ``28232bd``, and ``review_cases`` passes
       at ``fdab93f``
   * - DR-30
     - With ``dma_plc_ready`` held low, a placement descriptor of message M
       waits in the placement FIFO, and the aging scan then evicts M. Its
       retransmit record went into an empty retransmit FIFO and out on
       ``sch_rtx`` at once. The scheduler took it and gave up or reused M's
       buffer before the DMA engine had taken the earlier descriptor, so a
       late write landed in a released buffer.
     - Serious
     - A retransmit record is offered only after every placement descriptor
       queued up to its eviction has been transferred on ``dma_plc``. Each
       retransmit FIFO entry counts the descriptors ahead of it, and
       ``sch_rtx_valid`` rises only at zero. The wait counts against the
       acceptance bound of the scheduler, now shared with the DMA engine
       (Specification, sections 3.4 and 6.3, Interface, section 3.6).
     - Retransmit release checks of every bench run, the held-record
       trials of ``aging``, and the protocol model's retransmit-hold
       invariant
     - Closed: fixed in the RTL at ``5cab07f``, where ``aging`` and the
       other eleven runs pass with the bench of ``283b099``, although their
       checks miss a descriptor pushed in the eviction cycle (Specification,
       section 13.6). The protocol model passes at ``3118ae3``
   * - DR-31
     - With both planes quiet, r12's tree stopped at the unit gates of every
       unit but match and intake, so only 67 tree buffers and 37 gate clock
       pins ran above the gates. With one gate on each path, 237 tree
       buffers and 510 closed gates sit above the gates and run every
       cycle. At about 10 uW a running stage, idle goes from 1.27 mW
       (11.8%) to about 3 mW, 25 to 29% of full load against 15%.
     - Serious
     - Partly fixed in ``bbed9ca``: the tree ahead of the gates is built
       for power, with ``BUFx6f`` in place of ``BUFx12f`` and the gates
       clustered eight to a tree buffer instead of four (Specification,
       section 8.1). Fewer gate copies lower idle power further but raise
       insertion and skew. A unit gate on the trunk above the group gates
       stops an idle unit's branch again, but two stacked gates with the
       tree builder's two levels under each measured 353.0 to 370.8 ps of
       insertion at the tree stage against the 350 ps cap (run r12,
       section 4).
     - ``make idle-power`` on the tree stage netlists
     - Closed: with 64 registers a gate and the arrival balancing of
       ``f0c0898`` the routed netlist of run r15b measured 14.64% of full
       load (``make idle-power`` with the SPEF), and its routed clock passed
       the clock check at 315.8 ps and 76.4 ps (run r15's record, section
       6). Before, at the tree stage, 521 gates on ``BUFx12f`` measured
       23.74%, and ``bbed9ca``'s tree 17.79% (17.55% routed in r14)
   * - DR-32
     - Nine of the ten worst setup paths at the tree stage end at a gate
       enable, eight at clones, the worst at +0.3 ps. The merge AND and the
       buffer that carries its output to the spread clones take 83 ps, and
       the gate captures about 90 ps before the launching register, because
       two buffer levels sit under every gate although none drives more than
       32 registers.
     - Minor
     - Let each gate drive its registers. Removing the buffers under every
       gate after the tree was built raised skew from 60.4 to 82.8 ps at the
       tree stage (run r12, section 4), so the levels stay.
     - Gating-check slack in ``func`` at the tree stage and routed
     - Open: enable slack is met at the tree stage (+0.3 ps) and at global
       route in r13
   * - DR-33
     - Chains were stitched before the gates were cloned, so the clone
       medians cut the runs of registers that the order kept together.
       Links between two gate outputs rose from 409 to 1,770 and carried
       1,043 of the stage's 2,023 hold buffers.
     - Minor
     - Gates are cloned before the chains are stitched (``flow/scan.tcl``).
     - Hold buffers at the tree stage, scan shift, shift hold at FF
     - Fixed in the flow: 1,309 hold buffers at the tree stage instead of
       2,023 (run r12, section 4); not yet through ``make signoff``
   * - DR-34
     - Section 8.1 budgeted insertion only. The skew of 60.4 ps is the
       39.2 ps lead of one window macro plus 21.2 ps from the mean to the
       latest register, and a lead at the top of the clock check's window
       (60 ps) with the same spread gives 81 ps.
     - Minor
     - A skew budget in section 8.1 divides the 80 ps between the macro
       lead, the register spread and routing.
     - ``make clock-check`` routed
     - Closed in the specification; the skew check itself bounds the sum
   * - DR-35
     - Section 8.1 and the message of ``3a9def4`` said that SRAM gates
       behind unit gates were merged. Every SRAM wrapper takes the ungated
       clock, so all 125 merged gates are register group gates.
     - Minor
     - Section 8.1 corrected.
     - Floorplan log
     - Closed
   * - ECO1-01
     - A descriptor waits in the lookup stage with its candidates and the stash
       full when a seed apply starts. The apply waits for intake to drain, so
       the hold lasts until an eviction (about 560,000 cycles at the default
       TIMEOUT and EPOCH_LENGTH). The first text counted these cycles in the
       specification and left them out in the Interface, which also bounded
       the apply's wait at a few hundred cycles.
     - Serious
     - The cycles count, since the descriptor still waits for a slot, and both
       documents say so. The Interface states that such an apply waits for an
       eviction (Interface, sections 4.1 and 5.3).
     - ``collisions`` run of the ECO 1 bench
     - Open: bench of ECO 1
   * - ECO1-02
     - The count could not be predicted from the ports, since the Interface tied
       no frame to a port edge. A descriptor accepted at edge a whose request
       header leaves at edge q could add q - a - 5 or q - a - 6 cycles.
     - Serious
     - The Interface gives the phase of every cycle after a core reset, the
       cycle of each descriptor's first try and the request header's latency
       after a successful try (Interface, section 4.1).
     - Counter checks of the ECO 1 bench
     - Open: bench of ECO 1
   * - ECO1-03
     - A counter gate enabled by the registered event alone stays closed through
       a core reset, so a counter that held 1,000 keeps it.
     - Serious
     - The gate is enabled by the core reset or the event, as synthesis gives
       every counter, and the ECO takes the gate and its enable from the
       synthesized netlist (Specification, section 14.1).
     - Read of 0x1E after a core reset in mid-hold, ECO 1 bench; equivalence of the ECO's netlist
     - Open: bench and sign-off of ECO 1
   * - ECO1-04
     - A read of 0x1E in the first cfg_clk cycle after a core reset ends
       completes normally with zero while the cfg side already sees the core
       armed. The Interface allowed only the value from before the reset or
       zero with ZERO_READ set.
     - Minor
     - Interface, section 5.4, gives the window after a core reset in which a
       counter read may still complete with zero and set ZERO_READ, and a
       read that starts later is answered normally.
     - Read in the first cycle after a core reset, ECO 1 bench
     - Open: bench of ECO 1
   * - ECO1-05
     - Counting counter 12 by raising the counter count to 13 would make 0x1C
       return TABLE_FULL_CYCLES, and widening the counter decode to 0x1F
       would let a read of 0x1F set ZERO_READ.
     - Minor
     - Specification, section 14.1, gives the read select by offset and limits
       the counter addresses to 0x10 to 0x1E.
     - Reads of 0x1C to 0x1F, ECO 1 bench
     - Open: bench of ECO 1
   * - ECO1-06
     - The text did not say whether the 33 new registers join a scan chain or
       where the new gate taps the clock tree, and named no sign-off
       configuration for the ECO.
     - Minor
     - Specification, section 14.1, gives the chain and the tree taps and names
       ``signoff/rdt_tracker_eco1.toml``.
     - Scan shift and clock check on the ECO's final database
     - Open: ``make signoff``
   * - ECO1-07
     - The counter can advance in every cycle, so it wraps after 5.37 s, half
       the time of the other counters.
     - Minor
     - Interface, section 5.1, states the wrap time.
     - Document
     - Closed
