.. ===========================================================================
.. integration.rst : notes for chip integration of the block
.. ===========================================================================

=============================================
Lungfish-RDT Read Tracker: Integration Notes
=============================================

The read tracker ``rdt_tracker`` is delivered as one hard block. Its west
edge faces the receive pipeline, which delivers response headers on two
planes. Its east edge faces the DMA write engine, which takes placement
descriptors. Its north edge faces the transmit scheduler, which sends read
descriptors and takes request headers, completions and retransmit requests.
The register port and scan are on the south edge.

1. Clocks and Resets
====================

1.1 Clocks
----------

``core_clk`` (800 MHz) enters at the middle of the west edge. ``cfg_clk``
(100 MHz) enters on the south edge and needs no phase relation to
``core_clk``. The crossings between the two are inside the block, and the
block's SDC bounds their paths.

The block's clock tree has an insertion delay of up to 350 ps (Specification,
section 8.1). Chip clock tree synthesis should take the insertion delay given
by the Liberty model as the latency of the ``core_clk`` pin, so that the
block's port registers are clocked together with the registers at the far end
of each port. The models give it as the clock tree path of each clock pin,
whose values are given in the table below (rising edge, without derate). In
shift mode both clocks run at 10 ns.

.. list-table:: Clock tree paths in the Liberty models (run r19)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock pin
     - Corner
     - Minimum (ps)
     - Maximum (ps)
   * - ``core_clk``
     - SS
     - 200.8
     - 278.7
   * - ``core_clk``
     - FF
     - 118.5
     - 185.5
   * - ``cfg_clk``
     - SS
     - 107.2
     - 126.7
   * - ``cfg_clk``
     - FF
     - 70.2
     - 81.3

1.2 Resets
----------

Each reset may be asserted and released at any time, asynchronously to its
clock. The block samples each reset port on its own clock through two
flip-flops, for assertion as well as release, so the clock must run while the
reset is low. A reset pulse must last at least three cycles of its clock,
3.75 ns for ``core_rst_n`` and 30 ns for ``cfg_rst_n``.

The reset acts two edges after the port is sampled low (Interface,
section 4.6). The neighbours see every ready and valid of the domain fall
just after a clock edge, on a timed path. The block still takes part
normally in a transfer at either of the two edges before, and whatever such
a transfer brought into the block is then lost with the reset, like the
other reads and headers in flight.

The two resets need no sequencing. Either may be asserted alone, both may
be asserted together or in either order, and each may be released first.
The table below gives the ports of each domain while its reset acts, from
the third edge after the port is sampled low up to the second edge after it
is sampled high, and from the third edge after that (Interface, section
4.6). A data output carries no meaning while its valid is low.

.. list-table:: Ports during and after a reset
   :header-rows: 1
   :widths: 26 30 44

   * - Ports
     - While the reset acts
     - After it
   * - ``pln0_hdr_ready``, ``pln1_hdr_ready``
     - Low
     - Headers are accepted from the third edge. Those taken before the
       memories are cleared and the quiet period has ended leave as
       unmatched
   * - ``dma_plc_valid``
     - Low
     - Rises for the descriptors of the headers taken
   * - ``sch_rd_ready``
     - Low
     - Low for the 2,048 cycles of clearing and through the quiet period
   * - ``sch_req_valid``, ``sch_cpl_valid``, ``sch_rtx_valid``
     - Low
     - Low until reads are accepted again, since no message is open
   * - ``reg_ack`` (register reset)
     - Low, ``reg_req`` ignored
     - Each access is answered
   * - ``reg_ack`` (core reset alone)
     - Each access is answered
     - Each access is answered

The DMA engine's payload queues and the receive pipeline must be reset
whenever ``core_rst_n`` is asserted, by the same reset or by one that covers
it (Design Review, DR-09). A core reset drops the messages and descriptors
held inside the tracker, and restarts the ``seq`` counts at 0. A payload held
outside for a header that the tracker had already accepted would then never
get its descriptor, and the DMA engine's plane order would be off by that
payload from then on. A late response still in the fabric is handled inside
the block, which keeps intake closed for a quiet period after the reset and
leaves such headers unmatched, as long as the response lifetime stays below
the quiet period (next paragraph).

The scheduler gets no completion or retransmit record for a read that was
open at a core reset. It sees ``sch_rd_ready`` low while the block clears its
memories and through the quiet period, which lasts up to about 2.46 ms at the
largest register settings (Specification, section 6.3). The scheduler must
treat every read that it had open as lost and issue it again after the quiet
period. The response lifetime, from the transfer of a request header to the
issue of its responses into the response pipeline, which includes their wait
in the plane input buffers, must stay below the quiet period, and a later
response must be dropped before it reaches the block. The quiet period is
counted under the configuration in force (Interface, section 4.6), so
lowering TIMEOUT, EPOCH_LENGTH or SCAN_INTERVAL across a reset or during the
quiet period shortens it. A configuration reset alone does not disturb
traffic.

2. Data Ports
=============

Each data port is a valid/ready port on ``core_clk`` (Interface,
section 2.2). Each input is captured in a register inside the block, and each
output leaves a register through the reset gate alone. The budgets of
Interface, section 7, are therefore the chip's share of each path, with one
register and one wire on the block's side. They count from the mean clock
arrival over all registers of the port's clock, taken at the clock pin of
the register nearest that mean.

The budgets assume that ``BUFx2_ASAP7_75t_R`` drives each input and that each
output sees 4 fF. A port with a weaker driver or a larger load must be timed
again with the Liberty model. The plane ports have the smallest budget because
the receive pipeline abuts the west edge, and the scheduler ports the largest
because they cross the die.

Hold at the plane inputs has little margin. The worst in run r19 is
+4.3 ps at FF, on ``pln0_hdr_data[63]``, with the minimum outside delay of
0 ps and the ``BUFx2_ASAP7_75t_R`` driver in force (block timing of ``make
view-check``). Run r15b read +0.11 ps at SS and +0.25 ps at FF on
``pln0_hdr_data[44]``, and the figures that follow are r15b's, which r19
did not measure again. The
driver's delay is part of that margin. With no driving cell, the same
paths read -21.6 ps at SS and -9.8 ps at FF. A chip path to a plane input
that is faster than a ``BUFx2_ASAP7_75t_R`` driving the pin at the reference
edge therefore fails hold. The fast model's hold values (up to 139.0 ps
after the block's clock pin, on ``pln0_hdr_data[44]``) state the
requirement at the pin, and any hold buffers belong on the chip's side. The time that each budget leaves inside the block
is derived in the Specification, section 11.

The budgets are the outside delays of the table below, which the handed-over
SDC (``rdt_tracker_func.sdc``) sets on each port. Their reference is the
clock pin of that register, so that they count from the mean arrival and
not from the clock port.
The Liberty models give the block's side of the same paths from the clock
pin of the block: a setup or hold value on each input and a clock-to-output
table on each output (section 7). Chip timing on the models therefore needs
no budget. A chip path from a block output to a chip register, for example,
is timed from the block's clock pin through the model's clock-to-output arc.
The budgets only divide such a path between the block and the chip.

.. list-table:: Port budgets (outside delay, both input and output)
   :header-rows: 1
   :widths: 34 18 48

   * - Ports
     - Clock
     - Budget
   * - ``pln0_*``, ``pln1_*``
     - ``core_clk``
     - 500 ps
   * - ``dma_*``
     - ``core_clk``
     - 560 ps
   * - ``sch_*``
     - ``core_clk``
     - 690 ps
   * - ``reg_*``, ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 4 ns (scan 3 ns)
   * - ``scan_*`` other, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 375 ps (30% of the period)
   * - Every port, shift mode
     - both at 10 ns
     - 3 ns (30% of the period)

The resets have no budget. Each is bounded at one ``core_clk`` period from
its port to the first synchronizer stage, with clock latency ignored, and has
no hold relation (``constraints/func.sdc``). The models give each reset pin a
setup value only, without capture latency, which is the block's share of
that 1.25 ns. The chip should bound the reset wire from its source to the
pin by the rest, as a maximum delay that ignores clock latency, and set no
hold check on it.

3. Placement and Scheduler Records
==================================

3.1 Placement descriptors
-------------------------

Every accepted response header yields exactly one placement descriptor on
``dma_plc``, in the order in which the tracker issued the headers (Interface,
sections 3.4 and 4.2). The DMA engine places the payload of a descriptor with
reason 0, and must release the payload of a descriptor with any other reason.

Headers of one plane keep their arrival order. The DMA engine can therefore
hold one payload queue per plane and take the head of the queue that the
``plane`` field names, which releases the payloads in plane order. The
``seq`` field counts the earlier descriptors of the same plane, modulo 8,
since the last core reset. The DMA engine can compare it with its own count
of that plane's payloads to detect a lost or extra descriptor.

Completion and retransmit records wait inside the block for the placement
descriptors ahead of them. ``dma_plc_ready`` must therefore never depend on
``sch_cpl``, ``sch_rtx`` or on the scheduler's handling of these records.
Each wait then ends with the DMA engine's own back-pressure.

3.2 Completion records
----------------------

A completion record is offered on ``sch_cpl`` only after the message's last
placement descriptor, the one with ``done`` = 1, has been transferred to the
DMA engine (Interface, section 3.5). At that point the DMA engine may still
be writing that descriptor's payload, and possibly earlier ones, into the
buffer. The scheduler must not report the read as done, nor give its buffer
handle to a new read, until the DMA engine has finished writing the payload
of every descriptor of the message with reason 0. The chip must provide that
order, for example by passing completions through the DMA engine after its
writes, or by a write-done signal from the DMA engine to the scheduler.

The scheduler must take completion records whether or not it can send new
reads, because a full completion path stops response issue and, with it,
the plane inputs (Interface, sections 4.2 and 4.5).

3.3 Retransmit records
----------------------

The scheduler must take retransmit records on ``sch_rtx`` whether or not it
can send new reads, and must never wait for ``sch_rd_ready`` before it raises
``sch_rtx_ready``. Keeping a retry place for every open read is enough for
that. The tracker does not close intake while its retransmit FIFO is full,
so a scheduler that makes the retry wait for intake would deadlock with it.

A retransmit record is offered only after every placement descriptor
queued up to its eviction has been transferred on ``dma_plc`` (Interface,
section 3.6). The scheduler can rely on the DMA engine having taken every
descriptor of the message that carries its buffer handle, so none follows
the record. As for a completion record, the DMA engine may still be
writing that payload. The scheduler must not give the buffer handle to
another read until the DMA engine has finished those writes, by the same
means as in section 3.2.

While the FIFO is full, the aging scan waits and every open message lives
longer, while message IDs are still given out. The FIFO fills when the
scheduler holds ``sch_rtx_ready`` low, and also when records wait behind
descriptors that the DMA engine holds back. The waiting cycles of both ports
in any 2,097,152 cycles (2.62 ms) must therefore stay below 131,072
(163.8 us), counted as in Interface, section 4.5. The scheduler and the DMA
engine share this budget, and the chip must divide it between them.
Otherwise a message ID can be given out again while its old message is
still open, and a response for one can be placed into the other's buffer.
The bound is derived in the Specification, section 6.3.

4. Register Port
================

The register port is a four-phase request and acknowledge on ``cfg_clk`` with
a single-cycle ``reg_ack`` (Interface, section 2.3). The requester must lower
``reg_req`` in the cycle after it sees ``reg_ack``, and must therefore be
clocked by ``cfg_clk`` itself. Each access is answered, also while the core
domain is in reset, so the requester needs no time-out. Configuration takes
effect in the core only through an apply (Interface, section 5.3).

5. Scan
=======

The block has eight scan chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``.
The outputs are driven low in the RTL and carry the chains in the
scan-inserted netlist. In shift mode ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 10 ns. ``test_mode`` opens all clock gates and lets
``core_rst_n`` and ``cfg_rst_n`` drive the internal resets directly
(Specification, section 2.3). In functional operation both test inputs must
be held at 0.

Scan insertion stitches each chain by placement, so the lengths below are
those of the scan stage of runs r14, r15 and r19, which stitched the same
chains. A load of the longest chain takes 1,505
cycles, 15.05 us at 10 ns.

.. list-table:: Scan chains (runs r14, r15 and r19)
   :header-rows: 1
   :widths: 16 16 16 20

   * - Chain
     - Clock
     - Flip-flops
     - Ports
   * - 0 to 6
     - ``core_clk``
     - 1,504 or 1,505 each
     - ``scan_in[0:6]``, ``scan_out[0:6]``
   * - 7
     - ``cfg_clk``
     - 283
     - ``scan_in[7]``, ``scan_out[7]``

The chains hold 10,816 flip-flops. Each chain holds registers of one clock,
so no chain needs a lockup latch inside the block. A chip that joins chain 7
(``cfg_clk``) to a chain of another clock must put a lockup latch between
them on its own side. The reset synchronizer stages are plain flip-flops and
are stitched like the others, because ``test_mode`` takes the internal
resets straight from the ports. The scan-inserted netlist
(``rdt_tracker_scan.v``) gives the order of each chain.

Only shift is a timed test mode. The shift SDC holds ``scan_en`` and
``test_mode`` at 1, and no SDC times a capture cycle (``scan_en`` at 0 with
``test_mode`` at 1), so a capture at the functional clock rate is not
covered by the hand-off constraints. The Liberty models are written in
functional mode, so chip timing of scan shift must use the netlist, the
SPEF and ``rdt_tracker_shift.sdc``.

6. Floorplan and Power
======================

6.1 Outline and pins
--------------------

The outline is a portrait rectangle of width to height 2:3, fixed at RTL
freeze at 158.220 x 237.330 um (Specification, section 7.1.1). The
pins sit on the edges that face their neighbors, with the plane ports and
``core_clk`` on the west, the DMA port on the east, the scheduler ports on the
north, and the register port, ``cfg_clk`` and scan on the south. West and
east pins are on M6, and north and south pins on M5 (Specification,
section 7.3). Each signal pin is a shape of one track width, flush with its
edge: 24 nm wide and 84 nm deep on M5, 32 nm wide and 69 nm deep on M6.

The table below gives each port's span along its edge, from the final
database of run r15b, where every pin sits as in r14. ``doc/pins.csv``
lists the position of every pin shape. Both are written by ``make
pin-table``. Bits of a bus marked "mixed" do not
follow their index along the edge.

.. include:: pin_table.rst

The block must be placed in R0, since its pin sides face their neighbours
only in that orientation. The signal pins lie on the platform's tracks,
M5 at x = 0.012 um plus a multiple of 0.048 um and M6 at y = 0.016 um plus a
multiple of 0.064 um from the block's origin. An origin on a multiple of
0.192 um in x and in y therefore keeps them on the chip's tracks when the
chip uses the same track offsets. The block needs no halo. Its standard
cells stand 2.16 um inside the outline, so chip cells may abut the outline,
and chip wires keep the LEF's spacing to the obstructions.

Signals inside the block use M1 to M7, and the abstract LEF covers M1 to M7
over the whole outline. On M8 it keeps out only the block's straps, and on
M9 only the supply pins, so chip routing can cross the block on M8 and M9
between them. The SRAMs lie inside the outline and need no keep-out of
their own at the chip level.

6.2 Power
---------

Power is a mesh of horizontal M8 and vertical M9 straps, 1.6 um wide on a
10.8 um pitch for each rail, over M5 straps on a 5.4 um pitch (2.16 um over
the SRAMs) and the M2 rails of the rows. The M9 straps are the supply pins
of the abstract. The chip must place bumps over the block on a 50 um pitch
for each rail, VDD and VSS offset from each other by 25 um in x and in y, on
a grid centred on the block, and join each bump to the nearest M9 strap of
its rail. The sign-off's IR analysis feeds VDD at 15 and VSS at 16 such
points (``signoff/rdt_tracker.toml``, ``[power]``), whose places are given
in the table below. A feed point lies on the centre line of the strap
nearest its bump, up to 4.25 um from the bump in x.

.. list-table:: Bumps and feed points (um from the block's origin)
   :header-rows: 1
   :widths: 12 30 30 28

   * - Rail
     - Bump x
     - Bump and feed point y
     - Feed point x (M9 strap)
   * - VDD
     - 29.11, 79.11, 129.11
     - 18.67, 68.67, 118.67, 168.67, 218.67
     - 29.36, 83.36, 126.56
   * - VSS
     - 4.11, 54.11, 104.11, 154.11
     - 43.67, 93.67, 143.67, 193.67
     - 4.16, 58.16, 101.36, 155.36

The M9 strap centres lie 10.8 um apart, from x = 7.76 um for VDD and
x = 4.16 um for VSS. A chip whose bump grid has another offset over the
block must run the block's IR analysis again with its own feed points.

The block holds its static drop to 3% of the supply per rail, counted from
ideal sources at those points (Specification, section 7.4). Run r19 read
1.81% (12.65 mV at 0.7 V) on the worse rail, as r15b and r17 did. The drop of the package and the
chip grid up to the bumps adds to it, so the chip's IR-drop limit per rail
must be shared between the levels, with the block's 3% as one part.

The power of the SRAMs rests on assumptions. Their Liberty views
give a figure of their own (10.90 mW over the workload in r15b, which the
project's idle-power check leaves out), and the sign-off also takes 1.5 mW
for each ``fakeram_256x64``, 2.5 mW for each ``fakeram_256x128`` and 3.0 mW
for the ``fakeram7_2048x39`` from the locked limits. The block's power
(41.10 mW in r19, TT, workload, of which the sign-off counts 29.95 mW in the
macros; 41.06 mW in r15b) lies within 0.1 mW of the sum of the cells'
11.11 mW (r19; 11.07 mW in r15b) and both macro figures, so it and the IR
drop are estimates. The SRAMs' own Liberty figure of 10.90 mW is r15b's.

7. Hand-off Views
=================

``make views`` builds the views handed to chip integration into
``build/flow/views``, or into ``views`` under the folder that ``BUILD``
names. Every flow stage that is out of date is built first. A view is made
again only when the content of its inputs changes, and a view that cannot be
made fails the target. The views are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 34 12 32

   * - File
     - Content
     - Corner
     - Made by
   * - ``rdt_tracker.gds``
     - Routed layout, fill included. The SRAM cells are empty, since the
       platform ships no layout for them.
     - None
     - KLayout stream of the final DEF (``make gds``), copied
   * - ``rdt_tracker_scan.v``
     - Netlist after scan insertion, with the eight chains
     - None
     - Scan stage, copied
   * - ``rdt_tracker.v``
     - Routed netlist with clock tree, fill, taps and repair buffers
     - None
     - Final stage, copied
   * - ``rdt_tracker_func.sdc``, ``rdt_tracker_shift.sdc``
     - Constraints of each mode, with propagated clocks and each port delay
       referred to a named register clock pin
     - Both
     - ``write_sdc`` after the mode's SDC is read on the final database
       with the extracted parasitics
   * - ``rdt_tracker.lef``
     - Abstract with the outline, the signal pins on M5 and M6, the VDD and
       VSS pins on the M9 straps, and obstructions over M1 to M7 and on the
       M8 straps
     - None
     - ``write_abstract_lef -bloat_occupied_layers``, with its M8 and M9
       cover replaced by the straps
   * - ``rdt_tracker_slow.lib``
     - Timing model of the ports in functional mode
     - SS, 0.63 V, 100 C
     - ``write_timing_model`` with only the slow cell views loaded
   * - ``rdt_tracker_fast.lib``
     - Timing model of the ports in functional mode
     - FF, 0.77 V, 0 C
     - ``write_timing_model`` with only the fast cell views loaded
   * - ``rdt_tracker.spef``
     - Parasitics of the final layout
     - Both
     - OpenRCX in the final stage, copied

The cell-list script ``scripts/cell_list.tcl`` and the audit of the final
routed netlist against the list (``6_final_audit.txt``, written by the final
stage) complete the hand-off.

Each timing model is written in a session of its own, because with both
corners loaded the fast model takes the slow clock-to-output. The session
reads the final database, that corner's cell views, the SPEF and the
functional SDC, so ``scan_en`` and ``test_mode`` are held at 0. The SRAMs
have typical views only, and both models are built on them.

``write_timing_model`` gives the structure of each model: its ports, pin
capacitances, the load tables of the outputs and the clock tree path of each
clock pin. Its arc values are not used as written, because the command sets
the SDC's derates aside while it traces the ports, keeps only the late
clock-to-output, subtracts the capture clock's latency on the reset paths,
which ``set_max_delay -ignore_clock_latency`` bounds, and sees each input
without its driver's slew. ``flow/views.tcl`` therefore replaces every
setup, hold and clock-to-output value from the block's own timing at the
loaded corner, with the SDC's derates, exceptions and driving cells in
force. For each edge of each port, over the worst end of each path group:

- a setup value is the data delay minus the capture clock latency plus the
  register's setup time, and a path bounded by a maximum delay that ignores
  clock latency (the resets) takes no capture latency;
- a hold value is the capture clock latency minus the data delay plus the
  hold time;
- a clock-to-output value is the late arrival at the slow corner and the
  early arrival at the fast corner, at the SDC's 4 fF load, and the output's
  load table is shifted to pass through it.

The chip supplies the drivers of the ports, so their delay leaves every arc
while their slew stays in: a data delay counts from the port's first load,
and the delay of the clock port's driver, up to its first load, comes off
each clock latency. A derate acts on a delay arc at the chip level but not
on a check. The setup and hold values therefore keep the block's 5% derate
(10% on the SRAMs), and the clock-to-output values are written divided by
the SDC's global derate of their side, so that the same derate in the
chip's timing gives the block's derated arrival again. Chip timing must
therefore apply the global derate of the handed-over SDC, 0.95 early and
1.05 late on cells and nets, to the models' delay arcs. Without it the
clock-to-output values are 5% short at the slow corner, which makes chip
setup optimistic, and 5% long at the fast corner, which makes chip hold
optimistic by 7 to 15 ps on the fast model's arrivals of about 140 to
300 ps. The fast model's
clock-to-output values are the early arrivals, so the fast model serves
hold analysis only, and the slow model setup analysis. The clock tree path
of each clock pin is written by ``write_timing_model`` without derate. The
script fails when a draft arc has no measured end, when a measured end has
no draft arc, or when the SDC holds a path delay that does not ignore clock
latency, a multicycle path, a clock that does not rise at 0, or no single
global derate.

The mode files in ``constraints/`` set propagated clocks, and refer the port
delays to the register nearest the mean clock arrival, only when the clock
tree is marked built, through a procedure of the sign-off installation. The
handed-over SDC files are written with the tree marked built, so they carry
the propagated clocks and the resolved register pin and need neither. The
kit's extraction rules hold one RC corner, so one SPEF serves both timing
corners.

The abstract leaves the gaps between the M8 straps and between the M9 supply
pins free for chip routing. The rest of the block is covered on M1 to M7.

``make views`` first built every view from a final database in run r14.

``make view-check`` reads the views back at each corner. One session reads
the final database with its SPEF and the functional SDC, and records the
slack of every port (setup at the slow corner, hold at the fast corner) and
the shapes of every pin. A second session places the abstract once in an
empty top level whose ports carry the block's pin names, reads that corner's
model and applies the handed-over functional SDC. Its port delays refer to a
register clock pin inside the block, which the top level cannot see, so each
delay is moved by that pin's clock arrival in the block. The check fails when
a pin of the abstract is missing, differs from the database, or leaves the
edge that it has in the database or that edge's layer (M6 on the west and
east, M5 on the north and south). It also fails when a port's slack at the
top differs from the block's by more than 10 ps, or when an input cannot be
read. ``make view-check-bad`` runs the check on two corrupted copies of the
slow views, made by the generators in ``tests/cases``, and passes only when
each copy fails on the pin or arc that was changed.

``make signoff`` runs ``make view-check`` after ``make views``, and fails
when it fails.

The tolerance of 10 ps stands for what the models cannot follow. An input's
driver sees the model pin's capacitance at the top and the routed net in the
block, and a clock-to-output table is interpolated between its load points.
The tolerance exceeds the hold margin of the plane inputs (section 2), so
chip hold analysis on the fast model must keep a margin of its own at the
block's inputs at least as large as the largest optimistic difference at
the fast corner (2.8 ps in r17), or time hold flat with the final netlist
and the SPEF.

The check was first run with the models of the script above on the routed
database of r14 and its SPEF, with the abstract and the handed-over
functional SDC that ``make views`` had built from it, and passed at both
corners. Inside ``make signoff`` on the final database of run r17, release
1.0, it passed again, with differences of -2.1 to +6.0 ps at SS and -1.5 to
+2.8 ps at FF. The differences, slack at the top minus slack in the block, are
given in the table below. A positive difference makes the top optimistic.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Corner
     - Ports
     - Difference (ps)
     - Largest at
   * - SS, setup
     - Inputs (378 compared)
     - -2.1 to +6.0
     - ``pln0_hdr_data[21]``
   * - SS, setup
     - Outputs (366 compared)
     - -1.1 to +2.5
     - ``reg_ack``
   * - FF, hold
     - Inputs (376 compared)
     - -0.1 to +2.8
     - ``dma_plc_ready``
   * - FF, hold
     - Outputs (366 compared)
     - -1.5 to +0.4
     - ``dma_plc_valid``

Before the arcs were replaced, the same check on r13's views found the top
optimistic by up to 35.2 ps at the slow inputs, 229.9 ps at ``core_rst_n``
and 128.6 ps at the fast outputs (run records, r14, section 8).

``make view-check-bad`` was run on the same views: the copy with
``pln0_hdr_valid`` shifted by 0.5 um failed on that pin, and the copy with
the arcs of ``dma_plc_valid`` scaled by 1.1 failed on that port (slack
27.7 ps at the top against 107.9 ps in the block).

A port from or to which no path is timed counts as unconstrained, at both
levels, since OpenSTA's slack property there reads the arrival with no
required time. On r14 and on r17 these are ``reg_wdata[31]``, which reaches no pin in
the block, so that neither model has an arc for it, ``sch_cpl_data[63:62]``,
which the block drives at a constant, and ``scan_en`` and ``test_mode``,
which the functional SDC holds by case analysis: five ports at the slow
corner. At the fast corner the two resets, whose hold paths are false, make
seven.

8. Sign-off and Estimates
=========================

The block is signed off by a ``make signoff`` run from a clean checkout at
12 threads, which builds every stage, runs the project's checks on the final
database, builds and reads back the views, and ends with the machine's
``signoff`` command. Release 1.0 is commit ``cf33f27``, signed off by run
r17 (``runs/r17_release.rst``): ``make signoff`` in a fresh clone of that
commit passed every step and its ``signoff run`` printed SIGNOFF PASS, and
``signoff run --release`` on the same build printed SIGNOFF PASS. The views
handed over are those that r17 built. Figures in sections 1 to 6 come from
run r19 (``runs/r19_flow.rst``), ``make signoff`` in a fresh clone of
``7c7fc4d``: the released RTL, outline and pins, with the clock tree stage
made repeatable and the ECO routing only its changed nets, and ``signoff
run`` printed SIGNOFF PASS. r17's databases are not kept, so the figures
that r17 did not record are r19's. Where a figure names run r15b, r19 did
not measure it again. r19's figures differ from r17's by a few picoseconds
(r19 record, section 3).

The platform's SRAM views are typical only, so every figure below that
involves an SRAM is an estimate.

.. list-table:: Figures that rest on typical-only SRAM views
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Basis
   * - Setup and hold of paths into and out of the SRAMs
     - Typical arcs with a 10% derate each way at both corners
       (Specification, section 10)
   * - SRAM clock leads (40 ps +/- 20 ps)
     - Typical setup and hold of the SRAM pins (Specification, section 8.2)
   * - Power, idle power share
     - Liberty power of the SRAMs where given, otherwise none; the
       sign-off adds the macro powers of section 6.2
   * - IR drop
     - The same macro powers, spread over each SRAM's supply pins
   * - Liberty models
     - Built with the SRAMs' typical views at both corners
