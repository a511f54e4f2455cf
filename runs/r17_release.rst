.. ===========================================================================
.. r17_release.rst : make signoff in a fresh clone of cf33f27, release 1.0
.. ===========================================================================

======================================================================
r17: make signoff in a Fresh Clone of ``cf33f27`` (Release 1.0)
======================================================================

1. Run
======

Run r17 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of ``cf33f27`` with an empty ``build/``, started once and not moved,
on a machine with no other load. Against r16 (``5e3356c``) the only flow
change is the global-route stage's hold repair of the functional inputs
with 15 ps more margin (``cf33f27``; r16 record, section 5). It took
2 h 53 min from the clone to the end of ``signoff run``. ``make signoff``
ended with status 0: every stage, the project's checks, the floorplan
check, the views, their readback and ``signoff run``, which printed
SIGNOFF PASS (27 passed; ``runs/r17_signoff_summary.txt``).

The stage times are given in the table below, in seconds at 12 threads.

============================ ========
Stage                        Seconds
============================ ========
Synthesis                    79
Floorplan and power grid     11
Global placement             196
Scan                         3
Detailed placement           27
Clock tree                   493
Global route                 195
Detailed route               3,599
ECO, setup pass              3,716
ECO, hold pass               48
Final                        82
GDS                          8
Views                        336
============================ ========

2. Results by stage
===================

The clock tree stage wrote the figures of r15 and of r14's trial:
insertion 335.3 ps, skew 74.2 ps, macro leads 35.1 to 42.4 ps, setup and
hold +0.3 and +9.7 ps. Its detailed placement mirrored 16,841 instances
(r15: 16,840, r16: 16,839; section 5).

Global route had no overflow. The hold repair of the functional inputs
printed::

    input hold repair margin 15.0 ps more on 327 inputs, against u_match.s1_key[13]_reg/CLK

and left 57,513 instances (r16: 57,242), so the extra margin cost about
270 buffers. Setup and hold at global route read +0.2 and +10.0 ps, the
clock 344.0 ps and 80.4 ps.

Detailed route ended at 0 markers after 7 passes, with 10,178, 1,149,
729, 23, 2, 2 and 0 violations after each. The routed clock read 315.8 ps
insertion and 77.3 ps skew, macro leads 31.7 to 45.4 ps; setup +1.8 ps at
SS and hold +6.7 ps at FF (both corners loaded).

3. ECO
======

The setup pass read setup WNS +1.8 ps against its 2.0 ps margin. Its
threshold swaps kept none: a swap is judged by the total negative slack,
which is 0 before and after while the worst slack is positive. The
resizer then made one threshold swap, which its global-route change
tracking counted as a change of 2 nets and dropped their wires, and the
ECO's detailed route took the whole design. It ended at 0 markers after
4 passes (1,134, 1,134, 8 and 0 violations) in 57 min 42 s, and setup
read +6.6 ps. This is the first ECO route of the project to converge; it
is still a route of the whole design (``eco_route`` in
``signoff/pending``). The swap judgement has since been changed so that a
swap that raises the worst slack is kept (section 6).

The hold pass, with the fast corner alone, read hold WNS +4.0 ps and had
nothing to repair. r15 and r16 read -0.5 and -4.1 ps at this point.

4. Final database and sign-off
==============================

The final stage read setup +6.6 ps at SS and hold +5.4 ps at FF with both
corners loaded; ``signoff`` slack read +6.633 ps setup and +4.002 ps hold
(``runs/signoff.csv``). The worst setup path is again the gate enable of
DR-32 (``runs/r17_worst_paths.txt``). Every project check passed
(``runs/r17_checks.txt``):

* clock check: core_clk insertion 317.0 ps, skew 78.3 ps, macro leads
  31.8 to 45.5 ps; cfg_clk 150.3 ps and 13.4 ps;
* idle power 14.61% (1.621 of 11.096 mW);
* gated-flop share 99.21%;
* four-state reset simulation and scan shift through all 8 chains;
* view readback: largest difference 6.0 ps at SS (``pln0_hdr_data[21]``)
  and 2.8 ps at FF (``dma_plc_ready``) against 10 ps.

The cell audit counted 52,229 logic instances, 7.35% SLVT, and passed
(``runs/r17_audit.txt``). ``signoff`` read static IR drop 1.81%
(12.65 mV), clock slew 37.1 ps and full-load power 41.08 mW. The layout
picture is ``runs/r17_routed.png``.

``signoff run --release -j 12 --out build/signoff_release`` on the same
build printed SIGNOFF PASS (28 passed; ``runs/r17_release_verdict.txt``).
Both runs printed lock as not applicable, since the clone has no lock
folder beside it. The mutant check passed with one survivor in a class
that it sets aside: mutant 104, ``!phase_b`` inverted at
``rtl/rdt_window.sv:344`` in the logic of ``u_window.previous_base``;
no test has been added for it yet.

5. Repeatability retried
========================

The clock tree stage was run twice more, one run after the other, at 12
threads from r17's ``3_place.odb``, each in a build folder of its own.
Both wrote the same ``4_cts_tree.odb``; their ``4_cts.odb`` differ, with
16,839 and 16,841 instances mirrored in the last detailed placement, and
the second is byte-identical to r17's. The ``repeatability`` row of
``signoff/pending`` stays open as a ``tool:`` row: the release figures are
those of r17 alone, and a rerun of ``make signoff`` at ``cf33f27`` can
differ from the clock tree stage on. Both trial tree databases differ from
r17's ``4_cts_tree.odb`` although the second trial's final database equals
r17's; the cause of that difference was not looked into.

6. Changes after the run
========================

``flow/eco.tcl`` keeps a threshold swap that raises the worst slack even
when the total negative slack stays 0 (section 3). Its setup pass was run
alone, at 12 threads, on r17's routed database: it swapped ``_47068_``
from ``OAI21x1_ASAP7_75t_R`` to ``OAI21x1_ASAP7_75t_L``, which took setup
from +1.8 to +6.6 ps with no net changed and no route, and wrote hold
+5.6 ps at FF. No full ``make signoff`` has run with it.
