.. ===========================================================================
.. r15_balanced_tree.rst : make signoff with 64 registers a gate and
..                         balanced register arrivals
.. ===========================================================================

==============================================================
r15: make signoff With 64 Registers a Gate and Balanced Clocks
==============================================================

1. Run
======

Run r15 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of ``5293bbb`` with an empty ``build/``, started once and not moved.
Against r14 (every stage to detailed route at ``bbed9ca``, the ECO and
later steps at ``c0cd65f``) the run adds:

* gates cloned to 64 registers instead of 32 (310 gates instead of 521)
  and register arrivals balanced about their mean after the chain trim
  (``f0c0898``);
* the ECO's threshold swaps reading their cells before any swap
  (``fc0bd33``, which r14 took alone as ``c0cd65f``);
* the views' readback check and the records of r14 (``6c785c6`` and
  later), which no stage reads.

The stage times are given in the table below, in seconds at 12 threads.

============================ ========
Stage                        Seconds
============================ ========
Synthesis                    149
Floorplan and power grid     18
Global placement             406
Scan                         5
Detailed placement           45
Clock tree                   1,096
Global route                 346
Detailed route               8,553
ECO, setup pass              (below)
============================ ========

2. Results by stage
===================

The floorplan, placement and scan chains came out as in r14 (10,816 flops on
8 chains, 283 to 1,505 a chain). The clock tree stage wrote the same
figures as the trial of r14's record (section 5.2) on r14's placement:
insertion 335.3 ps, skew 74.2 ps, macro leads 35.1 to 42.4 ps, setup and
hold +0.3 and +9.7 ps, and 391 hold buffers, with 310 gates on SLVT and 130
``BUFx6f`` buffers ahead of them. The arrival balancing delayed 14 gates in
two rounds::

    cts: balance round 0, mean 301.7 ps, window 266.7 to 326.7 ps, 0 chain buffers removed, 12 gates delayed
    cts: balance round 1, mean 302.5 ps, window 267.5 to 327.5 ps, 0 chain buffers removed, 2 gates delayed
    cts: balance round 2, mean 302.6 ps, window 267.6 to 327.6 ps, 0 chain buffers removed, 0 gates delayed

The table below sets the stages against r14's.

============================== ================= =========================
Figure                         r14 (``bbed9ca``) r15 (``5293bbb``)
============================== ================= =========================
Gates                          521               310
Tree stage insertion / skew    326.0 / 74.2 ps   335.3 / 74.2 ps
Tree stage macro leads         31.5 to 45.4 ps   35.0 to 42.1 ps
Tree stage setup / hold        +0.1 / +10.0 ps   +0.3 / +9.7 ps
Hold buffers at the tree stage 1,250             391
Slew repair at global route    25 nets           40 found, 69 buffers on
                                                 35 nets, 8 resized
Global route insertion / skew  334.8 / 77.2 ps   344.0 / 80.4 ps
Global route macro leads       33.7 to 45.6 ps   39.7 to 45.6 ps
Global route setup / hold      -0.0 / +9.6 ps    +0.2 / +10.0 ps
Overflow                       0                 0
Instances after global route   57,769            57,252
============================== ================= =========================

At global route the estimated skew was 0.4 ps over the 80 ps cap. In r14
routing had taken 3.0 ps off the global-route skew, and detailed routing
was started on that ground.

3. Detailed route
=================

Detailed route reached 0 markers in five passes (14,472, 1,492, 816, 15,
0) in 8,553 s, against seven passes and 12,528 s in r14. On the routed
database with its SPEF the clock and timing came out as given in the table
below.

=================================== ================ ================
Routed figure                       r14              r15
=================================== ================ ================
core_clk insertion / skew           303.0 / 74.2 ps  315.8 / 76.4 ps
Macro leads                         26.8 to 45.6 ps  32.7 to 44.8 ps
cfg_clk insertion / skew            165.2 / 18.5 ps  149.5 / 13.9 ps
Setup / hold (flow timing)          -13.4 / +4.5 ps  +5.3 / +5.2 ps
=================================== ================ ================

Routing took 28.2 ps off the global-route insertion and 4.0 ps off its skew.
The worst setup path still ends at a gate enable, as in r14 (Design
Review, DR-32), here from ``u_regs.live[127]_reg`` through
``gate_merge_123`` into ``clock_gate_clone_107/ENA``::

    u_regs.live[127]_reg/QN (SDFHx2_ASAP7_75t_L)     81.6   380.0
    place9703/Y (BUFx6f_ASAP7_75t_L)                 32.2   735.5
    _46837_/Y (AO31x2_ASAP7_75t_SL)                  36.6  1144.9
    gate_merge_123/Y (AND2x6_ASAP7_75t_SL)           32.5  1309.3
    clock_gate_clone_107/ENA (ICGx2_ASAP7_75t_SL)     7.5  1316.8
    slack (MET)                                             5.3

4. ECO
======

The setup pass found setup at +5.3 ps with both corners and no slew or
load violation, and wrote its database unchanged::

    setup pass, before: setup WNS 5.3 ps (slow, both corners loaded), 0 slew or load violations
    nothing to repair

The hold pass reads the fast corner alone, as sign-off does, and there
found one endpoint below zero, where both corners together had read
+5.2 ps::

    func hold WNS -0.5 ps TNS -0.5 ps (fast alone)
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.483 |  -0.483 | u_match.tail[81]_reg/D
        final |       0 |       6 |            0 |    +0.0% |   4.265 |   0.000 | u_match.tail[68]_reg/D
    [INFO RSZ-0032] Inserted 6 hold buffers.

``u_match.tail`` takes the plane headers, so the miss is on an input path,
whose hold depends on the reference register of the port delays. Six
buffers are the first routing ECO of a ``make signoff`` run since r13. The
incremental placement moved only the six new cells, and no cell changed
orientation::

    eco: 0 cells back in their routed orientation
    eco: 0 cells swapped to a master of the same footprint keep their wires

The detailed router nevertheless took the whole design: track assignment
over 474,059 guides of all 53,164 nets, and a first pass that left 1,153
violations on a database that had been clean, after 44 minutes at 12
threads and 25.8 GB. The router read guides for every net and assigned
tracks to all of them, so a routing ECO costs a detailed route of the whole
design, whatever the global router's incremental mode changed. This
matches r13, where 8 buffers took a 54-minute first pass and left 1,767
violations before the run was stopped. In r15 the ECO route was left to run
inside ``make signoff``.

5. Hold repair by threshold swaps
=================================

The one miss is 0.5 ps on a plane input whose path holds a single buffer
between the port and the register, at the fast corner alone::

    pln0_hdr_data[81] (in)                       11.2  159.2
    input12909/Y (BUFx2_ASAP7_75t_L)             22.2  181.3
    u_match.tail[81]_reg/D (SDFHx1_ASAP7_75t_L)  10.7  192.0
    slack (VIOLATED)                                     -0.5

The setup pass already repairs setup by threshold swaps, which keep every
wire. The flow after r15 repairs hold the same way before it inserts any
buffer. The hold pass cannot see setup at the slow corner, so the setup
pass, which has both corners, lists the combinational cells whose outputs
have at least 100 ps of setup slack there, and the hold pass swaps only
those, each once, to its nearest slower flavour that raises the hold
slack. Buffers, and with them the ECO route, remain for what the swaps
leave.

The ECO stage of that flow was run alone, at 3 threads, on copies of
r15's routed database and SPEF::

    41894 cells with 100 ps of setup slack or more may take a slower threshold
    eco: input12909 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold WNS -0.5 to 0.3 ps, TNS -0.5 to 0.0 ps
    hold threshold swaps alone: 1 cells swapped from 41894 allowed, hold WNS 0.3 ps, 0 nets changed, 0 without a wire

One swap met hold with every wire kept, so no route was needed. The swap
leaves 0.3 ps at that port, short of the 4 ps that buffer repair aims at,
because the path has no second cell to slow. With the list of cells
removed, the hold pass stopped with an error instead of swapping blind.
r15 itself runs the commit that it was started on, with the buffers and
their route.

6. Not yet run
==============

When this record was written the ECO's detailed route was in its second
pass, and the final stage, the project checks (idle power and the clock
check among them), the views with their readback and ``signoff run`` had
not run. The run was left going in its clone. The views of this run are to
be built again with the models of ``34c92ae``, which the run's own commit
does not hold.
