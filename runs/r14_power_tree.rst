.. ===========================================================================
.. r14_power_tree.rst : make signoff with the tree ahead of the gates built
..                      for idle power and the macro leads set in place
.. ===========================================================================

============================================================
r14: make signoff With a Power-Built Tree Ahead of the Gates
============================================================

1. Run
======

Run r14 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh
clone with an empty ``build/``. It was started at ``1504613`` and stopped
in its first clock tree stage, because the trials of section 5 changed
that stage. The clone was then moved to ``bbed9ca`` and ``make signoff``
started again in it. ``bbed9ca`` changes ``flow/settings.tcl``, which every
stage reads, so make ran every stage again from synthesis at ``bbed9ca``;
no result of the first start is used. The ECO then stopped on a fault of
its own, and the ECO and every later step ran at ``c0cd65f``, which is
``bbed9ca`` with that fix alone (section 6).

Against r13 (``3a9def4``) the run adds:

* the fixed outline (``8366984``) and the gates cloned on the global
  placement before the scan chains are stitched (``6292646``);
* the ECO's route retry and its argument fix (``8812711``, ``868c3d5``);
* a 30% slew margin at global route and a second slew repair after hold
  repair (``1504613``);
* the tree ahead of the gates on ``BUFx6f``, the gates clustered eight to a
  tree buffer, and the macro leads set by trying taps in place
  (``bbed9ca``).

The stage times are given in the table below, in seconds at 12 threads.
Trials of section 5 ran beside the clock tree stage and slowed it.

============================ ========
Stage                        Seconds
============================ ========
Synthesis                    251
Floorplan and power grid     30
Global placement             576
Scan                         6
Detailed placement           55
Clock tree                   1,243
Global route                 498
Detailed route               12,528
ECO, setup and hold passes   284
============================ ========

2. Results by stage
===================

The floorplan kept the fixed outline: die 158.220 x 237.330 um, core
153.900 x 233.010 um, 53.02% of the core at the floorplan. Scan cloned 92
of the 162 register gates into 350 more and stitched 10,816 flops on 8
chains.

============================== ================= =========================
Figure                         r13 (``3a9def4``) r14 (``bbed9ca``)
============================== ================= =========================
Die (um)                       158.274 x 237.600 158.220 x 237.330
Tree stage insertion / skew    293.5 / 60.4 ps   326.0 / 74.2 ps
Tree stage macro leads         25.4 to 39.2 ps   31.5 to 45.4 ps
Tree stage setup / hold        +0.3 / +9.8 ps    +0.1 / +10.0 ps
Hold buffers at the tree stage 2,023             1,250
Slew repair at global route    30 nets (10%)     25 nets, 15 resized (30%)
Global route insertion / skew  298.0 / 61.6 ps   334.8 / 77.2 ps
Global route macro leads       23.5 to 41.8 ps   33.7 to 45.6 ps
Global route setup / hold      +0.1 / +10.0 ps   -0.0 / +9.6 ps
Overflow                       0                 0
Instances after global route   58,755            57,769
============================== ================= =========================

The second slew repair after hold repair found 1 violation and resized 1
instance; none was left at global route.

3. The clock tree at the slow corner
====================================

The clock paths of the earliest sink, the median register and the latest
register at the tree stage (SS, parasitics estimated from placement) are
given below, arrival at each cell's output in ps::

    u_table.u_way2.u_ram/clk        251.7
      clkbuf_pin_core_clk            46.4  BUFx12f
      delaybuf_58 .. delaybuf_66     63.1 .. 184.3  9 x BUFx6f
      sram_clock_tap_4              203.5  BUFx12f
      u_table.u_way2.u_gate.u_icg   248.9  ICGx5
    u_stash.bitmap[2287]_reg/CLK    296.7
      clkbuf_pin_core_clk            46.4
      clkbuf_0 .. clkbuf_3_3__f      77.9 .. 178.5  4 x BUFx6f
      clkbuf_leaf_39                224.9  BUFx6f, 8 gates
      clock_gate_clone_154          250.0  ICGx2
      two levels under the gate     271.1, 293.1  BUFx12f
    u_intake.write_candidates[10]_reg/CLK  326.0
      trunk as above, then delaybuf_14 207.8 and clkbuf_leaf_35 248.1
      clock_gate_clone_293          272.0
      two levels under the gate     295.2, 324.5

The trunk on ``BUFx6f`` takes 125 to 132 ps for four levels, against about
112 ps on ``BUFx12f`` in r13's build. The leaf buffers ahead of the gates
drive eight gates at 48 to 64 ps of slew at SS.

4. Macro leads
==============

With ``1504613``'s rule, in which a short macro tries the six nearest
earlier taps in place (first start of this run), the leads at the tree
stage were 28.1 to 46.1 ps and skew 76.0 ps.
Trials on the same placement showed why a lead can fall short: the gate's
delay is measured at the nearest tap, and the wire from a farther tap adds
to it. A first change added a delay buffer (about 29 ps) for any lead over
45 ps; it took leads of 45.0 to 53.5 ps down to 13.5 to 24.9 ps, and the
buffers had to come out again. In ``bbed9ca`` a macro off its 40 ps by more
than 5 ps tries the six nearest taps whose arrival is within 15 ps of the
one it needs, measured in place, and a delay buffer goes in only for an
excess over half a buffer. The tree stage of r14 gave these leads::

    cts: u_intake.u_ctx.u_ram         clock  265.3 ps, lead  31.9 ps
    cts: u_table.u_way0.u_ram         clock  255.5 ps, lead  41.6 ps
    cts: u_table.u_way1.u_ram         clock  260.0 ps, lead  37.2 ps
    cts: u_table.u_way2.u_ram         clock  252.0 ps, lead  45.2 ps
    cts: u_table.u_way3.u_ram         clock  257.6 ps, lead  39.5 ps
    cts: u_window.u_win0.u_ram        clock  257.7 ps, lead  39.4 ps
    cts: u_window.u_win1.u_ram        clock  259.4 ps, lead  37.7 ps
    cts: u_window.u_win2.u_ram        clock  258.1 ps, lead  39.0 ps
    cts: u_window.u_win3.u_ram        clock  257.1 ps, lead  40.1 ps

The intake macro found no tap that brought it nearer than 31.9 ps.

5. Idle power
=============

5.1 The check on netlists with cloned gates
-------------------------------------------

``make idle-power`` builds the bench with tracing on the gate-level
netlist. On any netlist with cloned gates Verilator 5.046 stopped in
V3Localize at the bench's clock generators, two ``forever`` loops forked
from the bench's first ``initial`` block (r12 record, section 6). From
``1504613`` the two clocks run in ``initial`` blocks of their own, started
once the periods are set, and the traced build passes. The RTL bench's
twelve runs pass with the change (``make bench``), and CI passed in a
fresh clone of ``bbed9ca`` (3 of 3, 1,038 s).

5.2 Measurements
----------------

All figures below are ``make idle-power`` on a clock tree stage database
(TT Liberty, parasitics estimated from placement, macros left out), the
cell power of the ``idle`` run against that of the ``workload`` run. The
first build is the gates-cloned-before-scan build of ``6292646`` on the
global placement of ``3a9def4`` (r12 record, section 7); the others are
clock tree stages on the placement of r14's first start, at 3 threads for
64 and 128 registers a gate and 6 threads for ``bbed9ca``'s tree. That
6-thread build wrote a database byte for byte equal to r14's own tree
stage at 12 threads.

===================================== ===== ================ ========= ========= ======
Tree                                  Gates Insertion / skew Idle (mW) Work (mW) Share
===================================== ===== ================ ========= ========= ======
``BUFx12f``, fours, 32 a gate (first) 521   290.0 / 59.1 ps  3.065     12.912    23.74%
``BUFx12f``, fours, 64 a gate         310   311.3 / 66.5 ps  2.424     11.937    20.31%
``BUFx12f``, fours, 128 a gate        216   315.8 / 80.5 ps  1.943     11.536    16.84%
``BUFx6f`` ahead, eights, 32 a gate   521   326.0 / 74.2 ps  2.117     11.900    17.79%
``BUFx6f`` ahead, eights, 64 a gate   310   335.5 / 90.5 ps  1.643     11.149    14.73%
As above, arrivals balanced           310   335.3 / 74.2 ps  1.644     11.176    14.71%
===================================== ===== ================ ========= ========= ======

"Fours" and "eights" are the gates to a tree buffer ahead of the gates;
"32 a gate" is the cloning limit. The fourth row is ``bbed9ca``, the tree
of r14; the fifth is ``bbed9ca`` with ``cts_gate_fanout`` 64, and the last
adds the arrival balancing described below, both built at 3 threads.

In the first build the 226 buffers ahead of the gates took 2.35 of the
3.07 mW at idle, and the 9 running buffers under open gates 0.06 mW. Of
those 226, 108 drove exactly four gates: the tree builder takes the gates
for macro sinks and clusters them four to a buffer. In the ``bbed9ca``
build 138 buffers ahead of the gates ran at idle on ``BUFx6f`` (1.22 mW),
11 on ``BUFx12f`` (0.11 mW, the root buffers and SRAM taps) and the clock
pins of 444 closed gates took 0.27 mW.

Two further changes were judged by swapping masters on the first build's
database and reading power with its own activity, without building the
tree again (so without its balancing):

===================================== ============= ============= =========
Buffers ahead of the gates            Idle share    Latest at SS  Source
===================================== ============= ============= =========
``BUFx12f`` (as built)                23.7%         290.0 ps      521 gates
``BUFx6f``                            19.1%         313.8 ps      521 gates
``BUFx4f``                            17.9%         360.3 ps      521 gates
``BUFx6f``, 128 registers a gate      13.5%         342.3 ps      216 gates
===================================== ============= ============= =========

The build with 64 registers a gate on ``bbed9ca``'s tree (130 buffers
ahead of the gates) is the only one under 15%, and its skew of 90.5 ps is
over the 80 ps cap. Its earliest register (``u_aging.entry[259]_reg``, 245.0
ps) sits behind a gate that the tree reaches at 176.4 ps with three levels
under it, and its latest (``u_match.tail[164]_reg``, 335.5 ps) behind a gate
reached at 292.4 ps through two delay buffers of the tree builder's
balancing. The trim of the delay chains keeps that chain, because without
it those registers would arrive 14 ps before the latest register that no
chain feeds. At 16 gates to a cluster the tree builder
stopped on an assertion (``SinkClustering::findBestMatching``), with or
without a cluster diameter.

The tree builder balances each gate's subtree as a whole, and the trim of
delay chains judges a chain only against the latest register that no chain
feeds. A balancing step was therefore added after the trim: registers are
held between 35 ps below and 25 ps above their mean arrival, a delay buffer
ahead of registers that all arrive late is removed when they stay inside
that window without it, and a gate whose registers all arrive early gets a
``BUFx12f`` on its output, where the gate stops it at idle::

    cts: balance round 0, mean 301.7 ps, window 266.7 to 326.7 ps, 0 chain buffers removed, 12 gates delayed
    cts: balance round 1, mean 302.5 ps, window 267.5 to 327.5 ps, 0 chain buffers removed, 2 gates delayed
    cts: balance round 2, mean 302.6 ps, window 267.6 to 327.6 ps, 0 chain buffers removed, 0 gates delayed

With 14 gates delayed, skew fell from 90.5 ps to 74.2 ps, the macro leads
came to 35.1 to 42.4 ps, setup and hold at the tree stage were +0.3 and
+9.7 ps, and hold repair took 391 buffers (1,250 in r14). Idle power stayed
at 14.71%. This tree is the only one tried that meets idle power and the
clock limits at the tree stage, with 14.7 ps of insertion margin there. It
is the flow's head after r14 and has not been routed.

6. Detailed route and ECO
=========================

Detailed route reached 0 markers in seven passes (14,238, 1,599, 953, 30,
2, 2, 0) in 3 h 21 min at 27.4 GB peak. On the routed database with its
SPEF the clock and timing came out as given in the table below.

=================================== ================ ================
Routed figure                       r13              r14
=================================== ================ ================
core_clk insertion / skew           272.9 / 55.1 ps  303.0 / 74.2 ps
Macro leads                         14.9 to 38.2 ps  26.8 to 45.6 ps
cfg_clk insertion / skew            160.3 / 12.0 ps  165.2 / 18.5 ps
Setup / hold (flow timing)          +20.6 / -1.4 ps  -13.4 / +4.5 ps
=================================== ================ ================

Routing kept the skew at the tree stage's 74.2 ps, where r13's fell by 5.3
ps, and every lead stayed inside 40 +/- 20 ps. The worst setup path ends
at a gate enable, through ``gate_merge_123`` into ``_80637_/ENA``, whose
clock arrives at 163.0 ps against 293.1 ps at the launching register (Design
Review, DR-32)::

    u_regs.live[157]_reg/QN (SDFHx1_ASAP7_75t_L)     79.4   372.5
    _45665_/Y (AO31x2_ASAP7_75t_L)                   35.1  1075.6
    _45726_/Y (AO31x2_ASAP7_75t_R)                   34.6  1140.8
    gate_merge_123/Y (AND2x6_ASAP7_75t_SL)           33.6  1322.4
    _80637_/ENA (ICGx2_ASAP7_75t_SL)                  3.1  1361.2

The ECO's setup pass found no slew or load violation, so the 30% margin at
global route left nothing for it to route. Three threshold swaps on two
cells of that path took setup from -13.4 ps to +5.9 ps with every wire
kept::

    eco: _45726_ AO31x2_ASAP7_75t_R to AO31x2_ASAP7_75t_L, setup WNS -13.4 to -5.1 ps, TNS -38.3 to -9.0 ps
    eco: _45726_ AO31x2_ASAP7_75t_L to AO31x2_ASAP7_75t_SL, setup WNS -5.1 to -0.3 ps, TNS -9.0 to -0.3 ps
    eco: _45665_ AO31x2_ASAP7_75t_L to AO31x2_ASAP7_75t_SL, setup WNS -0.3 to 5.9 ps, TNS -0.3 to 0.0 ps

The first start of the ECO (``bbed9ca``) then stopped on signal 11: after
the third swap it read a path object that the swap's timing update had
freed. ``fc0bd33`` reads the cells from the paths before any swap and stops
once setup meets its target. That commit sits on top of the flow's head,
whose new settings would have rebuilt every stage, so the run took the fix
alone as ``c0cd65f`` (branch ``r14-eco``: ``bbed9ca`` and the ECO change).
A checkout of ``fc0bd33`` had already started synthesis again in the
clone; it was stopped before it wrote its netlist, and the synthesis stamp
was put back to ``bbed9ca``'s content and time, so make reran the ECO and
what follows only. The synthesis log of the run was overwritten by the
stopped start. The second start of the setup pass made the same three swaps
in 177 s, and the hold pass, with the fast corner alone, read +4.5 ps and
had nothing to repair (107 s).

7. Repeatability of the clock tree stage
========================================

The r12 record (section 5) found two clock tree stages at 12 threads from
one placed database writing different databases, and the pending list
held it as a fault of OpenROAD. The stage was run again on r14's placed
database with ``bbed9ca``:

============================= ======= ================================
Build                         Threads Database against r14's own
============================= ======= ================================
r14, ``make signoff``         12      (reference)
Second run, same clone        12      byte for byte equal
Trial build                   6       byte for byte equal
============================= ======= ================================

The legalizations inside the stage logged 17,130, 17,120 and 17,015
mirrored instances in both 12-thread runs, and 17,130, 17,121 and 17,015
at 6 threads; the databases written are equal all the same. The earlier
difference did not recur, and its row is taken off the pending list.

8. Checks and sign-off
======================

The final stage wrote setup +5.9 ps and hold +4.5 ps, and the cell audit
of the routed database passed (52,485 logic instances, SLVT 8.04% of them,
none off the list, fill, taps and repair buffers included). The project's
checks on the routed netlist and its SPEF gave the results below
(``r14_checks.txt``).

=============================== ========================================
Check                           Result
=============================== ========================================
Four-state reset simulation     pass
Flops behind clock gates        99.21%, pass
Idle power                      17.55% (2.066 of 11.773 mW), fail
Clock check                     core_clk 303.0 ps and 74.2 ps, leads
                                26.9 to 45.6 ps; cfg_clk 165.2 ps and
                                18.5 ps; pass
Scan shift                      8 chains, no miss, pass
Floorplan rules                 every rule passed
=============================== ========================================

``make views`` built every view from the final database, the first views
made from a routed database of this flow. The readback check of the flow's
head (``make view-check``, run from the main checkout on these views) fails
as it did on r13's views: at SS on 345 ports, the largest 270.6 ps at
``core_rst_n``, and at FF the largest 159.4 ps at ``pln1_hdr_ready``.

``signoff run`` passed 27 checks, among them electrical (no slew over the
limit, where r11 had 7 pins), slack (setup +5.9 ps, hold +4.5 ps), lvs,
drc, ir and gatesim, and failed one, goals
(``r14_signoff_summary.txt``)::

    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row rdt_tracker:goals:die_area_um2: remove the row
    SIGNOFF FAIL rdt_tracker (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die area goal itself passed (37,550 um2 against 37,551), and the
failure is the stale pending row from r13, which the clone's
``signoff/pending`` still held. The row is removed from the list. The run
recorded its figures in ``signoff.csv`` (full-load power 41.778 mW at TT).

``signoff run`` was then run again on the same build, in the same clone,
with ``--out`` in a folder of its own and ``signoff/pending`` replaced for
that run by the list without the die-area row (``r14_signoff_rerun.txt``)::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS rdt_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This verdict comes from that second ``signoff run``, not from ``make
signoff``, whose own ``signoff run`` printed SIGNOFF FAIL on the stale row.
The project's idle-power check still fails, so the design is not signed
off against every target of the specification.
