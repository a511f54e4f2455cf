# Lungfish-RDT read tracker

`rdt_tracker` is the reliable-datagram read tracker of an 800G NIC. It gives
each read descriptor from the transmit scheduler a message ID from a
per-destination context, files the message in a four-way hashed table with an
overflow stash, and matches the response headers that arrive on two fabric
planes. Every header leaves as one placement descriptor for the DMA write
engine, and completions and retransmit requests go back to the scheduler. The
block is flat, with nine SRAM macros, and is implemented on ASAP7 with a
restricted cell list at 800 MHz.

<img src="runs/r13_routed_small.png" alt="Routed design, run r13" width="300">

The picture is the routed design of run r13: ways on the west edge, the two window pairs as columns with
the update logic between them, the context table in the north-east corner.

## State

The design is **not signed off**. The RTL is frozen at commit `5cab07f`
(specification, section 13.5) with the outline fixed at 158.220 x
237.330 um. Every stage of `make signoff` runs at one pinned thread count
(12), and `make signoff` refuses another.

The clock now passes exactly one gate on each path: the floorplan merges
each group gate that sat behind its unit's gate into one gate with the AND
of both enables, and every gate that drives more than 32 registers is
cloned per placement cluster (specification, section 8.1). At the tree
stage this gives core_clk insertion 293.5 ps and skew 60.4 ps against the
350 ps and 80 ps limits, where the two-level structure gave 404.7 and
104.5 ps (`runs/r12_scan_and_tree.rst`). Its cost is idle power. With one
gate on each path the tree up to about 520 gates runs while a unit is idle,
and a review of the structure estimates idle power at 25 to 29% of full
load against 15% (design review, DR-31). The project's idle-power check
cannot measure it: Verilator 5.046 stops with an internal error while
building the traced gate-level bench on any netlist with cloned gates, so
the check fails there. Two stacked gates, cloned and balanced, stay over the
insertion cap at the tree stage (353.0 ps and 370.8 ps).

Run r13 is `make signoff` from a clean clone of `3a9def4`, the first
commit with one gate on each path (`runs/r13_one_gate.rst`). It routed to
0 markers in 5 passes with core_clk insertion 272.9 ps and skew 55.1 ps on
the routed database, so the clock check's insertion and skew pass; way 1's
macro clock leads by 15.0 ps, under the 20 ps floor of its window, and the
check fails on that lead. Routed setup is +20.6 ps and hold -1.4 ps at FF
before the ECO. The scan chains are now ordered for short hookups
(`c64096e`) and the repair after global route keeps a 10% slew margin
(30 nets buffered in r13), yet 4 nets crossed the slew limit once routed.
The ECO buffered them, and its route stopped at once on a fault of its own
retry code (fixed in `868c3d5`). `make signoff` was started again from the
ECO in the same clone, and its route of 8 buffers ran a first pass over
the whole design in 54 minutes that left 1,767 violations; the run was
stopped there, so r13 has no final database and no sign-off. r13's
floorplan also sized its die again from the netlist, which the merge gates
had grown, so its outline exceeds the locked die area; the flow keeps the
fixed outline from `8366984`. The flow at the head of `main` adds that fix,
the gate cloning before scan stitching (`6292646`) and the ECO fix, none of
them through `make signoff`. CI passes in a fresh clone of `553e48f`
(3 of 3); the commits after it change documents and run records only.

The repetition of the clock tree stage at 12 threads from one placed
database gives the same tree and the same repair but a different final
legalization (17,482 or 17,480 instances mirrored), so the flow does not
repeat exactly; this is OpenROAD's and stands in `signoff/pending`. The
figures below come from the runs that they name.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns | +20.6 ps routed, before the ECO (a gate enable from `sch_rd_valid`); r11 sign-off +2.9 ps | r13 routed, flow timing | met, not signed off |
| Hold at FF | 8 ps uncertainty | -1.4 ps routed, before the ECO's hold pass; r11 sign-off +5.5 ps | r13 routed, flow timing | open |
| Clock insertion, skew | 350 ps, 80 ps | 272.9 ps, 55.1 ps routed at SS with the macros counted (r11: 391.1, 107.5 ps) | r13, `make clock-check` on the routed database | met |
| Macro clock lead | 40 +/- 20 ps | 15.0 to 38.2 ps; way 1 at 15.0 ps, way 0 at 20.4 ps | r13, `make clock-check` | missed on one macro |
| Clock slew at TT | 60 ps | 34.8 ps | r11, `signoff` | met in r11 |
| Data slew at SS (Liberty) | 320 ps | 4 nets over after routing, buffered by the ECO (r11: 7 pins over by up to 6.1 ps) | r13 ECO | open |
| cfg_clk, scan shift | 10 ns | cfg_clk insertion 160.3 ps, skew 12.0 ps routed | r13 | met |
| Port budgets | 500 / 560 / 690 ps, 4 ns | `sdc` and `constrained` pass, port skew 43.6 ps | r11, `signoff` | met in r11 |
| Response rate | 2.0 cycles per header | 2.000 | bench `workload` at `5cab07f` | met |
| Read rate | 2.0 cycles per read | 2.000 | bench `workload` at `5cab07f` | met |
| Header to placement latency | 8 cycles | 8 | bench `latency` at `5cab07f` | met |
| Flops behind clock gates | 90% | 99.21% | `make gating-share`, r11 routed | met in r11 |
| Idle standard-cell power | 15% of full load | not measurable on the one-gate netlist (Verilator internal error); estimated at 25 to 29% (DR-31); r11 measured 11.67% with two levels | r12, r13 | open |
| SLVT share | 32% of instances | 7.01% | cell audit of the routed database, r11 | met in r11 |
| Off-list instances | 0 | 0, fill, taps and repair buffers included | cell audit of the routed database, r11 | met in r11 |
| Static IR drop | 3% per rail | 1.80% (VDD), 1.70% (VSS) | `signoff` ir, r11 | met in r11 |
| Outline, starting utilization | 158.220 x 237.330 um (locked 37,551 um2), 53% | r13's floorplan sized a larger die, 158.274 x 237.600 um; the flow from `8366984` keeps the fixed outline at 53.02% | r13; floorplan of `8366984` | missed in r13, fixed in the flow |
| Placed instances | planned size 52,334 (specification section 12; estimated at about 50,000) | 53,475 logic instances routed (clones, merge gates and hold buffers added) | r13 | 2.2% over the planned size |
| Routing, DRC | no marker | 0 router markers after 5 passes | r13 | met, `signoff` not run |
| Four-state reset, control outputs | no unknown | none | `make reset-sim`, r11 | met in r11 |
| Scan shift through every chain | no mismatch | 8 chains, 10,816 flops of the routed netlist, no mismatch | `make scan-shift`, r11 routed | met in r11 |
| Full-load power | | 40.72 mW on the workload at TT | `signoff` power, r11 | figure |

The open items are listed in `signoff/pending`. The run records say what
was run on which database. The last sign-off summary is r11's
(`runs/r11_signoff_summary.txt`, with `runs/r11_checks.txt` and the
recorded figures in `runs/signoff.csv`); r13 has not reached sign-off.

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
| `make signoff` | Every stage to GDS at THREADS=12, the project's checks on the routed netlist, the views, then `signoff run` |
| `make model` | The Murphi models of the protocol and the response pipeline, six runs (needs the Debian package `rumur`; not run in CI) |
