.. ===========================================================================
.. r13_one_gate.rst : make signoff with one gate on each clock path
.. ===========================================================================

=====================================================
r13: make signoff With One Gate on Each Clock Path
=====================================================

1. Run
======

Run r13 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of ``3a9def4`` with an empty ``build/``. Against r12 it adds the
clock structure with one gate on each clock path (the floorplan merges 125
stacked gates, the tree stage clones 92 gates into 350 more). It ran beside
the tree-stage experiments of r12, which slowed its stages.

The merge gates made the netlist's cells larger, and the floorplan of
``3a9def4`` still sized the outline from each netlist: the die came out at
158.274 x 237.600 um (37,606 um2) instead of the 158.220 x 237.330 um
(37,550.4 um2) fixed at RTL freeze and locked at 37,551 um2. The outline is
fixed in the flow from ``8366984``; r13 keeps the larger one.

The stage times are given in the table below, in seconds at 12 threads.

============================ ========
Stage                        Seconds
============================ ========
Synthesis                    199
Floorplan and power grid     22
Global placement             636
Scan                         10
Detailed placement           67
Clock tree                   655
Global route                 425
Detailed route               10,461
============================ ========

2. Results by stage
===================

Synthesis gave r12's netlist (47,790 cells). The tree stage gave exactly
the figures of the 4-thread build of ``3a9def4`` in r12's record (section
4): core_clk insertion 293.5 ps and skew 60.4 ps, ``func`` setup +0.3 ps and
hold +9.8 ps, 2,023 hold buffers. The table below follows the design from
global route on.

=================================== ================ ================
Figure                              r11 (two levels) r13 (one gate)
=================================== ================ ================
Slew repair at global route         no margin        30 nets, 60 bufs
Global route, setup / hold          +0.8 / +10.0 ps  +0.1 / +10.0 ps
Overflow                            0                0
Detailed route violations by pass   13,786 to 0 in 7 14,762 to 0 in 5
Routed, setup / hold                -2.2 / +5.5 ps   +20.6 / -1.4 ps
core_clk insertion / skew routed    391.1 / 107.5 ps 272.9 / 55.1 ps
Macro leads routed                  19.0 to 43.6 ps  15.0 to 38.2 ps
Logic instances routed              52,334           53,475
=================================== ================ ================

Routed setup is limited by a gate enable, from ``sch_rd_valid`` (690 ps of
input budget) through the intake enable and ``gate_merge_122`` into
``clock_gate_clone_291``, whose clock arrives at 167 ps against a mean
register arrival of 254 ps (Design Review, DR-32)::

    gate_merge_122/Y (AND2x4_ASAP7_75t_SL)       32.1  1271.6
    wire12616/Y (BUFx12f_ASAP7_75t_SL)           32.3  1303.9
    clock_gate_clone_291/ENA (ICGx2_ASAP7_75t_SL) 14.1 1318.0
    slack (MET)                                        20.6

The clock check on the routed database with its SPEF passes insertion and
skew and fails one lead (``r13_clock_check.txt``; the worst setup path is in
``r13_worst_setup.txt``)::

    core_clk: 10542 clock pins, 9 of them macros
      insertion delay               272.9 ps (the specification's limit: 350 ps)
      skew                           55.1 ps (the specification's limit: 80 ps)
      macro lead                     20.4 ps  u_window.u_win0.u_ram/clk
      macro lead                     15.0 ps  u_table.u_way1.u_ram/clk
    CLOCK CHECK FAIL: u_table.u_way1.u_ram/clk leads the mean register arrival by 15.0 ps, not 40 +/- 20 ps

The leads are set at the tree stage on estimated parasitics (25.4 to 39.2
ps there). Routing lowered the mean register arrival by 15 ps and the
macros' clocks by less, so every lead shrank. Setting them about 12 ps
longer at the tree stage would centre them at 40 ps routed; with the
latest register 16 ps above the mean, skew would stay near 70 ps.

The ECO's setup pass found setup met (+18.2 ps with both corners loaded)
and 4 slew violations, and the resizer buffered those 4 nets (8 buffers).
Its detailed route then stopped at once::

    [ERROR STA-0574] -droute_end_iter '$drt_end_iteration' is not a positive integer.

The route retry of ``8812711`` ran ``detailed_route`` inside ``tee`` with a
braced body, which ``tee`` takes literally. ``868c3d5`` passes it as a list,
and ``flow/eco.tcl`` of that commit was copied into the run's clone and
``make signoff`` started again; make reran the ECO and nothing before it.

3. Sign-off
===========

``make signoff`` did not reach sign-off in this run. The ECO's second
start rebuilt the setup pass: the resizer again buffered the 4 slew nets
(8 buffers), and the detailed route of the change ran its first pass over
the whole design::

    Completing 100% with 1756 violations.
    [INFO DRT-0199]   Number of violations = 1767.
    [INFO DRT-0267] cpu time = 10:10:42, elapsed time = 00:54:06, memory = 25406.34 (MB), peak = 28667.46 (MB)

The first pass took 54 minutes and 28.7 GB for 8 buffers, and it left
1,767 violations where the routed database had none, so the router
disturbs wires far from the change. DRT-1231 did not occur. The hold pass
(-1.4 ps at FF routed) would have followed with a route of its own. The run
was stopped at the start of the route's second pass, so there is no final
database, no project checks on it and no ``signoff run``; the last sign-off
figures remain r11's.

4. Floorplan reading
====================

The placement unit's descriptor FIFO (``u_place.u_plc``, 785 cells after
detailed placement) is centred at (106.4, 169.5) um and spans y = 124 to
203 um, between the top of the window pair of ways 2 and 3 and the context
table. Its outputs go to the ``dma_`` pins, which sit on the east edge at
y = 56.4 to 68.8 um, about 50 um east and 100 um south of the FIFO's
centre. The scheduler FIFOs (``u_cpl``, ``u_req``, ``u_rtx``) sit at y = 214
to 225 um, under the ``sch_`` pins of the north edge. Below the context
table and east of windows 2 and 3 (x above 120.5 um, y below 68 um) the
core holds 363 um2 of cells in 2,564 um2 at placement (14%), mostly stash
cells and repair buffers, against about 53% over the core. These sit in
the column beside the windows; the strip under the context table itself (x
above 136 um, next to the ``dma_`` pins) holds 70.7 um2 in 1,510 um2
(4.7%), taps aside.

The corner was left as it is. The FIFO's writes come from the response
pipeline in the update channel and the match region, so moving it into the
corner would lengthen its input side by about what it saves on its outputs,
and no path or congestion asks for it: the descriptor outputs meet their
port budget in sign-off, global route has no overflow, and the tree passes
its check without relief. The corner is the room to use if the descriptor
outputs or the update channel need it.

5. Open
=======

* The ECO's route takes a first pass over the whole design (54 minutes)
  for 8 buffers and leaves 1,767 violations to repair; the retry on
  DRT-1231 has not been exercised.
* Way 1's clock lead, 15.0 ps routed, is under its 20 ps floor; the leads
  should be set about 12 ps longer at the tree stage.
* Idle power with one gate on each path is estimated at 25 to 29% of full
  load (DR-31) and cannot be measured by the project's check on such a
  netlist (r12 record, section 6).
* The outline of this run exceeds the locked die area; the flow keeps the
  fixed outline from ``8366984``.
