# Lungfish-RDT read tracker

`rdt_tracker` is the reliable-datagram read tracker of an 800G NIC. It gives
each read descriptor from the transmit scheduler a message ID from a
per-destination context, files the message in a four-way hashed table with an
overflow stash, and matches the response headers that arrive on two fabric
planes. Every header leaves as one placement descriptor for the DMA write
engine, and completions and retransmit requests go back to the scheduler. The
block is flat, with nine SRAM macros, and is implemented on ASAP7 with a
restricted cell list at 800 MHz.

<img src="runs/r08_global_route_small.png" alt="Placed design after global route, run r08" width="300">

The picture is the design of run r08 after global route: ways on the west
edge, the two window pairs as columns with the update logic between them,
the context table in the north-east corner.

## State

The design is **not signed off**. The RTL is frozen at commit `5cab07f`
(specification, section 13.5) with the outline fixed at 158.220 x
237.330 um. Run r08 took that RTL with the flow of `11f03b8` from a clean
clone through every stage to a routed database (detailed routing converged
to 8 markers), then through the final stage and GDS on a copy of that
database in place of the ECO, which was not run. `signoff run` on it ends
SIGNOFF OPEN: 25 checks pass, among them LVS, electrical, gatesim,
equivalence, IR drop, power and record, with setup +9.2 ps at SS, and four
stay open in `signoff/pending`: routing (the 8 markers, at SRAM abutments
and the clock pin), DRC (one deck rule on the power grid's M6 via pads),
slack (hold -0.8 ps at FF on one port path) and clocks (60.3 ps of clock
slew on 2 pins against 60 ps). `make signoff` has yet to run to its end in
one command (`runs/r08_clean_route.rst` says how r08 was finished). CI
passes in a fresh clone of `5549d05`. Each figure below names its run, and
the runs are in `runs/index.rst`.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns | +9.2 ps routed, extracted | r08, `signoff` | met |
| Hold at FF | 8 ps uncertainty | -0.8 ps on one port path (`sch_rd_desc[44]`), met elsewhere in both modes | r08, `signoff` | missed by 0.8 ps |
| Clock insertion, skew | 350 ps, 80 ps | 365.2 ps, 92.1 ps routed with the macros counted | r08, `make clock-check` | missed |
| Macro clock lead | 40 +/- 20 ps | 4.4 to 48.8 ps; ways 0 and 1 at 4.4 and 19.8 ps | r08, `make clock-check` | missed on two macros |
| Clock slew at TT | 60 ps | 60.3 ps on 2 of 10,816 pins | r08, `signoff` | missed by 0.3 ps |
| cfg_clk, scan shift | 10 ns | cfg_clk insertion 187.9 ps, skew 20.0 ps; shift setup +3.38 ns, hold as in func | r08 | met but for the hold path above |
| Port budgets | 500 / 560 / 690 ps, 4 ns | `sdc` and `constrained` pass, port skew 38.9 ps | r08, `signoff` | met |
| Response rate | 2.0 cycles per header | 2.000 | bench `workload` at `5cab07f` | met |
| Read rate | 2.0 cycles per read | 2.000 | bench `workload` at `5cab07f` | met |
| Header to placement latency | 8 cycles | 8 | bench `latency` at `5cab07f` | met |
| Flops behind clock gates | 90% | 99.21% | `make gating-share`, r08 routed | met |
| Idle standard-cell power | 15% of full load | 12.13% of the workload's (TT, routed netlist with its SPEF) | `make idle-power`, r08 routed | met |
| SLVT share | 32% of instances | 7.14% | cell audit of the routed database, r08 | met |
| Off-list instances | 0 | 0, fill, taps and repair buffers included | cell audit of the routed database, r08 | met |
| Static IR drop | 3% per rail | 1.72% | `signoff` ir, r08 | met |
| Starting utilization, outline | 53%, 2:3 portrait | 52.99%, 158.220 x 237.330 um; 55.93% routed | r08 | met |
| Placed instances | about 50,000 | 51,845 logic instances routed, 57,122 with taps at global route | r08 | over by the taps and hold buffers |
| Four-state reset, control outputs | no unknown | none | `make reset-sim` on the RTL of `5cab07f` | met |
| Scan shift through every chain | no mismatch | 8 chains, 10,816 flops of the routed netlist, no mismatch | `make scan-shift`, r08 routed | met |
| Full-load power | | 40.60 mW on the workload at TT | `signoff` power, r08 | figure |

The open items are listed in `signoff/pending`. The run records say what
was run on which database, `runs/r08_signoff_summary.txt` holds the
sign-off summary, and `runs/signoff.csv` the recorded figures of r08.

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
| `make signoff` | Every stage to GDS, the project's checks on the routed netlist, the views, then `signoff run` |
| `make model` | The Murphi models of the protocol and the response pipeline, six runs (needs the Debian package `rumur`; not run in CI) |
