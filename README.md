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

The picture is the placed trial netlist of run r02: ways on the west edge,
window pairs on the south edge, the context table in the north-east corner.

## State

The design is **not signed off**. The RTL, the testbench and the flow through
detailed placement exist at full size. Clock tree, routing, GDS and the full
`signoff` run are open. The figures below come from RTL commit `569f811`
with the flow at `c22b602` (run r02) and from the testbench at `1c466b5`.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns | WNS +26.4 ps, ideal clocks | r02 placed | open: not routed |
| Hold at FF | 8 ps uncertainty | not measured | | open |
| cfg_clk, scan shift | 10 ns | not measured | | open |
| Port budgets | 500 / 560 / 690 ps, 4 ns | constraints pass `signoff --early` | r02 | open: not timed after routing |
| Clock skew, insertion | 80 ps, 350 ps | no clock tree yet | | open |
| Response rate | 2.0 cycles per header | 2.000 | bench `workload` | met |
| Read rate | 2.0 cycles per read | 2.000 | bench `workload` | met |
| Header to placement latency | 8 cycles | 8 | bench `latency` | met |
| SLVT share | 32% of instances | 3.44% | r02 placed | met at placement |
| Off-list instances | 0 | 0 | r02 placed | open: final netlist not audited |
| Flops behind clock gates | 90% | 88.1% by the synthesis report | r02 | open |
| Idle standard-cell power | 15% of full load | not measured | | open |
| Static IR drop | 3% per rail | not measured | | open |
| Starting utilization, outline | 53%, 2:3 portrait | 52.97%, 157.788 x 236.790 um | r02 | met |
| Placed instances | about 50,000 | 46,334 cells and 5,258 taps before the clock tree | r02 | see runs/r02 |

`signoff` results at `1c466b5`: lock, design, bench (11 runs), coverage and
mutants (26 of 30, and 16 of 20 in control logic) pass. The other checks have
not been run. The open items are listed in `signoff/pending`.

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
| `make synth`, `floorplan`, `pdn`, `place` | Flow stages; each saves a database and reruns only when its inputs' content changes |
| `make model` | The two Murphi models (needs the Debian package `rumur`; not run in CI) |
