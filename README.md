# Lungfish-RDT read tracker

`rdt_tracker` is the reliable-datagram read tracker of an 800G NIC. It gives
each read descriptor from the transmit scheduler a message ID from a
per-destination context, files the message in a four-way hashed table with an
overflow stash, and matches the response headers that arrive on two fabric
planes. Every header leaves as one placement descriptor for the DMA write
engine, and completions and retransmit requests go back to the scheduler. The
block is flat, with nine SRAM macros, and is implemented on ASAP7 with a
restricted cell list at 800 MHz.

<img src="runs/r15_routed_small.png" alt="Routed design, run r15" width="300">

The picture is the routed design of run r15 before its ECO: ways on the west
edge, the two window pairs as columns with the update logic between them,
the context table in the north-east corner.

## State

The design is **not signed off and not released**: no `make signoff` run
has yet passed every check, and release 1.0 has not been made. The RTL is
frozen at commit `5cab07f` (specification, section 13.5) with the outline
fixed at 158.220 x 237.330 um. Every stage of `make signoff` runs at one
pinned thread count (12), and `make signoff` refuses another.

Run r15 is `make signoff` in a fresh clone of `5293bbb`
(`runs/r15_balanced_tree.rst`), the first run of the tree with 64 registers
a gate (310 gates) and register arrivals balanced about their mean. Its
clock tree stage repeated the trial on r14's placement exactly. It routed
to 0 markers in five passes, and on the routed database the flow's clock
report reads core_clk insertion 315.8 ps and skew 76.4 ps, with every macro
lead between 32.7 and 44.8 ps; setup is +5.3 ps. The ECO's hold pass, with
the fast corner alone as sign-off reads it, found `u_match.tail[81]_reg/D`
at -0.5 ps and inserted 6 hold buffers, so the ECO routes: its detailed
route runs over the whole design (first pass 44 minutes, 1,153 violations
on a database that was clean). The run's later steps (final stage, project
checks, views, `signoff run`) had not finished when this README was
written; the record says how far it got.

Closed so far:

* clock structure: one gate on each clock path, the tree ahead of the gates
  on `BUFx6f`, macro leads set in place; the routed clock passes the clock
  check in r14 (303.0 ps, 74.2 ps) and reads 315.8 ps and 76.4 ps in r15;
* data slew: no violation after routing in r14 or r15 (30% margin at
  global route);
* repeatability: the clock tree stage writes byte-identical databases at a
  fixed thread count, and r15's tree stage matched the trial of the
  previous session;
* views: the Liberty models now take every arc value from the block's own
  derated timing and pass the readback check on r14's views (largest
  difference 7.1 ps at SS, 2.9 ps at FF, against 10 ps); `make signoff`
  runs the check;
* interface: every port and register and the meetings of requests on one
  resource are specified, and the bench checks them where they can be
  aimed at (interface, section 6; specification, section 13.6);
* integration notes: pin table, budgets and their relation to the SDC and
  models, resets, scan chains, power grid, bumps and IR share, estimates.

Open (`signoff/pending` and the records):

* idle power: 17.55% on r14's routed netlist against 15%; r15's tree
  measured 14.71% at the tree stage, and its routed figure comes from r15's
  checks;
* ECO route: a routing ECO reroutes the whole design; r15 is the first run
  in which it runs to its end inside `make signoff`;
* the gate-enable setup paths of DR-32 are met but remain the worst paths;
* release 1.0: a clean clone of the release commit through `make signoff`
  and `signoff run --release`.

The figures below come from the runs that they name. r15's figures are
from its routed database before the ECO unless said otherwise.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns | +5.3 ps routed (flow timing); r14 +5.9 ps after its ECO | r15, r14 `signoff` slack | met in r14; r15 open |
| Hold at FF | 8 ps uncertainty | -0.5 ps at `u_match.tail[81]_reg/D` with the fast corner alone, repaired by r15's ECO (6 buffers); r14 +4.5 ps | r15 ECO, r14 `signoff` | met in r14; r15 open |
| Clock insertion, skew | 350 ps, 80 ps | 315.8 ps, 76.4 ps routed (flow clock report); r14 303.0 ps, 74.2 ps by `make clock-check` | r15, r14 | met in r14 |
| Macro clock lead | 40 +/- 20 ps | 32.7 to 44.8 ps routed; r14 26.9 to 45.6 ps | r15, r14 | met in r14 |
| Clock slew at TT | 60 ps | within the limit (`signoff` clocks passes) | r14 | met |
| Data slew at SS (Liberty) | 320 ps | no violation after routing (69 buffers on 35 nets at global route, 30% margin) | r15, r14 | met |
| cfg_clk, scan shift | 10 ns | cfg_clk insertion 149.5 ps, skew 13.9 ps routed | r15 | met |
| Port budgets | 500 / 560 / 690 ps, 4 ns | `sdc` and `constrained` pass | r14, `signoff` | met |
| Response rate | 2.0 cycles per header | 2.000 | bench `workload` | met |
| Read rate | 2.0 cycles per read | 2.000 | bench `workload` | met |
| Header to placement latency | 8 cycles | 8 | bench `latency` | met |
| Flops behind clock gates | 90% | 99.21% | `make gating-share`, r14 routed | met |
| Idle standard-cell power | 15% of full load | 14.71% at r15's tree stage (same tree as the trial); r14 routed 17.55% | trial on r14's placement; `make idle-power`, r14 routed | open |
| SLVT share | 32% of instances | 8.04% of 52,485 logic instances | cell audit, r14 routed | met |
| Off-list instances | 0 | 0, fill, taps and repair buffers included | cell audit, r14 routed | met |
| Static IR drop | 3% per rail | 1.82% on the worse rail | `signoff` ir, r14 | met |
| Outline, starting utilization | 158.220 x 237.330 um (locked 37,551 um2), 53% | 158.220 x 237.330 um (37,550 um2), 53.02% at the floorplan | r14, `signoff` goals | met |
| Placed instances | planned size 52,334 (specification section 12; estimated at about 50,000) | 52,485 logic instances routed | r14 cell audit | 0.3% over the planned size |
| Routing, DRC | no marker | 0 router markers after 5 passes; r14 `signoff` drc and lvs pass | r15, r14 | met in r14 |
| Four-state reset, control outputs | no unknown | none | `make reset-sim`, r14 | met |
| Scan shift through every chain | no mismatch | 8 chains, 10,816 flops of the routed netlist, no mismatch | `make scan-shift`, r14 routed | met |
| View readback | 10 ps | 7.1 ps at SS, 2.9 ps at FF, on r14's views with the models of `34c92ae` | `make view-check` scripts on r14's database | met |
| Full-load power | | 41.78 mW on the workload at TT | `signoff` power, r14 | figure |

The open items are listed in `signoff/pending`. The run records say what
was run on which database. The last complete sign-off summary is r14's
(`runs/r14_signoff_summary.txt`, with `runs/r14_checks.txt` and the
recorded figures in `runs/signoff.csv`). CI passes in a fresh clone of
`e0cfcb0` (1,083 s); the commits after it change documents and run records
only. `make model` on the frozen RTL repeats the recorded model results
(specification, section 13.4).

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
