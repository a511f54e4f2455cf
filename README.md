# Lungfish-RDT read tracker

`rdt_tracker` is the reliable-datagram read tracker of an 800G NIC. It gives
each read descriptor from the transmit scheduler a message ID from a
per-destination context, files the message in a four-way hashed table with an
overflow stash, and matches the response headers that arrive on two fabric
planes. Every header leaves as one placement descriptor for the DMA write
engine, and completions and retransmit requests go back to the scheduler. The
block is flat, with nine SRAM macros, and is implemented on ASAP7 with a
restricted cell list at 800 MHz.

<img src="runs/r14_routed_small.png" alt="Routed design, run r14" width="300">

The picture is the routed design of run r14: ways on the west edge, the two window pairs as columns with
the update logic between them, the context table in the north-east corner.

## State

The design is **not signed off against every target**: idle power misses its 15%. The RTL is frozen at commit `5cab07f`
(specification, section 13.5) with the outline fixed at 158.220 x
237.330 um. Every stage of `make signoff` runs at one pinned thread count
(12), and `make signoff` refuses another.

Every register and macro clock passes exactly one clock gate (specification,
section 8.1). The part of the tree ahead of the gates runs while the block
is idle, so from `bbed9ca` it is built on `BUFx6f` with the gates clustered
eight to a tree buffer, and each SRAM clock is hung on the tap that brings
its lead nearest 40 ps, tried in place. The idle-power check builds again on
netlists with cloned gates since the bench's clocks run in processes of
their own (`1504613`).

Run r14 is `make signoff` in a fresh clone (`runs/r14_power_tree.rst`).
Every stage up to detailed route ran at `bbed9ca`; the ECO stopped on a
fault of its own there, and the ECO and every later step ran at `c0cd65f`,
which is `bbed9ca` with the ECO fix alone (branch `r14-eco`). It routed to
0 markers in seven passes. On the routed database the clock check passes:
core_clk insertion 303.0 ps and skew 74.2 ps against 350 and 80 ps, every
macro lead between 26.9 and 45.6 ps, inside 40 +/- 20 ps. The 30% slew
margin at global route left no slew violation after routing, so the ECO
closed setup with three threshold swaps (-13.4 to +5.9 ps) and routed
nothing; hold is +4.5 ps at FF. Reset simulation, gated-flop share, the
clock check, scan shift and the floorplan rules pass; idle power fails.
`signoff run` passed 27 checks (electrical, slack, lvs, drc, ir and
gatesim among them) and failed goals only because `signoff/pending` still
held r13's die-area row, whose goal now passes (37,550 um2 against 37,551);
the row is removed (`runs/r14_signoff_summary.txt`). `signoff run` on the
same build with that row taken out printed SIGNOFF PASS (29 passed;
`runs/r14_signoff_rerun.txt`). That verdict is from a second `signoff run`,
not from `make signoff` itself, and idle power still misses its target.

Idle power is the open conflict of this structure. On r14's routed
netlist it measures 17.55% of full-load cell power against 15% (`make
idle-power`, TT, with the SPEF). The head of `main` clones gates to 64
registers instead of 32 (310 gates instead of 521) and balances the
register arrivals about their mean; a trial build on r14's placement
measured 14.71% with 335.3 ps of insertion and 74.2 ps of skew at the tree
stage, and 343.9 ps and 80.7 ps at global route. That tree has not been
detail-routed or signed off.

The hand-off views have a readback check (`make view-check`), which
`make signoff` now runs after `make views`. The Liberty models take their
structure from `write_timing_model` and every setup, hold and
clock-to-output value from the block's own derated timing at the corner
(integration notes, section 7). Built so from r14's routed database, both
models pass the check: the top's port slacks lie within -2.9 to +7.1 ps of
the block's, against a tolerance of 10 ps. Before, the models were
optimistic by up to 230 ps at the reset inputs at SS and 129 ps of hold at
outputs at FF.

The clock tree stage now repeats exactly: two runs at 12 threads and one at
6 threads from r14's placed database wrote byte-identical databases.
CI passes in fresh clones of `bbed9ca`, `f0c0898` and `5b1b48a` (3 of 3 each); the commits after `5b1b48a` change documents and run records only. `make
model` on the frozen RTL repeats the recorded model results (specification,
section 13.4).

The figures below come from the runs that they name.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns | +5.9 ps after the ECO's threshold swaps (-13.4 ps routed, at a gate enable) | r14, `signoff` slack | met |
| Hold at FF | 8 ps uncertainty | +4.5 ps | r14, `signoff` slack | met |
| Clock insertion, skew | 350 ps, 80 ps | 303.0 ps, 74.2 ps at SS with the macros counted (r11: 391.1, 107.5 ps) | r14, `make clock-check` on the routed database | met |
| Macro clock lead | 40 +/- 20 ps | 26.9 ps (way 1) to 45.6 ps (way 0); r13 had 15.0 ps | r14, `make clock-check` | met |
| Clock slew at TT | 60 ps | within the limit (`signoff` clocks passes) | r14, `signoff` | met |
| Data slew at SS (Liberty) | 320 ps | no violation after routing (25 nets buffered at a 30% margin at global route); r13 had 4 nets over at 10% | r14 ECO, flow timing | met, not signed off |
| cfg_clk, scan shift | 10 ns | cfg_clk insertion 165.2 ps, skew 18.5 ps routed | r14 | met |
| Port budgets | 500 / 560 / 690 ps, 4 ns | `sdc` and `constrained` pass | r14, `signoff` | met |
| Response rate | 2.0 cycles per header | 2.000 | bench `workload` at `5cab07f` | met |
| Read rate | 2.0 cycles per read | 2.000 | bench `workload` at `5cab07f` | met |
| Header to placement latency | 8 cycles | 8 | bench `latency` at `5cab07f` | met |
| Flops behind clock gates | 90% | 99.21% | `make gating-share`, r14 routed | met |
| Idle standard-cell power | 15% of full load | 17.55% routed (2.066 of 11.773 mW); 14.71% with the head's tree in a tree-stage trial; r11 measured 11.67% with two gate levels | `make idle-power`, r14 routed; trial | missed |
| SLVT share | 32% of instances | 8.04% of 52,485 logic instances | cell audit of the routed database, r14 | met |
| Off-list instances | 0 | 0, fill, taps and repair buffers included | cell audit of the routed database, r14 | met |
| Static IR drop | 3% per rail | `signoff` ir passes (r11: 1.80% VDD, 1.70% VSS) | `signoff` ir, r14 | met |
| Outline, starting utilization | 158.220 x 237.330 um (locked 37,551 um2), 53% | 158.220 x 237.330 um (37,550 um2), 53.02% at the floorplan | r14, `signoff` goals | met |
| Placed instances | planned size 52,334 (specification section 12; estimated at about 50,000) | 52,485 logic instances routed | r14 cell audit | 0.3% over the planned size |
| Routing, DRC | no marker | 0 router markers after 7 passes; `signoff` drc and lvs pass | r14 | met |
| Four-state reset, control outputs | no unknown | none | `make reset-sim`, r14 | met |
| Scan shift through every chain | no mismatch | 8 chains, 10,816 flops of the routed netlist, no mismatch | `make scan-shift`, r14 routed | met |
| Full-load power | | 41.78 mW on the workload at TT | `signoff` power, r14 | figure |

The open items are listed in `signoff/pending`. The run records say what
was run on which database. The last sign-off summary is r14's
(`runs/r14_signoff_summary.txt`, with `runs/r14_checks.txt` and the
recorded figures in `runs/signoff.csv`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | Self-checking testbench and its reference model |
| `model/` | Murphi models of the message protocol and the response pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Cell-list script and audit, floorplan rule check, CI, layout picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Building

The flow needs the installed tools only: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus, KLayout, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off. `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants under `signoff`, the flow through global placement with its checks, the floorplan rules and `signoff --early` |
| `make bench` | Every testbench run, built directly with Verilator |
| `make test` | Bench, coverage and mutants under `signoff` |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | Flow stages; each saves a database and reruns only when its inputs' content changes |
| `make checks` | The project's own checks: four-state reset simulation, gated-flop share, idle power, clock skew and insertion, scan shift through every chain |
| `make views` | Hand-off views from the final database: abstract LEF, Liberty timing model of each corner, SPEF, SDC of each mode, scan and final netlists, GDS |
| `make view-check`, `view-check-bad` | The views read back into an empty top and compared with the block's own port slacks and pin places; the second runs the check on two corrupted copies, which must fail |
| `make signoff` | Every stage to GDS at THREADS=12, the project's checks on the routed netlist, the views, then `signoff run` |
| `make model` | The Murphi models of the protocol and the response pipeline, six runs (needs the Debian package `rumur`; not run in CI) |
