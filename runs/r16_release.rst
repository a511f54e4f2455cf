.. ===========================================================================
.. r16_release.rst : make signoff in a fresh clone of 5e3356c
.. ===========================================================================

==================================================
r16: make signoff in a Fresh Clone of ``5e3356c``
==================================================

1. Run
======

Run r16 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of ``5e3356c`` with an empty ``build/``, started once. It was meant
as the release run: the flow of ``1447e59``, whose ECO mends a hold miss
first with threshold swaps, on the clock structure of r15. Another
OpenROAD session ran beside it for part of the time, so its stage times
are longer than r15's. Its build folder went with the machine that ran it;
the figures below are those read from its logs and reports while it ran.

The stage times are given in the table below, in seconds at 12 threads.

============================ ========
Stage                        Seconds
============================ ========
Synthesis                    228
Floorplan and power grid     22
Global placement             507
Scan                         4
Detailed placement           48
Clock tree                   1,143
Global route                 522
Detailed route               9,938
ECO                          not finished (section 4)
============================ ========

2. Results by stage
===================

``3_place.odb`` and ``4_cts_tree.odb`` were byte-identical to r15's, the
inputs being the same. ``4_cts.odb`` was not (section 3). Global route left
57,242 instances and a clock of 343.9 ps insertion and 80.7 ps skew at SS.
Detailed route ended at 0 markers after 8 passes, with 14,334, 1,463, 797,
34, 13, 2, 2 and 0 violations after each. The routed clock read 314.4 ps
insertion and 75.7 ps skew (mean 283.5 ps), macro leads 30.7 to 44.8 ps,
and cfg_clk 149.2 ps and 13.2 ps.

3. Repeatability
================

From byte-identical ``4_cts_tree.odb``, the clock tree stage's detailed
placement after the tree mirrored 16,840 instances in r15 and 16,839 in
r16 (DPL-0020), and ended at an HPWL of 481,146.1 and 481,147.4 um.
Three cells sit differently: ``input13003``, ``u_match.tail[53]_reg`` and
``u_match.tail[57]_reg``, at x = 2.268 um. Both runs used 12 threads and
the same OpenROAD. Every later stage starts from a different database, so
a rerun of ``make signoff`` can differ from a recorded run from the clock
tree stage on. This is the ``repeatability`` row of ``signoff/pending``;
the earlier claim that the tree stage repeats exactly held for the tree
(``4_cts_tree.odb``) but not for the stage's final database.

4. ECO
======

The setup pass found setup WNS +5.5 ps at SS and nothing to repair. The
hold pass, with the fast corner alone, read hold WNS -4.1 ps on a plane
input. One threshold swap, ``input12886`` from ``BUFx2_ASAP7_75t_L`` to
``BUFx2_ASAP7_75t_R``, took it to -0.1 ps; the path held no other cell
that a swap could slow, since its hold buffers are already on the
slowest threshold. The resizer then inserted 21 hold buffers, and the
ECO's detailed route took the whole design, as in r13 and r15. The route
had not finished its first pass when the run ended, so r16 gives no
final database, checks, views or sign-off.

5. What the run decided
=======================

* The ECO route of inserted cells is no way to close a hold miss in this
  flow: three runs (r13, r15, r16) reached it and none converged.
* The hold misses after routing are on plane inputs in r15 and r16 and
  come after a global-route hold repair to 10 ps. The global-route stage
  reads the port delays before any parasitics, so its reference register
  differs from the one chosen on the routed wires at the fast corner.
  The next run (r17) repairs the functional inputs' hold there with 15 ps
  more margin.

6. What did not run
===================

Final stage, the project's checks, views, view readback and ``signoff
run`` were not reached.

7. Route probe on r15's database
================================

To tell whether the ECO's route costs come from the inserted cells, r15's
``5_eco_setup.odb``, with no change at all, was routed again by the ECO's
commands (incremental global route, then ``detailed_route``). The router
found 0 unwired nets, read 474,017 guides, ran track assignment on every
net and read 521 violations at 30%, 40% and 50% of its first pass, where
r15's ECO with 6 buffers read 522. The probe was stopped at 50% of the
first pass for memory, with no marker report. A detailed route started
in a new session on a routed database therefore reroutes every net, and
the violations come from that reroute, not from the added cells.
