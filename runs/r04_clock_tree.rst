.. ===========================================================================
.. r04_clock_tree.rst : scan, clock tree and global route, first pass
.. ===========================================================================

==================================================
r04: Scan, Clock Tree and Global Route, First Pass
==================================================

1. Run
======

RTL ``569f811`` was taken from the placed database of r02 through scan
stitching, clock tree synthesis with setup and hold repair at the slow and
fast corners, and global route with repair, using the flow scripts that are
committed with this record. Detailed routing was started and had not
finished when this record was written.

2. Results
==========

The figures after each stage are given in the table below. Setup is at the
slow corner and hold at the fast corner, in the ``func`` mode with the
flow's SDC.

=============================== ================ ================
Figure                          Clock tree       Global route
=============================== ================ ================
Setup WNS                       -104.2 ps        -149.9 ps
Setup TNS                       -104.2 ps        -756.4 ps before
                                                 repair
Hold WNS                        +9.2 ps          +9.4 ps after
                                                 repair
core_clk insertion              595.0 ps         604.1 ps
core_clk skew                   168.3 ps         166.8 ps
Macro clock lead                35.5 ps mean,    43.1 ps mean
                                -45.1 to 91.8
cfg_clk insertion, skew         220.4, 20.3 ps   223.7, 17.7 ps
Instances                       64,075
Utilization                     58.14%
Global route overflow                            0
=============================== ================ ================

Scan stitching made eight chains, seven of 1,477 or 1,478 flops on
``core_clk`` and one of 281 flops on ``cfg_clk``. The chain file
``build/flow/scan_chains.txt`` lists them with their inversion parity.

3. Diagnosis
============

The one setup failure runs from the input port ``sch_rd_valid`` into the
enable of the intake unit's clock gate.

::

    Startpoint: sch_rd_valid (input port clocked by core_clk)
    Endpoint: u_gate_intake.u_icg
                            -104.2   slack (VIOLATED)

The gate sits at the top of the tree, so its clock arrives well before the
mean register arrival from which the 690 ps input budget counts, and the
enable comes straight from a port, against the interface rule that every
input is captured before any logic. Every other path meets timing, the
next worst with +0.5 ps.

The tree misses both limits. Insertion is 595 ps against 350 ps and skew
168 ps against 80 ps. Hold repair then inserted 10,097 buffers at 7,157
endpoints, most of them on scan shift paths between neighbouring flops that
see the skew, so the instance count rose by 12,474 over the placed netlist,
far above the 3,000 that the choice of ``STASH_DEPTH`` allowed for.

4. Fixes that followed
======================

The unit gates of the match and intake units are now enabled by their
registered ready instead of the port valids (commit ``ef4ba84``), which
removes the failing path. The tree needs the structure of the plan's section
7, with the register tree balanced against the gated branches and the macro
clocks hung on it, before hold repair is judged again.
