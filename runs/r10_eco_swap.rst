.. ===========================================================================
.. r10_eco_swap.rst : threshold swaps on the database close setup
.. ===========================================================================

==========================================
r10: ECO by Threshold Swap, SIGNOFF PASS
==========================================

1. Cause and fix
================

Run r09 routed with no marker and missed setup by 5.4 ps at SS on one path,
``u_window.last_done_reg`` into way 0's ``wd_in[57]``. Its ECO did not
complete. The resizer's threshold swap (``repair_timing -sequence
vt_swap``) goes through the global router's change tracking: inside an
incremental window the router took the swapped cell's 4 nets as changed and
dropped their wires, and outside one it stopped the session (signal 11 in
``addDirtyNet``). The detailed route that followed ran its first pass over
the whole design for one cell.

A faster flavour of an ASAP7 cell has the same footprint and pin shapes, so
a threshold swap needs no routing. From ``e0d287f`` the ECO makes such swaps
on the database itself (``dbInst::swapMaster``), with the router never
loaded. The cells of the failing setup paths at SS are tried in path order,
each with its faster listed flavours (RVT to LVT to SLVT). A swap stays when
it lowers the total negative slack without lowering the worst slack or
taking hold at FF below its floor (the smaller of 4 ps and the hold slack
before the ECO), and otherwise the cell takes back its master. The ECO
stops once setup has 2 ps of margin. The stage then checks that no net
changed and none lost its wire, and fails if one did. The resizer, with
placement and routing, remains for what swaps cannot close and for hold.

2. Run
======

The r09 clone was fast-forwarded to ``e0d287f``, which changes
``flow/eco.tcl`` and ``signoff/pending`` alone, and ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` was run in it. The stage stamps hash their inputs,
so make reran the ECO and everything after it on r09's routed database and
left the earlier stages as they were. The run took 90 minutes.

ECO lines from ``build/flow/5_eco_setup.log`` and the two summaries::

    eco: _79771_ AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_L, setup WNS -5.4 to 2.1 ps, TNS -5.4 to 0.0 ps
    eco: swap round 1, 1 swaps kept, setup WNS 2.1 ps
    threshold swaps alone: 1 cells swapped, setup WNS 2.1 ps, 0 nets changed, 0 without a wire
    hold pass, before: hold WNS 3.5 ps (fast corner alone)
    nothing to repair

The setup pass took 210 s and the hold pass 137 s, against a stopped
detailed route in r09.

3. Results
==========

``signoff run --record`` on the final database gives SIGNOFF PASS:

    SIGNOFF PASS rdt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below sets the figures against r09.

=============================== ================ ================
Figure                          r09              r10
=============================== ================ ================
Setup WNS at SS, sign-off       -5.4 ps          +2.1 ps
Hold WNS at FF, sign-off        +3.5 ps          +3.5 ps
Sign-off slack check            open (35 of 36)  pass (36 of 36)
Threshold swaps in the ECO      none landed      1 (RVT to LVT)
SLVT share                      7.01%            7.01%
Power on the workload at TT     40.72 mW         40.72 mW
IR drop                         1.80%            1.80%
=============================== ================ ================

The worst setup path at SS now ends in way 3's ``wd_in[54]`` at +2.1 ps
(``r10_worst_setup.txt``). The full summary is in
``r10_signoff_summary.txt`` and the project's checks in ``r10_checks.txt``.

4. Open
=======

``make signoff`` still ended with ``make signoff: failed: checks``, because
the clock check fails as in r09. The tree is the same: core_clk insertion
386.2 ps and skew 105.9 ps against 350 ps and 80 ps, and way 2's clock
leads the mean register arrival by 14.8 ps against 40 +/- 20 ps. A probe of
the routed tree at SS gave register arrivals from 280.3 ps to 386.2 ps, with
1,388 sinks after 350 ps. The deepest branches cross two clock gates (the
unit gate and the register bank's gate) and eleven buffers. The latest
sinks (383 to 386 ps, ``u_window.last_bitmap``) sit under one buffer whose
net carries 56.2 fF at 61.5 ps of slew after the leaf splits. The earliest
(280 to 288 ps, ``u_table.valid``) sit under trimmed delay chains. The
placed-instance count (52,347 logic instances) is also unchanged.

This run reused r09's stages up to the routed database. It does not show
that ``make signoff`` passes from a clean clone in one command, which needs
a run of its own.
