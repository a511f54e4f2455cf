# Lungfish-RDT read tracker

`rdt_tracker` is the reliable-datagram read tracker of an 800G NIC. It gives
each read descriptor from the transmit scheduler a message ID from a
per-destination context, files the message in a four-way hashed table with an
overflow stash, and matches the response headers that arrive on two fabric
planes. Every header leaves as one placement descriptor for the DMA write
engine, and completions and retransmit requests go back to the scheduler. The
block is flat, with nine SRAM macros, and is implemented on ASAP7 with a
restricted cell list at 800 MHz.

<img src="runs/r02_placed_small.png" alt="Placed trial netlist, run r02" width="300">

The picture is the placed netlist of run r02: ways on the west edge,
window pairs on the south edge, the context table in the north-east corner.

## State

The design is **not signed off**. The RTL and its testbench are complete at
full size and pass under `signoff` (lock, design, bench, coverage, mutants)
at commit `ef4ba84`. The flow has taken the RTL of `569f811` through scan
stitching, clock tree and global route (run r04). Detailed routing, the
final netlist, GDS and the full `signoff` run have not completed. RTL freeze
has not been declared. Each figure below names its run, and the runs are in
`runs/index.rst`.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns | -149.9 ps after the tree, on a port-to-clock-gate path since removed; +47.9 ps after global placement with that fix, ideal clocks | r04, r05 | open |
| Hold at FF | 8 ps uncertainty | +9.4 ps after global route, with 10,097 hold buffers | r04 | open |
| Clock insertion, skew | 350 ps, 80 ps | 604 ps, 167 ps | r04 | missed |
| cfg_clk, scan shift | 10 ns | cfg_clk insertion 224 ps, skew 18 ps; shift not timed | r04 | open |
| Port budgets | 500 / 560 / 690 ps, 4 ns | constraints pass `signoff --early` | r03 | open until routed |
| Response rate | 2.0 cycles per header | 2.000 | bench `workload` at `ef4ba84` | met |
| Read rate | 2.0 cycles per read | 2.000 | bench `workload` at `ef4ba84` | met |
| Header to placement latency | 8 cycles | 8 | bench `latency` at `ef4ba84` | met |
| Flops behind clock gates | 90% | 99.2% | `make gating-share`, r02 | met at placement |
| Idle standard-cell power | 15% of full load | 3.96% placed, 8.82% with the tree, estimated parasitics | `make idle-power`, r02 and r04 | open until routed |
| SLVT share | 32% of instances | 3.44% | r02 | met at placement |
| Off-list instances | 0 | 0 | r02 | open: final netlist not audited |
| Static IR drop | 3% per rail | not measured | | open |
| Starting utilization, outline | 53%, 2:3 portrait | 52.97%, 157.788 x 236.790 um | r02 | met |
| Placed instances | about 50,000 | 46,334 cells before the tree, 58,817 after it (64,075 with taps) | r02, r04 | over: hold buffers |
| Four-state reset, control outputs | no unknown | none | `make reset-sim` at `ef4ba84` | met |

The open items are listed in `signoff/pending`. The figures of r02 to r04
come from RTL `569f811`, before the base-write buffer and clock-gate fixes of
`ef4ba84`. Those fixes have been through the flow only to global placement
(r05, the CI run of `32e30ba`).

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
| `make checks` | The project's own checks: four-state reset simulation, gated-flop share, idle power, clock skew and insertion |
| `make model` | The two Murphi models (needs the Debian package `rumur`; not run in CI) |
