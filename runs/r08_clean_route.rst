.. ===========================================================================
.. r08_clean_route.rst : routable placement, routed from a clean clone
.. ===========================================================================

=======================================================
r08: Routable Placement, Routed From a Clean Checkout
=======================================================

1. Cause and fix
================

Detailed routing of r07 left 3,738 markers after two passes, most of them
M2 end-of-line keep-outs in the logic between the window pairs. Two probes
on the placement of r07 showed why. A global route of that placement with
the layer adjustments at 0.5 on every layer, the router's usual value,
overflowed on 223 edges, while the adjustments of the flow (0.30 on M2 down
to 0.10 on M7) had let it pass. The local cell density in bins of 5.4 um
reached 0.65 in the densest tenth of the bins and 0.74 at most, against
0.34 over the whole free area.

Commit ``11f03b8`` changes the flow as follows.

* Placement density 0.50 instead of 0.65, and layer adjustments of 0.50 on
  M2 and M3, 0.40 on M4 and M5 and 0.30 on M6 and M7, which routability-driven
  placement now reads as well as the global route.
* Each SRAM clock gate is an ICGx5 and hangs from its tap through a
  BUFx12f of its own, so that the wire to the gate loads no register of the
  tap. In r07 the macro clock pins had 69 ps of slew at TT and registers on
  the taps up to 75 ps.
* A tree buffer that drives only registers and stands more than 15 um from
  their middle is moved there (179 buffers).
* The flow's SDC keeps the hold paths of the reset ports, which the shift
  SDC times, so that hold repair sees them.
* Detailed routing runs to convergence, bounded at iteration 30, and the
  ECO's route likewise.

A trial of the placement settings, judged at placement and global route
before the run, is given in the table below.

======================================= ============ ============ ============
Figure                                  r07          trial 0.45   r08 settings
======================================= ============ ============ ============
Placed setup WNS, ideal clocks          -45.8 ps     -4.6 ps      +53.4 ps
Cell density, densest 10% of bins       0.65         0.45         0.50
Cell density, densest bin               0.74         0.52         0.56
Global route overflow at 0.5 everywhere 223          0            0
======================================= ============ ============ ============

2. Run
======

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` was started in a fresh
clone of ``11f03b8`` with an empty build folder. It ran every stage through
detailed route, which ended after its thirtieth pass. ``make`` was then
stopped, so that the remaining steps could run side by side and take less
time. The final stage and the stream were run with the stage scripts of
the same commit on a copy of the routed database in place of the ECO's
output. The ECO would have found nothing to repair, since the flow read
+9.2 ps of setup and +5.3 ps of hold, but it was not run. The project's
checks, the floorplan rules, the views and ``signoff run --record`` were then
run side by side with the commands of the ``signoff`` target. Their first
start overlapped a second final stage that ``make views`` began, so they
were stopped and started again once the final files stood. Figures are the
flow's own reports in the ``func`` mode, setup at the slow corner and hold at
the fast corner.

=============================== ============ ============ ============ ============
Figure                          Placed       Clock tree   Global route Routed
=============================== ============ ============ ============ ============
Setup WNS                       +53.4 ps     +0.2 ps      +0.1 ps      +9.2 ps
                                (ideal)
Hold WNS                                     +9.9 ps      +9.9 ps      +5.3 ps
core_clk insertion                           390.8 ps     393.9 ps     365.2 ps
core_clk skew                                91.0 ps      94.8 ps      92.1 ps
Hold buffers                                 1,545        139 more
Instances                       53,649       56,973       57,122       51,845 logic
Utilization                     54.28%       55.90%       55.93%       55.93%
Run time                        485 s        541 s        442 s        9,679 s
                                (global)
=============================== ============ ============ ============ ============

Synthesis gave the same 47,790 cells as r07, and the floorplan 52.99%. The
routed figures are with extracted parasitics. The worst setup path, into the
write data of way 3, is in ``r08_worst_setup.txt``.

3. Detailed route
=================

The violations left after each pass of the router are given in the table
below, with those of r07.

======= ============ ============ ============
Pass    r07          r08          r08 time
======= ============ ============ ============
0       21,329       14,696       33 min
1       3,738        1,518        49 min
2                    810          28 min
3                    29           13 min
4 to 29              9, then 8    45 min
======= ============ ============ ============

Eight markers stayed from the sixth pass to the thirtieth, and are listed
in ``r08_route_markers.txt``. Five are M4 spacing between the wire on the
lowest read-data pin of an SRAM and the SRAM abutted below it, one at each
of the five abutments (three between the ways, one in each window pair).
Three are M6 shapes at the ``core_clk`` pin on the west edge, which is
64 nm square. Neither kind is in the logic, and the router cannot mend
either. A gap between abutted SRAMs, a ``core_clk`` pin of the track width
and a lower bound on the passes are the next changes of the floorplan and
route stages. The 24 passes spent on these markers took 45 minutes.

4. Sign-off
===========

``signoff run --record`` on that database ended SIGNOFF FAIL with 22 checks
passed. LVS, electrical and record failed only because their rows in the
open-items list no longer failed, so the rows were removed. The same
database was then run once more with the new list and ended SIGNOFF OPEN,
with 25 checks passed and routing, drc, slack and clocks open. The summary
of that run is in ``r08_signoff_summary.txt``, and ``signoff.csv`` holds the
figures recorded by the first. The results are given in the table below.

=============== ======= ==================================================
Check           Result  Figure
=============== ======= ==================================================
routing         open    the 8 router markers of section 3
drc             open    M6.W.2 on 299 M6 shapes wider than 640 nm, at the
                        M5 to M8 via stacks of the power grid; the other
                        deck items pass
slack           open    setup +9.2 ps at SS (func); hold -0.8 ps at FF in
                        both modes on one port path, ``sch_rd_desc[44]``
                        into ``u_intake.buffer[172]_reg``
clocks          open    clock slew 60.3 ps at TT against 60 ps on 2 of
                        10,816 pins; clock skew 79.8 ps
lvs             pass    no short, no open (r07 had 137 shorts)
electrical      pass    (r07 had one pin at 0.364 ns)
ir              pass    1.72% against 3%
power           pass    40.60 mW on the workload at TT, 1.36 mW of it
                        leakage
gatesim         pass    24 of 24 on the synthesized and routed netlists
equiv, rtl,     pass
crossings,
structure, sdc,
constrained,
exceptions,
placement,
grid, macros,
corners,
parasitics,
bench,
coverage,
mutants, size,
goals
=============== ======= ==================================================

The flow read +5.3 ps of hold where sign-off reads -0.8 ps at FF. The
constraints set the input delay from the mean clock arrival, and a session
with both corners loaded, as in the flow, puts that arrival 16.5 ps later at
the fast corner than a session with the fast corner alone, as in sign-off
(187.2 against 170.7 ps on this port). The ECO, which repairs hold only when
the flow sees a miss, would not have caught it. (Correction from r09: most
of the difference came from the flow reading its SDC before the parasitics;
see ``r09_end_to_end.rst``, section 1.)

The project's checks on the same database: the cell audit passes (0
off-list instances with fill, taps and repair buffers, SLVT 7.14% of logic
instances), the floorplan rules pass, the reset simulation passes, 99.21%
of flops are gated, and idle power is 12.13% of the workload's (limit 15%)
with the routed SPEF. The clock check fails at 365.2 ps of insertion and
92.1 ps of skew with the macros counted, and at the clock leads of ways 0
and 1 (4.4 and 19.8 ps against 40 +/- 20 ps). The idle-power check first
stopped on the bench's real variables in the trace, which Verilator writes
although only the design is asked for; the check now drops them, and its
figure is from that fixed script. The scan shift through the routed netlist
passes all eight chains (10,816 flops) with no mismatch.

5. Still open
=============

The route stage needs a gap between abutted SRAMs, a ``core_clk`` pin of
the track width and a lower bound on its passes. The power grid's via
stacks from M5 to M8 need M6 and M7 pads under 640 nm. Hold repair on
the ports needs the fast corner's own clock arrival, and the two clock pins
at 60.3 ps and the insertion and skew of the plan remain.
