.. ===========================================================================
.. r20_reset_probe.rst : register port around a core reset
.. ===========================================================================

======================================================
r20: Register Port around a Core Reset
======================================================

1. Run
======

The Interface gave no figure for two timings of the register port after a
core reset: how late a counter read can still complete with zero and set
ZERO_READ, and when the configuration transfer after the reset starts,
which decides whether a write reaches the core with it. Run r20 is ``make
cfg-reset-probe`` in a fresh clone of ``22f8f7e``, on the released RTL. It
built in 20 s and simulated for 128 s (Verilator, zero delay, core_clk
1.25 ns, cfg_clk 10 ns).

The probe drives only the register port and the two resets, with the data
ports idle. Each trial starts from a running, configured core and varies
the reset length (3, 4, 5, 6, 7, 8, 12, 16, 24 and 40 core cycles), the
core edge on which the reset falls, and the state that the reset meets:
an idle port, an apply in flight, a counter read in flight, or an apply
written during the reset. Seven cfg_clk phases against core_clk cover one
core period. Times are counted in cfg_clk edges after R3. A read starts
at the edge that first samples ``reg_req`` high, and a write completes at
the edge that raises ``reg_ack``. The transfer is the rise of the
configuration request that the first commit after R3 answers. A read is
counted as lost when the register side answers it through its zero branch,
and STATUS.ZERO_READ, read after every trial, agreed in every trial.

2. Results
==========

The figures of each case are given in the table below.

================= ======= =========== ============== ==============
Case              Trials  Lost reads  Latest lost    Transfer start
                                      read start     edge
================= ======= =========== ============== ==============
Idle port, read   6,720   1,673       0              3 to 6
Idle port, write  11,760  none read   none read      3 to 4
Apply in flight   49,504  7,609       2              1 to 6
Read in flight    5,740   2,989       0              3 to 6
Apply in reset    5,621   98          0              1 to 5
All               79,345  12,369      2              6
================= ======= =========== ============== ==============

The worst lost read comes from an apply in flight, with resets of 3 to 7
core cycles. The register side raises the configuration request during the
reset, because its synchronizer still shows the core armed. After the
reset the core does not arm while that request is high. The register side
sees the core unarmed at edge 2 and withdraws the request at edge 3, the
core arms 28.75 ns after R3, and the register side sees it armed at edge
5. A read that starts at edge 2 is judged at edge 5 and completes with
zero. A read that starts at edge 3 is answered. The same chain starts the
transfer at edge 6, which is also the latest seen with an idle port when a
read was in flight at the reset.

Of 11,760 writes, the 4,690 that completed at or before the edge of the
transfer's start, at edge 4 at the latest, were carried by it. Writes
planned for edges 5 and 6 waited for the transfer's answer and completed at
edge 7 or later, and none of the 7,070 writes that completed after the
start was carried. Each of those took effect with a later apply, and every
written value read back. Every value written before a reset, in the two
apply cases, reached the core. The core captured the shadow registers
127,031 times, never less than 2.537 ns after a change.

The same probe on the patched RTL of ECO 1 (``PROBE_FILES`` from ``make
eco1-src``) gave the same figures.

3. Allowance and bounds
=======================

Zero-delay simulation resolves each synchronizer in two cycles of its
clock. In silicon a synchronizer can take one more. The worst path of both
figures holds three crossings in series: the core's armed level falling
into cfg_clk, the withdrawn request into core_clk, and the armed level
rising into cfg_clk. The middle crossing ends at most 3.75 ns after a
cfg_clk edge, so one more core cycle there moves no cfg_clk edge. Each of
the other two can add one edge, so the figures become 4 and 8 edges. The
Interface, section 5.4, states four ``cfg_clk`` cycles for a read that may
still complete with zero, which the allowance reaches exactly, and section
5.3 states twelve for the transfer. The probe holds its results to these
bounds, and with bounds of 1 and 5 it printed ``PROBE FAIL: zero-read edge
2 above 1; transfer edge 6 above 5; 1344 contradictions`` and exited 1.

4. Not checked
==============

* Metastability itself, which only the reasoning of section 3 covers.
* Traffic on the data ports, and a register reset that meets a core reset.
* The 2,048-cycle clear after each reset, which the probe does not wait
  for. In the register file the clear drives only the STATUS bits.
* The probe runs outside the bench, so coverage and mutants do not see it.
