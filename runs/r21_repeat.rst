.. ===========================================================================
.. r21_repeat.rst : two full runs from one clock tree
.. ===========================================================================

======================================================
r21: Two Full Runs from One Clock Tree
======================================================

1. Run
======

r19 showed that the clock tree stage repeats byte for byte once its
legalization leaves out ``optimize_mirroring``, but the global route stage
still mirrors, and no second run after the tree was made. Run r21 is the
flow of ``46214f8`` (the release stages unchanged since ``7c7fc4d``, r19's
flow) in a fresh clone on a replaced machine (15 cores), at THREADS=12,
with the probe runs of r20 (4 threads) beside the first detailed route. ``make cts`` built the
tree, ``make global-route`` ran three times from it, and ``make gds`` then
ran twice from the same ``4_cts.odb``, the second time in a copy of the
folder with every later output removed.

The stage times of the first run are given in the table below, in seconds.

============================ ======== ========
Stage                        Run 1    Run 2
============================ ======== ========
Synthesis                    91
Global placement             229
Clock tree                   592
Global route                 349      374
Detailed route               4,256    4,171
ECO, setup and hold passes   182      134
Final and GDS                109      94
============================ ======== ========

2. Results
==========

The outputs are compared by sha256 in the table below. The SPEF files
differ only in their ``*DATE`` line, and the GDS files only in the dates of
their library and structure records, so those are compared with the dates
set to zero.

================================ =================== =====================
Output                           r21, both runs      Against r19
================================ =================== =====================
``3_place.odb``                  ``02db51b6...``     equal
``4_cts.odb``                    ``affed87b...``     equal
``5_grt.odb`` (three runs)       ``e90f7194...``     r19 kept no hash
``5_route.odb``                  ``9d5cf845...``     r19 kept no hash
``6_final.odb``, ``6_final.v``,  equal in both runs  r19 kept no hash
``6_final.def``
``6_final.spef`` without date    ``bdcf13d2...``
``6_final.gds`` without dates    ``1f8f82c4...``
================================ =================== =====================

The global route stage mirrored 16,951 and then 17,234 cells in each of its
three runs. Global route had no overflow, and the detailed route ended with
0 markers in both runs.

From the same ``4_cts.odb``, r21 and r19 did not reach the same routed
design. The ECO's setup pass read +5.0 ps in r21 and +2.0 ps in r19, and
the hold pass at the fast corner alone +4.2 ps against +3.4 ps. Since r19
kept no hash after the clock tree, the stage at which the two first
differ is not known. The flow's release stages did not change between the
two, so the difference comes from the machine or the session:
``optimize_mirroring`` in the global route stage, whose order follows
memory addresses, is the known candidate.

3. Result for the open item
===========================

On one machine the flow repeats from the clock tree to the GDS: three
global routes and two full runs agreed byte for byte. Across the replaced
machine it did not repeat, so a rebuild of the release from its commit
gives a database that differs from r17's and r19's, with its own figures.
The ``repeatability`` row of ``signoff/pending`` stays open with these
figures. Not run: ``signoff run`` on r21's GDS, and the project's checks;
no release was made from this run.
