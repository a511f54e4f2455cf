.. ===========================================================================
.. index.rst : table of flow runs
.. ===========================================================================

====================
Lungfish-RDT: Runs
====================

1. Runs
=======

Each run that decided something is listed in the table below, with the
commits of the RTL and of the flow scripts that it used. Timing is setup in
the ``func`` mode at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
40 ps of uncertainty. Hold, overflow and DRC are blank where the run did not
reach the stage that measures them. Area is the standard-cell area without
macros.

===== ============ ============ ================ ======== ======== ====== ========= ===== ==========
Run   RTL          Flow         Stage reached    WNS (ps) TNS (ps) Hold   Overflow  DRC   Area (um2)
===== ============ ============ ================ ======== ======== ====== ========= ===== ==========
r01   ``f785c53``  before       Detailed place.  +21.9    0                               9,128
                   ``c22b602``
r02   ``569f811``  ``c22b602``  Detailed place.  +26.4    0                               7,405
r03   ``569f811``  ``300775e``  Global place.    +26.2    0                               7,404
r04   ``569f811``  ``32e30ba``  Global route     -149.9   -756.4   +9.4   0                     8,928
r05   ``ef4ba84``  ``32e30ba``  Global place.    +47.9    0                               7,526
r06   ``28232bd``  ``c5030de``  Global route     +2.5     0        +9.7   0                     8,153
r07   ``5cab07f``  ``8475dec``  Detailed route   -29.4    -199.6   +6.2   0         3,738 8,199
r08   ``5cab07f``  ``11f03b8``  Sign-off         +9.2     0        +5.3   0         8     8,244
r09   ``5cab07f``  ``7f2c468``  Sign-off         -5.4     -5.4     +3.5   0         0     8,244
r10   ``5cab07f``  ``e0d287f``  Sign-off         +2.1     0        +3.5   0         0     8,244
r11   ``5cab07f``  ``e0d287f``  Sign-off         +2.9     0        +5.5   0         0     8,243
r12   ``5cab07f``  ``c64096e``  Global route     +0.1     0        +10.0  0               8,254
r13   ``5cab07f``  ``3a9def4``  Detailed route   +20.6    0        -1.4   0         0     8,535
r14   ``5cab07f``  ``c0cd65f``  Sign-off         +5.9     0        +4.5   0         0     8,365
r15   ``5cab07f``  ``5293bbb``  ECO route        +5.3     0        -0.5   0         1,146 8,253
r15b  ``5cab07f``  ``1447e59``  Sign-off         +5.3     0        +0.1   0         0     8,253
r18   ``5cab07f``  ``1b97793``  ECO route trials +1.4     0        +0.9   0         0     8,270
r19   ``5cab07f``  ``7c7fc4d``  Sign-off         +2.0     0        +3.4   0         0     8,285
r20   ``5cab07f``  ``22f8f7e``  RTL simulation
r21   ``5cab07f``  ``46214f8``  GDS (twice)      +5.0     0        +4.2   0         0     8,285
===== ============ ============ ================ ======== ======== ====== ========= ===== ==========

Clocks are ideal in r01 to r03, so their slack leaves out skew and the
macro clock lead. r04 has a built tree, and its TNS is from before the
repair after global route. The records are given in the table below.

====== =========================== ===========================================
Run    Record                      Decision
====== =========================== ===========================================
r01    ``r01_first_synthesis.rst`` First full-size synthesis and placement at
                                   ``STASH_DEPTH`` = 32, and the cost of one
                                   stash entry
r02    ``r02_stash_depth.rst``     ``STASH_DEPTH`` = 18; placed timing of the
                                   trial netlist
r03    this table                  ``.ci/run`` in a fresh clone of ``300775e``
                                   repeats r02 through global placement
                                   exactly (WNS +26.2 ps, utilization 53.87%)
                                   and passes in 21 minutes
r04    ``r04_clock_tree.rst``      The unit clock gates of the input units are
                                   enabled by their ready; the tree must be
                                   rebuilt to the plan before hold repair is
                                   judged again
r05    this table                  ``.ci/run`` in a fresh clone of ``32e30ba``
                                   passes with the fixed RTL: 47,175
                                   synthesized cells, utilization 53.93% and
                                   +47.9 ps after global placement
r06    ``r06_clock_tree.rst``      The tree is built from BUFx12f alone with
                                   trimmed delay chains; 1,653 hold buffers
                                   against 10,097 in r04. Detailed routing
                                   was stopped at 80% of its first pass to
                                   free memory for r07
r07    ``r07_first_full_pass.rst`` First pass of the frozen RTL to a routed
                                   database and a sign-off run on it; routing
                                   needs a wider update channel
r08    ``r08_clean_route.rst``     Placement density 0.50 with the router's
                                   layer adjustments read by placement; the
                                   route converges to 8 markers at SRAM
                                   abutments and the clock pin, and the
                                   design meets setup and hold routed; the
                                   first ``signoff --record`` row
r09    ``r09_end_to_end.rst``      SRAM gaps, a track-width clock pin and
                                   6-row power stacks: detailed routing ends
                                   with 0 markers in 5 passes. The ECO's
                                   detailed route runs its first pass over
                                   the whole design, and a threshold swap
                                   alone loses its cell's wires, so the ECO
                                   was stopped and the routed database signed
                                   in its place
r10    ``r10_eco_swap.rst``        Threshold swaps made on the database keep
                                   every wire: one swap closes setup on r09's
                                   routed database without routing, and
                                   ``signoff`` passes; the clock check still
                                   fails
r11    ``r11_end_to_end.rst``      ``make signoff`` from a clean clone runs
                                   every stage with the ECO in one command;
                                   the database differs from r09's from the
                                   clock tree's placement on, and sign-off
                                   finds 7 pins up to 6.1 ps over the slew
                                   limit at SS
r12    ``r12_scan_and_tree.rst``   Shorter scan hookups and a 10% slew margin
                                   at global route (2 nets buffered, none
                                   left); one gate on every clock path passes
                                   the clock check at the tree stage (293.5
                                   ps, 60.4 ps); the tree stage does not
                                   repeat exactly at 12 threads; r12 stopped
                                   at detailed route for r13
r13    ``r13_one_gate.rst``        One gate on each clock path through
                                   routing: insertion 272.9 ps and skew 55.1
                                   ps routed, way 1's lead short; the outline
                                   grew with the merge gates; the ECO's route
                                   of 8 buffers took a 54-minute first pass
                                   that left 1,767 violations, and the run
                                   was stopped there
r14    ``r14_power_tree.rst``      The tree ahead of the gates on BUFx6f with
                                   gates in clusters of eight and macro leads
                                   set in place: the clock check passes
                                   routed (303.0 ps, 74.2 ps, leads 26.9 to
                                   45.6 ps); the ECO routes nothing; sign-off
                                   passes 27 checks and fails goals on a
                                   stale pending row; idle power 17.55%; 64
                                   registers a gate with balanced arrivals
                                   measured 14.71% in a trial; the tree stage
                                   repeats exactly
r15    ``r15_balanced_tree.rst``   64 registers a gate (310 gates) with
                                   balanced arrivals through routing: 0
                                   markers in five passes, 315.8 ps and 76.4
                                   ps routed, leads 32.7 to 44.8 ps, setup
                                   +5.3 ps; hold -0.5 ps with the fast
                                   corner alone took 6 buffers, whose ECO
                                   route took the whole design and was
                                   stopped at 1,146 violations; r15b took
                                   r15's route on at 1447e59, mended hold
                                   with one threshold swap, and passed
                                   every step of make signoff (SIGNOFF
                                   PASS, idle power 14.64%)
r16    ``r16_release.rst``         make signoff in a fresh clone of 5e3356c:
                                   routed to 0 markers; hold -4.1 ps on a
                                   plane input at the ECO, -0.1 ps after one
                                   swap, 21 buffers and a route of the whole
                                   design that did not finish; the clock
                                   tree stage's placement differs from r15's
                                   from identical inputs
r17    ``r17_release.rst``         Release 1.0: make signoff in a fresh clone
                                   of cf33f27 (input hold repaired at global
                                   route with 15 ps more margin) passes every
                                   step, SIGNOFF PASS and release verdict
                                   SIGNOFF PASS; setup +6.6 ps, hold +4.0 ps,
                                   clock 317.0 ps and 78.3 ps, idle power
                                   14.61%; the ECO's route of the whole
                                   design converged in 58 min
r18    ``r18_eco_route.rst``       ECO route trials on a routed database:
                                   the other nets held as special wiring and
                                   the full route's access points cleared,
                                   own hold buffers instead of the resizer;
                                   35 buffers routed to 0 markers in 41 s
                                   with 53,368 other nets unchanged
r19    ``r19_flow.rst``            make signoff in a fresh clone of 7c7fc4d:
                                   the release steps pass, SIGNOFF PASS for
                                   rdt_tracker (setup +2.0 ps, hold +3.4 ps,
                                   76.1 ps skew, idle power 14.57%), the
                                   clock tree stage repeats byte for byte;
                                   ECO 1 fails for want of its functional
                                   patch; DRC passes in five draws
r20    ``r20_reset_probe.rst``     The register port probe after a core
                                   reset: zero reads start by cfg_clk edge
                                   2 and the transfer by edge 6 in 79,345
                                   trials, 4 and 8 with one more cycle for
                                   each synchronizer; the Interface states
                                   four and twelve
r21    ``r21_repeat.rst``          Two full runs from one clock tree on one
                                   machine are byte-equal (three global
                                   routes too), but differ from r19 from the
                                   same tree (ECO setup +5.0 against
                                   +2.0 ps); the repeatability row stays open
====== =========================== ===========================================
