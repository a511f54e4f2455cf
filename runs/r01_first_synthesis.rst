.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis and placement, depth 32
.. ===========================================================================

=====================================
r01: First Synthesis and Placement
=====================================

1. Run
======

The whole RTL at ``STASH_DEPTH`` = 32 (commit ``f785c53``) was synthesized
and placed with the flow scripts that were committed later as ``c22b602``.
A second synthesis at ``STASH_DEPTH`` = 16 was run with the same script and
``read_slang -G STASH_DEPTH=16``, to measure the cost of one stash entry.
Clocks are ideal.

2. Results
==========

The counts are given in the table below. Placed cells leave out the 5,753
tap cells and the nine macros.

============================= =============== ===============
Figure                        Depth 32        Depth 16
============================= =============== ===============
Synthesized cells, macros in  56,242          46,068
Cell area after synthesis     7,914 um2       6,228 um2
Placed cells                  55,843          not placed
Die (um)                      164.3 x 246.5
Utilization, floorplan        52.96%
Utilization, placed           54.06%
Setup WNS, func, slow corner  +21.9 ps
============================= =============== ===============

One stash entry costs (56,242 - 46,068) / 16 = 636 cells, more than the
plan's 500 because every entry holds its own 128-bit bitmap with its update
logic.

The worst path at depth 32 runs from the S1 key register through the stash
compare tree to the address of window macro ``u_win2``, with 21.9 ps left.

::

    Startpoint: u_match.s1_key[23]_reg
    Endpoint: u_window.u_win2.u_ram
     1    0.8   24.3   53.3   53.3 v u_match.s1_key[23]_reg/QN (SDFHx1_ASAP7_75t_L)
     ...
     1   26.1   23.1   43.3 1090.2 v place10438/Y (BUFx10_ASAP7_75t_L)
               110.2   47.9 1138.1 v u_window.u_win2.u_ram/addr_in[5] (fakeram_256x128)
                              21.9   slack (MET)

3. Decision
===========

The depth is chosen in r02 from these counts.
