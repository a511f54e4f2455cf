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
inside ``make signoff``. Its next pass took another 46 minutes and left
1,146 violations::

    [INFO DRT-0199]   Number of violations = 1153.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 1146.

At that rate the route would not have ended within the session, so r15 was
stopped at 03:54 in its second ECO pass, 1 h 31 min after the route began.
Its final stage, project checks, views and ``signoff run`` did not run.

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
r15 itself ran the commit that it was started on, with the buffers and
their route, until it was stopped.

6. Run r15b: r15's route with the hold swaps
=============================================

Run r15b carries r15's routed database on with the flow of ``1447e59``. A
copy of r15's clone, without its ECO outputs, was moved to ``1447e59`` and
``make signoff THREADS=12 SIGNOFF_ARGS=--record`` started in it. Between
``5293bbb`` and ``1447e59`` the flow changes only in the ECO (the hold
swaps of section 5), the views and their readback, and the Makefile's
ECO and view targets. The testbench (``tb/rdt_bench.sv``, new interface
checks), the pin-table script and the documents change too, but no flow
stage reads them, so make reran the ECO and everything after it and no
earlier stage. The sign-off's bench checks ran the changed testbench. The ECO's hold pass made the one swap of
section 5 and routed nothing.

The stage times at 12 threads are given in the table below, in seconds.
The run ran at nice 19 throughout, beside r15's ECO route for its first 17
minutes.

============================ ========
Step                         Seconds
============================ ========
ECO, setup pass              203
ECO, hold pass               107
Final stage                  190
Views (abstract, models,     449
SDC of both modes)
============================ ========

The final stage wrote setup +5.3 ps and hold +1.6 ps with both corners
loaded; the hold pass had read +0.3 ps with the fast corner alone. The
cell audit of the final database passed (51,968 logic instances, SLVT
7.38% of them, none off the list, fill, taps and repair buffers included;
``r15b_audit.txt``). The project's checks on the final netlist and its
SPEF passed, every one of them (``r15b_checks.txt``):

=============================== ========================================
Check                           Result
=============================== ========================================
Four-state reset simulation     pass
Flops behind clock gates        99.21%, pass
Idle power                      14.64% (1.620 of 11.070 mW), pass
Clock check                     core_clk 315.8 ps and 76.4 ps, leads
                                32.7 to 44.8 ps; cfg_clk 149.5 ps and
                                13.9 ps; pass
Scan shift                      8 chains, 10,816 flops, no miss, pass
Floorplan rules                 every rule passed
=============================== ========================================

Idle power fell from r14's 17.55% to 14.64%, against 15%. The clock of
the idle block now costs 1.364 of its 1.620 mW::

    power: cells 1.6202 mW (sequential 0.1174, combinational 0.1388, clock 1.3639), macros 1.2279 mW left out, propagated clocks
    power: cells 11.0698 mW (sequential 3.1132, combinational 3.4188, clock 4.5377), macros 10.9001 mW left out, propagated clocks
    idle_share_pct          14.64 (the specification's limit: 15%)

``make views`` built every view with the models of ``34c92ae``, and ``make
view-check`` passed at both corners:

=========== ==================== ============== =========================
Corner      Ports                Compared       Top minus block (ps)
=========== ==================== ============== =========================
SS, setup   Inputs, outputs      378, 366       +0.3 to +7.1, -1.9 to +0.1
FF, hold    Inputs, outputs      376, 366       -0.8 to +2.7, -1.4 to +1.5
=========== ==================== ============== =========================

The pin table made from the final database (``make pin-table``) equals
r14's in every position.

The two model sessions logged ``slow setup WNS 5.3 ps, hold WNS -21.6
ps`` and ``fast setup WNS 251.6 ps, hold WNS -9.8 ps``. Those lines read
the session before the SDC's driving cells are set, where every input
arrives without its driver's delay, so an input path such as the plane
input of section 5 reads about 10 ps short of hold. From the commit after
``1447e59`` the line is printed once the drivers are set, where it reads as
the block's own timing.

``signoff run`` passed every check (``r15b_signoff_summary.txt``)::

    PASS  electrical   13 of 13 items passed, 231 s
    PASS  slack        36 of 36 items passed, 238 s
    PASS  lvs          7 of 7 items passed, 413 s
    PASS  drc          3 of 3 items passed, 1116 s
    PASS  ir           2 of 2 items passed, 1165 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rdt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` ended with exit status 0 after 3,725 s, so every step of
it passed: the project's checks, the floorplan rules, the views, their
readback and ``signoff run``. The figures that it recorded
(``signoff.csv``) include setup +5.3 ps and hold +0.1 ps (the worst of the
corners, at SS; +0.3 ps at FF), 1.81% of IR drop on the worse rail, and
41.06 mW at full load (TT). Its hold margin is the smallest of any signed
run: the one swap of section 5 left the plane input at +0.3 ps at FF (the
flow's reading), and sign-off's worst hold is +0.1 ps at SS and +0.25 ps
at FF.

r15b is not a clean run of one commit: its stages up to detailed route ran
at ``5293bbb`` in r15 and its ECO and later steps at ``1447e59``. A run of
the release commit from a clean clone is still to be made.
