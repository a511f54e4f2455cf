.. ===========================================================================
.. r12_scan_and_tree.rst : scan order, slew margin, thread pin; the one-gate
..                         clock structure judged at the tree stage
.. ===========================================================================

=====================================================================
r12: Scan Order and Slew Margin to Global Route; One Gate per Clock
=====================================================================

1. Run
======

Run r12 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of ``c64096e`` with an empty ``build/``. Against r11 it adds the
slew and load margin of ``f1910e0``, the scan order of ``c64096e``, the
pinned thread count of ``655cd0a`` and the ECO's route retry of
``8812711``. It was stopped at the start of detailed route, four minutes
in, because the clock structure of ``3a9def4`` (section 4) had passed the
clock check at the tree stage; run r13 takes that structure through
``make signoff``. r12 keeps its figures up to global route.

The stage times are given in the table below, in seconds at 12 threads.
The tree-stage builds of section 4 ran beside it.

============================ ========
Stage                        Seconds
============================ ========
Synthesis                    219
Floorplan and power grid     28
Global placement             608
Scan                         8
Detailed placement           62
Clock tree                   555
Global route                 441
============================ ========

2. Scan order
=============

The chains are stitched on the global placement. Before ``c64096e`` the
flops behind each clock net were ordered in 5 um bands that alternate
direction, and the clock nets were taken in the same banded order of
their centroids. Now each clock net's flops are ordered as a
nearest-neighbour path improved by 2-opt, and the paths are chained end to
nearest end from the south edge and improved by 2-opt on whole paths. The
table below gives both orders on the same global placement (r12's, which
is the same database as that of the build used to write the change: the
stage repeats exactly). Each hookup hangs on a functional ``QN`` output.

=============================== ============== ==============
Figure                          Banded order   ``c64096e``
=============================== ============== ==============
Chain wire between flop centres 50,758 um      43,253 um
Hookups over 25 um              163            92
Longest hookup                  163.4 um       153.4 um
=============================== ============== ==============

The longest hookup left, 153.4 um from ``u_init.clearing_reg`` to
``u_init.quiet_done_reg``, lies inside one clock net whose two flops stand
that far apart; the order keeps a clock net's flops together because a
link between two clock branches pays the clock path's derates in hold. The
stage's log prints each chain's figures::

    scan: chain 4 core_clk  1505 flops,   5717.7 um between flops, longest hookup 153.4 um (u_init.clearing_reg to u_init.quiet_done_reg), 36 over 25 um

The commit message of ``c64096e`` gives 24% less chain wire; that figure
was wrong, and the comment in ``flow/scan.tcl`` now gives 15%.

3. Global route with the slew margin
====================================

The repair after global route now keeps a 10% margin on slew and load::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 2 nets.

The stage's summary reads no slew or load violation left, overflow 0, and
setup +0.1 ps and hold +10.0 ps in ``func``. The clock at global route is
that of the two-level structure: core_clk insertion 413.5 ps and skew
104.8 ps, macro leads 21.5 to 47.3 ps.

4. One gate on each clock path, judged at the tree stage
========================================================

``3a9def4`` merges every clock gate that sits behind another into one gate
on the ungated clock with the AND of both enables (125 gates at the
floorplan), and clones every gate that drives more than 32 registers per
placement cluster before the tree is built (92 gates into 350 more copies).
A build of ``3a9def4`` in its own folder (synthesis to the clock tree at 4
threads) and two runs of its clock tree stage at 12 threads from that
build's placed database gave the figures below, beside r12's at the same
stage. All are at the slow corner with parasitics estimated from
placement; none is routed.

================================== ================ ================
Figure (clock tree stage)          r12 (two levels) ``3a9def4``
================================== ================ ================
core_clk insertion                 404.7 ps         293.5 ps
core_clk skew, macros included     104.5 ps         60.4 ps
Mean register arrival              345.7 ps         272.3 ps
Macro leads                        18.6 to 44.3 ps  25.4 to 39.2 ps
cfg_clk insertion / skew           150.3 / 16.5 ps  168.9 / 12.2 ps
Clock gates                        171              521
``func`` setup / hold              -1.7 / +6.0 ps   +0.3 / +9.8 ps
Instances                          57,642           58,516
``make clock-check``               fails            passes
================================== ================ ================

The gate-level runs of ``signoff`` (``--only gatesim``, with a scratch
configuration naming this build's files) were started on this tree-stage
netlist to see the merged and cloned gates in simulation. All 48 runs on
the netlist passed (the 12 bench runs from three random starts and from all
ones); the run was stopped before the runs on the synthesized netlist
ended.

A register's path now runs: port and pin buffer 47 ps, four trunk levels to
159 ps, a balance buffer and a leaf to about 216 ps, the gate (about
20 ps), and two buffer levels under the gate to 255 to 293 ps. The tree
builder still starts two buffer levels under a gate of 14 to 32 registers,
which costs about 40 ps of insertion; they were left in place. The trunk
runs on the clock layers M4 to M7 at the default width: the wider rule for
the trunk was not tried.

The repair at the tree stage spent most of its time on the ``flow`` mode's
scan enable paths (``scan_en`` to the ``SE`` pins, 840 endpoints, worst
-449 ps before repair and -14.5 ps after); these paths exist only in that
mode, which leaves the test inputs free for repair, and neither sign-off
mode times them, since ``scan_en`` is constant in both.

Variants were run at the tree stage from the same placed databases, each
judged by the clock figures of its tree:

=================================================== ========== ========
Variant                                             Insertion  Skew
=================================================== ========== ========
``3a9def4``: one gate, gates cloned at the tree     293.5 ps   60.4 ps
One gate, buffers under each small gate removed     299.7 ps   82.8 ps
One gate, gates cloned before the chains (DR-33)    290.0 ps   59.1 ps
Two gates (no merge), both cloned, balanced levels  353.0 ps   83.2 ps
Two gates, unit gates not cloned, balanced levels   370.8 ps   78.0 ps
=================================================== ========== ========

Removing the tree builder's buffers under every gate after the tree was
built unbalanced the tree, so those levels stay (DR-32). With two stacked
gates the tree builder puts two buffer levels under each gate, about 65 ps
a gate with the gate itself, and insertion stays over the 350 ps cap. The
variant that clones gates before the chains are stitched kept the clock
figures and cut the hold buffers of the tree stage from 2,023 to 1,309 and
the instances from 58,516 to 57,770; the chains' longest hookup fell to
109.0 um, with 44 hookups over 25 um. Its repair at the tree stage left
``func`` setup at -40.4 ps, on a path from ``u_regs.apply_hold_reg`` into
``u_aging.alive[1]_reg`` whose capture clock arrives 38 ps before its launch
clock; global route was run on it to see whether the repair there closes it
(section 7).

A review of the structure, made from the requirements and the changed
sections alone, found that idle power is likely to fail: with one gate on
each path the tree up to about 520 gates runs while a unit is idle, where
r12's stopped at the unit gates (Design Review, DR-31, estimated at 25 to
29% of full load against 15%). The project's idle-power check measured
r12's tree-stage database at 11.79% of the workload's standard-cell power
and could not measure the new one (section 6).

5. Repeatability at a fixed thread count
========================================

The two clock tree runs of ``3a9def4`` at 12 threads from one placed
database wrote the same tree (``4_cts_tree.odb``, identical MD5) and logged
the same repair, line for line, but their final legalization differs::

    [INFO DPL-0020] Mirrored 17482 instances      (first run)
    [INFO DPL-0020] Mirrored 17480 instances      (second run)

and their ``4_cts.odb`` differ (MD5 ``74c9ea53`` and ``78e176a3``). The
second is identical to the 4-thread build's. Clock and timing figures agree
to 0.1 ps. ``optimize_mirroring`` run alone three times at 12 threads and
three times at 1 thread on the tree database gave one result (3,605
instances mirrored, identical MD5), so the difference arises only inside
the stage, after the repair has changed the database. This is OpenROAD's,
not the scripts': the same mirroring step split r09 and r11 (16,756 and
16,758). Global placement did repeat: r12 and the build used to write the
scan change gave the same placement and the same scan chains.

6. Idle power check on the new netlist
======================================

The gate-level bench of ``make idle-power`` did not build on the netlist
of ``3a9def4``'s tree stage::

    %Error: Internal Error: tb/rdt_tb.sv:232:7: ../V3Localize.cpp:210: AstVarRef not under function

The same bench builds and runs on r12's netlist of the same stage, and the
two-gate variant with cloned gates fails in the same way, so the cloned
gates bring the failure on. The workarounds tried are given in the table
below; none gives a usable dump, so the check stays failing on such
netlists.

============================================ ==================================
Verilator 5.046 build                        Outcome
============================================ ==================================
``-fno-localize``                            Segmentation fault
``-O0``                                      Verilated; the C++ had not
                                             compiled after 30 minutes
Function splitting off or coarser            Same internal error
Without tracing                              Builds (as in ``signoff``'s
                                             gate-level runs)
Tracing off for the bench files, by scope    Same internal error
or for the interface and class files alone
Tracing off for every file of the bench      Builds, but the design below the
                                             bench is untraced and the dump
                                             is empty
============================================ ==================================

``signoff``'s own gate-level runs build without tracing and passed on this
netlist (section 4).

7. Gates cloned before the chains, at global route
==================================================

The variant that clones the gates on the global placement, before the
chains are stitched (DR-33), was taken through global route (4 threads).
The repair there closed the tree stage's setup miss:

=============================== ================ ================
Figure at global route          r13 (``3a9def4``) Cloned before scan
=============================== ================ ================
Overflow                        0                0
``func`` setup / hold           +0.1 / +10.0 ps  +0.3 / +5.1 ps
core_clk insertion / skew       298.0 / 61.6 ps  297.1 / 63.0 ps
Slew repair (10% margin)        30 nets          31 nets
Hold buffers at global route    179              368
Instances                       58,755           58,198
=============================== ================ ================

This variant was built from the global placement of the ``3a9def4`` build,
whose outline had grown with the merge gates (``r13_one_gate.rst``).
