.. ===========================================================================
.. r02_stash_depth.rst : stash depth 18, placed trial netlist
.. ===========================================================================

==========================================
r02: Stash Depth and Placed Trial Netlist
==========================================

1. Choice of depth
==================

The specification sets ``STASH_DEPTH`` once, after the first synthesis, to
the value whose placed instance count comes nearest 50,000, counting the
clock tree and hold buffers as the plan's estimate does. From r01, depth
``d`` places about 55,843 - 636 x (32 - d) cells before the clock tree. The
tree and the hold buffers at the 900 macro inputs are expected to add about
3,000 cells, so the count reaches 50,000 at ``d`` = 18.1. The depth was set
to 18 in commit ``569f811``, and the testbench's stash capacity with it.

2. Run
======

RTL ``569f811`` was taken through ``make place`` with the flow at
``c22b602`` (8 threads). Clocks are ideal, flops are already scan flops, and
the clock gates are the RTL's unit gates and those that synthesis infers.

The results are given in the table below.

=================================== ============================
Figure                              Value
=================================== ============================
Synthesized cells, macros in        47,034
Flops                               10,626 (10,622 scan, 4 reset
                                    synchronizer)
Placed instances                    51,601
Of which taps and end caps          5,258
Of which cells without taps         46,334 (predicted 46,939)
Die                                 157.788 x 236.790 um
Utilization, floorplan              52.97%
Utilization, placed                 53.87%
SLVT share of logic instances       3.44% (limit 32%)
Off-list instances                  0
Setup WNS, func, slow corner        +26.4 ps, TNS 0
Run time                            synthesis 205 s, floorplan
                                    18 s, grid 4 s, global
                                    placement 655 s, detailed
                                    placement 67 s
=================================== ============================

The worst path runs from the S4 valid register through the eviction-blocking
logic to the aging unit's ``alive`` register.

::

    Startpoint: u_match.s4_valid_reg
    Endpoint: u_aging.alive[3]_reg
     4    6.5   74.7   89.0   89.0 v u_match.s4_valid_reg/QN (SDFHx1_ASAP7_75t_L)
    24   25.9  147.2   74.8  461.7 ^ _43545_/Y (NAND2x2_ASAP7_75t_SL)
    16   22.1  107.0   82.3  741.5 v place8468/Y (BUFx2_ASAP7_75t_L)
     1    1.4   17.8   36.7 1154.6 ^ _64880_/Y (OA211x2_ASAP7_75t_SL)
                              26.4   slack (MET)

The picture ``r02_placed.png`` shows the placement: the four ways on the
west edge, the window pairs on the south edge, the context table in the
north-east corner, flops in dark blue, other logic in light blue, buffers
in orange, clock gates in red and signal pins in green. The stash and the
update logic fill the channel between the two window pairs, which is the
densest region and the first place to watch for congestion at global route.

3. Not checked
==============

Clocks are ideal, so skew, the macro clock lead and hold are not in these
figures. Scan chains are not stitched. The run was not repeated at the
commit that records it.
