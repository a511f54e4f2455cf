# Lungfish-RDT read tracker

`rdt_tracker` is the reliable-datagram read tracker of an 800G NIC. It gives
each read descriptor from the transmit scheduler a message ID from a
per-destination context, files the message in a four-way hashed table with an
overflow stash, and matches the response headers that arrive on two fabric
planes. Every header leaves as one placement descriptor for the DMA write
engine, and completions and retransmit requests go back to the scheduler. The
block is flat, with nine SRAM macros, and is implemented on ASAP7 with a
restricted cell list at 800 MHz.

<img src="runs/r07_global_route_small.png" alt="Placed design after global route, run r07" width="300">

The picture is the design of run r07 after global route: ways on the west
edge, the two window pairs as columns with the update logic between them,
the context table in the north-east corner.

## State

The design is **not signed off**. The RTL is frozen at commit `5cab07f`
(specification, section 13.5) with the outline fixed at 158.220 x
237.330 um. At that commit the testbench passes all twelve runs under
`signoff` (lock, design, bench, coverage 97.6% of lines and 96.7% of
branches, mutants 30 of 30 and 18 of 20), and CI passes in a fresh clone of
`e2ea21e`. The flow of `8475dec` has taken that RTL to a routed database
(run r07): two detailed-route passes leave 3,738 markers, and the ECO could
not route its repair. `signoff run` on that database before the ECO passed
21 checks, IR drop and equivalence among them, and failed routing, DRC, LVS
(the router's shorts), slack, clock slew, one slew pin and gatesim. The
gatesim failure was a bench fault at power-up; with the bench fixed, gatesim
passes 24 of 24 on the synthesized and routed netlists. Each figure below names its run, and the
runs are in `runs/index.rst`.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns | -29.4 ps routed, extracted; the ECO's repair reached +0.083 ps but was not routed | r07 | missed |
| Hold at FF | 8 ps uncertainty | +6.2 ps in func; -6.1 ps in shift from `cfg_rst_n` | r07 | missed in shift |
| Clock insertion, skew | 350 ps, 80 ps | 370.4 ps, 82.1 ps routed | r07, `make clock-check` | missed |
| cfg_clk, scan shift | 10 ns | cfg_clk insertion 150.1 ps, skew 19.4 ps; shift timed by `signoff` with the one hold miss above | r07 | missed |
| Port budgets | 500 / 560 / 690 ps, 4 ns | port skew within limits at SS and TT, `sdc` and `constrained` pass | r07 | met on the routed database |
| Response rate | 2.0 cycles per header | 2.000 | bench `workload` at `5cab07f` | met |
| Read rate | 2.0 cycles per read | 2.000 | bench `workload` at `5cab07f` | met |
| Header to placement latency | 8 cycles | 8 | bench `latency` at `5cab07f` | met |
| Flops behind clock gates | 90% | 99.21% | `make gating-share`, r07 routed | met |
| Idle standard-cell power | 15% of full load | 11.53% (1.214 mW idle against 10.528 mW on the workload, TT, routed netlist with its SPEF) | `make idle-power`, r07 routed | met |
| SLVT share | 32% of instances | 7.19% | cell audit of the routed database, r07 | met |
| Off-list instances | 0 | 0, fill, taps and repair buffers included | cell audit of the routed database, r07 | met |
| Static IR drop | 3% per rail | VDD 1.73%, VSS 1.55% | `signoff` ir, r07 | met |
| Starting utilization, outline | 53%, 2:3 portrait | 52.99%, 158.220 x 237.330 um; 55.81% routed | r07 | met |
| Placed instances | about 50,000 | 51,422 logic instances routed, 56,699 with taps at global route | r07 | over by the taps and hold buffers |
| Four-state reset, control outputs | no unknown | none | `make reset-sim` at `5cab07f` | met |
| Scan shift through every chain | no mismatch | 8 chains, 10,816 flops of the routed netlist, no mismatch | `make scan-shift`, r07 routed | met |
| Full-load power | | 40.53 mW on the workload at TT | `signoff` power, r07 | figure |

The open items are listed in `signoff/pending`. The run records say what
was run on which database, and `runs/r07_signoff_summary.txt` holds the
sign-off summary.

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
