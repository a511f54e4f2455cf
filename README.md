# Lungfish-RDT read tracker

`rdt_tracker` is the reliable-datagram read tracker of an 800G NIC. It gives
each read descriptor from the transmit scheduler a message ID from a
per-destination context, files the message in a four-way hashed table with an
overflow stash, and matches the response headers that arrive on two fabric
planes. Every header leaves as one placement descriptor for the DMA write
engine, and completions and retransmit requests go back to the scheduler. The
block is flat, with nine SRAM macros, and is implemented on ASAP7 with a
restricted cell list at 800 MHz.

<img src="runs/r11_routed_small.png" alt="Routed design, run r11" width="300">

The picture is the routed design of run r11: ways on the west edge, the two window pairs as columns with
the update logic between them, the context table in the north-east corner.

## State

The design is **not signed off**. The RTL is frozen at commit `5cab07f`
(specification, section 13.5) with the outline fixed at 158.220 x
237.330 um. Run r11 is `make signoff` from a clean clone of `e0d287f`: in
one command it rebuilt every stage to GDS, the ECO included, and ran the
project's checks, the views and `signoff run`. Sign-off passes 27 of its
28 checks, with setup +2.9 ps at SS and hold +5.5 ps at FF in both modes
after one threshold swap in the ECO. It fails electrical: 7 pins are 1.8
to 6.1 ps over the 320 ps slew limit at SS, because the repair after
global route kept no slew margin and the ECO did not repair slew
(`runs/r11_end_to_end.rst`). The project's clock check fails as well:
core_clk insertion 391.1 ps and skew 107.5 ps against 350 ps and 80 ps,
and way 2's clock lead 1 ps short of its window. The placed-instance
count is over the estimate. Each miss stands in `signoff/pending`.

Run r10 took the routed database of r09 (the same scripts, an earlier
clean clone) through the ECO and every later step, and gave SIGNOFF PASS
on all 28 checks; its clock check failed in the same way
(`runs/r10_eco_swap.rst`). The two runs differ from the clock tree's
detailed placement on although their inputs and thread count were the
same, so the flow does not repeat exactly.

The flow has changed since r11. From `f1910e0` the repair after global
route keeps a 10% slew and load margin, and the ECO sends slew and load
violations to the resizer, whose buffers it routes. Neither has been
through `make signoff` yet. Run alone on r11's routed database, that ECO
added 4 buffers and its detailed route stopped on a pin without an access
point (DRT-1231) on a net that it had not changed, so the ECO's routing
remains open. CI passes in a fresh clone of `f1910e0`.
Each figure below names its run, and the runs are in `runs/index.rst`.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns | +2.9 ps (`u_window.last_done_reg` into way 1's `wd_in[4]`) | r11, `signoff` | met |
| Hold at FF | 8 ps uncertainty | +5.5 ps in both modes | r11, `signoff` | met |
| Clock insertion, skew | 350 ps, 80 ps | 391.1 ps, 107.5 ps routed at SS with the macros counted | r11, `make clock-check` | missed |
| Macro clock lead | 40 +/- 20 ps | 19.0 to 43.6 ps; way 2 at 19.0 ps | r11, `make clock-check` | missed on one macro |
| Clock slew at TT | 60 ps | 34.8 ps | r11, `signoff` | met |
| Data slew at SS (Liberty) | 320 ps | 7 pins over, worst 326.1 ps (r10: none over) | r11, `signoff` electrical | missed by 6.1 ps |
| cfg_clk, scan shift | 10 ns | cfg_clk insertion 143.1 ps, skew 14.4 ps; shift hold as in func | r11 | met |
| Port budgets | 500 / 560 / 690 ps, 4 ns | `sdc` and `constrained` pass, port skew 43.6 ps | r11, `signoff` | met |
| Response rate | 2.0 cycles per header | 2.000 | bench `workload` at `5cab07f` | met |
| Read rate | 2.0 cycles per read | 2.000 | bench `workload` at `5cab07f` | met |
| Header to placement latency | 8 cycles | 8 | bench `latency` at `5cab07f` | met |
| Flops behind clock gates | 90% | 99.21% | `make gating-share`, r11 routed | met |
| Idle standard-cell power | 15% of full load | 11.67% of the workload's (TT, routed netlist with its SPEF) | `make idle-power`, r11 routed | met |
| SLVT share | 32% of instances | 7.01% | cell audit of the routed database, r11 | met |
| Off-list instances | 0 | 0, fill, taps and repair buffers included | cell audit of the routed database, r11 | met |
| Static IR drop | 3% per rail | 1.80% (VDD), 1.70% (VSS) | `signoff` ir, r11 | met |
| Starting utilization, outline | 53%, 2:3 portrait | 52.99%, 158.220 x 237.330 um; 55.93% routed | r11 | met |
| Placed instances | planned size 52,334 (specification section 12; estimated at about 50,000) | 52,334 logic instances routed, 57,618 with taps at global route | r11 | planned size |
| Routing, DRC | no marker | 0 router markers; `signoff` routing and drc pass | r11 | met |
| Four-state reset, control outputs | no unknown | none | `make reset-sim`, r11 | met |
| Scan shift through every chain | no mismatch | 8 chains, 10,816 flops of the routed netlist, no mismatch | `make scan-shift`, r11 routed | met |
| Full-load power | | 40.72 mW on the workload at TT | `signoff` power, r11 | figure |

The open items are listed in `signoff/pending`. The run records say what
was run on which database, `runs/r11_signoff_summary.txt` holds the
sign-off summary, `runs/r11_checks.txt` the project's checks, and
`runs/signoff.csv` the recorded figures of r11.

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
