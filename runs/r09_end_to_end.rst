.. ===========================================================================
.. r09_end_to_end.rst : the r08 misses addressed, make signoff in one command
.. ===========================================================================

=====================================================
r09: Route and Grid Fixes, ECO at the Fast Corner
=====================================================

1. Cause and fix
================

Run r08 left four sign-off checks open (routing, drc, slack, clocks), and
its ECO and later steps were run by hand. The changes below, in commits
``1d2f638`` to ``7f2c468``, answer each of them.

* **Routing.** The five M4 spacing markers lay between the wire on the
  lowest read-data pin of an SRAM and the blockage of the SRAM abutted below
  it. The SRAMs of the way column and of each window pair now stand 0.96 um
  (20 M4 tracks) apart. The gap lies inside both keep-outs, the outline is
  unchanged, and the specification and the floorplan rule script allow it.
  The three M6 Rect Only markers lay where the router's 32 nm wire met the
  64 nm square ``core_clk`` pin; the pin is now placed like every other pin,
  on a track at the track width, within 0.5 um of the middle of the west
  edge. The router's pass bound is 12, since r08 sat at 8 markers from pass 6
  to pass 30.
* **DRC.** M6.W.2 limits the vertical width of M6 to 640 nm. Across a
  1.6 um M8 strap the M5 to M8 via stacks left M6 pads 1.15 to 1.41 um tall.
  Each stack now takes at most 6 rows of cuts; on r08's floorplan the pads
  came out 0.43 to 0.45 um tall (1,852 stacks), neither an even multiple of
  the 32 nm minimum width (M6.W.3).
* **Clocks.** The 60.3 ps pins hung on a leaf buffer whose registers lay at
  29 to 34 um and at 75 um in x. A leaf whose registers spread over more
  than 40 um is now split at the widest gap between them, and the far group
  gets a BUFx12f of its own on the same parent net. On r08's placement this
  split 24 leaves, and the tree came out at 397.1 ps of insertion and
  97.3 ps of skew against 390.8 and 91.0 ps without it.
* **Slack.** The port delays refer to the register nearest the mean clock
  arrival, chosen when the SDC is read. The flow read its SDC before any
  parasitics, and with both corners loaded. Four sessions on r08's routed
  database, each reading the same SPEF, gave the following hold slack on
  ``sch_rd_desc[44]`` into ``u_intake.buffer[172]_reg`` at FF.

  ============================== =============== ================
  Session                        SDC read        Hold WNS
  ============================== =============== ================
  both corners (flow of r08)     before the SPEF +5.3 ps
  fast corner alone              before the SPEF -10.5 ps
  both corners                   after the SPEF  -2.1 ps
  fast corner alone              after the SPEF  -0.8 ps
  sign-off                                       -0.774 ps
  ============================== =============== ================

  The r08 record put the difference down to the corners alone; most of it
  came from the order. The ECO now runs in two sessions: setup with both
  corners, then hold with the fast corner alone, each reading the SPEF of
  the previous stage before the SDC. On r08's database the hold session read
  -0.8 ps and inserted 6 hold buffers (margin 4 ps). The final stage also
  reads its SDC after extraction.
* **ECO routing.** Two faults of the untried ECO showed on r08's database.
  A database written after extraction had lost the router's patches and
  carried the RC network (145 MB against 110 MB), and its detailed route
  counted 164,595 violations at 30% of its first pass: the ECO passes now
  read the previous stage's SPEF and write their database before
  extracting. The full detailed placer placed all 50,083 cells again and
  flipped 16,887 of them, so that the routers took every net as changed: the
  ECO now uses the incremental placer, which placed the 6 new buffers alone.
  The hold session's detailed route on that database was stopped at 10% of
  its first pass to keep memory for r09, so its run time and result on a
  routed database were first seen in r09.

2. Run
======

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` was started in a fresh
clone of ``ff6bc62`` with an empty build folder. During detailed route the
clone was fast-forwarded to ``7f2c468``, which changes ``flow/eco.tcl`` and
``flow/final.tcl`` alone, so that every stage ran with the scripts of
``7f2c468``. Synthesis gave the same 47,790 cells as r08, and the floorplan
52.99%. The figures below are the flow's own reports in the ``func`` mode,
setup at the slow corner and hold at the fast corner, with both corners
loaded.

=============================== ============ ============ ============ ============
Figure                          Placed       Clock tree   Global route Routed
=============================== ============ ============ ============ ============
Setup WNS                       +17.2 ps     -0.7 ps      +1.2 ps      -5.4 ps
                                (global,
                                ideal)
Hold WNS                                     +9.7 ps      +9.9 ps      +3.5 ps
core_clk insertion                           400.9 ps     410.8 ps     386.2 ps
core_clk skew                                100.5 ps     105.0 ps     105.9 ps
Hold buffers                                 974          148 more
Instances                       53,642       57,477       57,631       52,347 logic
Utilization                     54.20%       55.90%       55.93%       55.93%
Run time                        580 s        450 s        281 s        9,310 s
                                (global)
=============================== ============ ============ ============ ============

The routed setup miss is one path, ``u_window.last_done_reg`` into the
write data of way 0 (``wd_in[57]``), where an OA21x2 at RVT drives 20.4 fF
with 167.8 ps of slew; global route had put it on the right side of zero
by 1.2 ps. The clock tree is 21 ps longer and 14 ps wider than r08's: the
34 leaf splits add load to their parents.

3. Detailed route and ECO
=========================

The violations left after each pass of the router are given in the table
below.

======= ============ ============ ============
Pass    r08          r09          r09 time
======= ============ ============ ============
0       14,696       13,920       41 min
1       1,518        1,690        53 min
2       810          870          29 min
3       29           19           14 min
4 to 6  9, 8, 8      1, 1, 0      2 min
======= ============ ============ ============

The route ended with no marker after its seventh pass.

The ECO's setup pass, with both corners and the SDC read after the routed
SPEF, found the same -5.4 ps and repaired it with one threshold swap. The
incremental placer moved no cell. Its detailed route then ran its first
pass over the whole design: 10% after 5 min, 20% after 11 min and 30% after
13 min with 319 violations, at 23 GB. The full route's first pass took
41 min, so the ECO's would have taken about as long, with further passes
and the hold pass still to come, and ``make`` was stopped. The routed
database and its SPEF were copied in place of the ECO's output, with a note
in ``5_eco_summary.txt``, and ``make signoff`` with the same arguments ran
the final stage, the stream, the project's checks, the floorplan rules, the
views and ``signoff run --record``. The views were started by hand beside
the checks, with the same command that the target uses, to save time. The
figures of sections 4 and on are from that database.

Three further ECO attempts followed on the same routed database, each with
the clone fast-forwarded to the ECO script of the commit named and ``make
signoff`` resumed from the ECO stage.

=========== ================================================================
Commit      Result of the ECO's setup pass
=========== ================================================================
``a2112a2`` A threshold swap keeps footprint and pins, so it was left out
            of the changed nets, and no detailed route ran; setup +2.2 ps.
            The hold pass found +3.5 ps and nothing to repair. The final
            stage then stopped: 4 signal nets had no wire, those of the
            swapped cell, which the global router had dropped at the end of
            its incremental window.
``8371f69`` Threshold swaps tried first, outside the window: the session
            stopped with signal 11 in the global router's change tracking
            (``addDirtyNet``), whose routes were not yet loaded.
``30e5623`` One empty window first, then the swaps: setup +2.1 ps, no net
            changed, but the same 4 nets without a wire. A fault in the
            script then wrote no database, and ``make`` was stopped.
=========== ================================================================

Commit ``b76fafc`` sends such nets on to the detailed router, which on this
design costs a pass over the whole design; it has not been run. A swap that
keeps every wire, as the sign-off tool's notes lead one to expect, has not
been found here.

4. Sign-off
===========

``signoff run --record`` on the final database, with the open items of r08,
ended SIGNOFF FAIL with 24 checks passed. Routing, drc and clocks failed
only because their rows in the open-items list no longer failed, and the
rows were removed; slack stayed open on the setup path of section 2. The
summary is in ``r09_signoff_summary.txt`` and the recorded figures in
``signoff.csv``. The results are given in the table below.

=============== ======= ==================================================
Check           Result  Figure
=============== ======= ==================================================
routing         pass    0 violations, 0 shorts, 0 opens (r08: 8 markers)
drc             pass    258 rules on 77 of the die's 384 windows, the
                        tool's sample; 0 judged markers (r08: M6.W.2 on
                        299 shapes)
clocks          pass    clock slew 36.5 ps at TT (r08: 60.3 ps); port
                        skew 43.4 ps; clock skew 96.8 ps
slack           open    setup -5.4 ps at SS (func), 1 of 22,706
                        endpoints; hold +3.5 ps at FF in both modes (r08:
                        -0.8 ps)
lvs             pass    no short, no open
ir              pass    1.80% on VDD, 1.70% on VSS, against 3% (r08:
                        1.72%)
power           pass    40.72 mW on the workload at TT, 1.36 mW of it
                        leakage
gatesim         pass    24 of 24
electrical,     pass
equiv, rtl,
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
goals, design,
lock
=============== ======= ==================================================

The project's checks on the same database, in ``r09_checks.txt``: the cell
audit passes (0 off-list instances with fill, taps and repair buffers, SLVT
7.01% of 52,347 logic instances), the floorplan rules pass, the reset
simulation passes, 99.21% of flops are gated, idle power is 11.67% of the
workload's (limit 15%), and the scan shift through the routed netlist
passes all eight chains (10,816 flops). The clock check fails at 386.2 ps
of insertion and 105.9 ps of skew with the macros counted, and at the lead
of way 2 (14.8 ps against 40 +/- 20 ps).

5. Still open
=============

* The ECO's detailed route runs its first pass over the whole design, and
  even one threshold swap leaves its cell's nets without a wire. A repair
  that the ECO has to make therefore costs about as much as a detailed
  route, and ``make signoff`` has still not run the ECO stage to its end in
  one command. The swap found by the ECO (setup -5.4 to +2.1 ps) is known
  but not in the signed database.
* The setup path of section 2 lost 6.6 ps from global route to the routed
  database. A setup margin in the repair after global route would leave it
  to the ECO only where routing moves a path further.
* The tree's insertion and skew are over the plan's 350 and 80 ps, and
  further from it than in r08; the leaf splits that mended the clock slew
  cost about 6 ps on r08's placement and more here.
