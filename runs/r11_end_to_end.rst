.. ===========================================================================
.. r11_end_to_end.rst : make signoff from a clean clone, ECO included
.. ===========================================================================

==================================================
r11: make signoff From a Clean Clone, ECO Included
==================================================

1. Run
======

Run r11 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of ``e0d287f`` with an empty ``build/``. It rebuilt every stage from
synthesis to GDS, the ECO included, then ran the project's checks, the
hand-off views and ``signoff run --record`` in one command. It took 4 h 45 min (17,117 s).

The stage times are given in the table below, in seconds at 12 threads.

============================ ========
Stage                        Seconds
============================ ========
Synthesis                    192
Floorplan and power grid     21
Global placement             634
Scan and detailed placement  61
Clock tree                   635
Global route                 492
Detailed route               10,677
ECO, setup and hold passes   325
Final                        259
GDS                          19
============================ ========

2. Results by stage
===================

Synthesis, floorplan, placement and the clock tree gave r09's figures:
47,790 cells, 52.99% at the floorplan, +17.2 ps of setup placed, 974 hold
buffers at the tree. From the clock tree's detailed placement on, the
database differs from r09's although every input was the same and the
thread count too. Its log reads ``Mirrored 16758 instances`` where r09's
read 16,756, and the rest followed from there. The flow therefore does not
repeat exactly at a fixed thread count, and this run is a second sample of
the same scripts rather than a copy of r09.

The table below sets the two samples side by side.

=================================== ================ ================
Figure                              r09 (and r10)    r11
=================================== ================ ================
Hold buffers at global route        148              140
Global route, setup / hold          +1.2 / +9.9 ps   +0.8 / +10.0 ps
Overflow                            0                0
Detailed route violations by pass   13,920 to 0 in 7 13,786 to 0 in 7
Routed, setup / hold                -5.4 / +3.5 ps   -2.2 / +5.5 ps
ECO threshold swaps                 1 (r10)          1
After the ECO, setup / hold         +2.1 / +3.5 ps   +2.9 / +5.5 ps
core_clk insertion / skew routed    386.2 / 105.9 ps 391.1 / 107.5 ps
Way 2 clock lead                    14.8 ps          19.0 ps
Logic instances routed              52,347           52,334
=================================== ================ ================

The ECO's setup pass swapped one cell on the worst path and needed no
routing::

    eco: place8966 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, setup WNS -2.2 to 2.9 ps, TNS -2.2 to 0.0 ps
    threshold swaps alone: 1 cells swapped, setup WNS 2.9 ps, 0 nets changed, 0 without a wire
    hold pass, before: hold WNS 5.5 ps (fast corner alone)
    nothing to repair

3. Sign-off
===========

``signoff run --record`` gives SIGNOFF FAIL on one check::

    FAIL  electrical   11 of 13 items passed, 268 s
            fail slew/func/SS: 7 pins over; worst u_stash.seg_count_m1[70]_reg/SI 0.3261 ns (at most 0.32), _52969_/A 0.3242 ns (at most 0.32)
            fail slew/shift/SS: 7 pins over; worst u_stash.seg_count_m1[70]_reg/SI 0.3261 ns (at most 0.32), _52969_/A 0.3242 ns (at most 0.32)
    SIGNOFF FAIL rdt_tracker (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 27 checks pass, slack among them with setup +2.9 ps at SS and
hold +5.5 ps at FF in both modes. The seven pins exceed the Liberty's
320 ps transition limit at SS by 1.8 to 6.1 ps (``r11_worst_setup.txt``
holds the sign-off report). Four of them sit on the net of
``u_aging.entry[190]_reg/QN``, an LVT ``SDFHx1`` that drives a ``MAJx2``,
an ``XNOR2x2`` and the scan input of ``u_stash.seg_count_m1[70]_reg``; the
net's slew at the driver is 323.7 ps. The design repair after global route
(``repair_design`` in ``flow/global_route.tcl``) runs without a slew margin,
so a pin that the estimate put just under the limit can cross it once the
routed wires are extracted. In r09 no pin crossed, so this miss was not
seen before. The ECO repairs setup and hold alone and does not look at
slew. A threshold swap cannot help here, since the SLVT ``SDFHx1`` is off
the cell list, and a larger flop or a buffer needs routing.

The figures of the sign-off summary are in ``r11_signoff_summary.txt`` and
``signoff.csv``, and the project's checks in ``r11_checks.txt``.

4. Open
=======

``make signoff`` ends with ``make signoff: failed: checks`` because the
clock check fails: core_clk insertion 391.1 ps and skew 107.5 ps against
the specification's 350 ps and 80 ps, and way 2's clock leads the mean
register arrival by 19.0 ps against 40 +/- 20 ps. Every other project
check passes (cell audit with SLVT at 7.01%, floorplan rules, reset
simulation, 99.21% of flops gated, idle power at 11.67%, scan shift
through all 8 chains). The placed-instance count, 52,334 logic instances,
stays over the estimate of about 50,000.

5. Fix that followed
====================

From ``f1910e0`` the design repair after global route keeps a 10% margin
on slew and load (``repair_design -slew_margin 10 -cap_margin 10``), and
the ECO's setup pass counts slew and load violations and sends any to the
resizer (``repair_design`` with a 5% margin), whose buffers it places and
routes. Neither change has been through ``make signoff``. Two stages were
run alone on r11's databases at fewer threads:

* Global route on r11's clock-tree database: the margin found 7 slew
  violations, resized 1 cell and added 12 buffers on 6 nets. Setup stayed
  at +0.8 ps and hold at +10.0 ps, and no slew or load violation was left.
* The ECO's setup pass on r11's routed database (8 threads) kept its
  threshold swap (setup +2.9 ps), then the resizer found 2 nets over the
  limit and added 4 buffers. The detailed route of the change ran its
  first pass over the whole design (308 violations at 50%, 501 at 70%,
  25 GB) and stopped after 59 minutes::

      [ERROR DRT-1231] Pin u_regs.live\[87\]_reg/SE does not have access point
      Error: eco.tcl, 338 DRT-1231

  The pin's net was not among those that the ECO changed. The ECO wrote no
  database, so with this change ``make signoff`` stops in the ECO wherever
  the routed database misses slew. A pin left without an access point
  needs its net's wires destroyed and the route run again.
