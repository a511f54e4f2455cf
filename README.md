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

The picture is the routed design of run r15, which r15b took on: ways on
the west edge, the two window pairs as columns with the update logic between them,
the context table in the north-east corner.

## State

The design is **not released**: release 1.0, a clean clone of the release
commit through `make signoff` and `signoff run --release`, has not been
made. The RTL is frozen at commit `5cab07f` (specification, section 13.5)
with the outline fixed at 158.220 x 237.330 um. Every stage of `make
signoff` runs at one pinned thread count (12), and `make signoff` refuses
another.

Run r15 is `make signoff` in a fresh clone of `5293bbb`
(`runs/r15_balanced_tree.rst`), the first run of the tree with 64 registers
a gate (310 gates) and register arrivals balanced about their mean. It
routed to 0 markers in five passes. Its ECO found hold 0.5 ps short on one
plane input at the fast corner, inserted 6 buffers and rerouted the whole
design; after two ECO passes (1 h 31 min, 1,146 violations left) r15 was
stopped. Run r15b took r15's routed database on with the flow of `1447e59`,
whose ECO repairs such a miss with one threshold swap and no route, and ran
the ECO and every later step of `make signoff` on it. There `make signoff`
passed every step: the project's checks, the views' readback and `signoff
run`, which printed SIGNOFF PASS (28 passed;
`runs/r15b_signoff_summary.txt`). Its figures are the ones in the table
below.

Closed:

* clock structure: one gate on each clock path, the tree ahead of the gates
  on `BUFx6f`, 64 registers a gate with balanced arrivals, macro leads set
  in place; r15b's routed clock passes the clock check (315.8 ps, 76.4 ps,
  leads 32.7 to 44.8 ps);
* idle power: 14.64% of full load on r15b's routed netlist (r14: 17.55%);
* data slew: no violation after routing (30% margin at global route);
* repeatability: the clock tree stage writes byte-identical databases at a
  fixed thread count, and r15's tree stage equals the trial built in the
  previous session on the same placement;
* views: the Liberty models take every arc value from the block's own
  derated timing and pass the readback check on r15b (largest difference
  7.1 ps at SS, 2.7 ps at FF, against 10 ps); `make signoff` runs the check;
* interface: every port and register and the meetings of requests on one
  resource are specified, and the bench checks them where they can be
  aimed at (interface, section 6; specification, section 13.6);
* integration notes: pin table, budgets and their relation to the SDC and
  models, resets, scan chains, power grid, bumps and IR share, estimates.

Open (`signoff/pending` and the records):

* ECO route: an ECO that inserts cells reroutes the whole design and did
  not converge in r13 or r15; hold misses that a threshold swap can mend
  no longer route;
* the gate-enable setup paths of DR-32 are met but remain the worst paths;
* r15b is not a clean single-commit run: its stages up to detailed route
  ran at `5293bbb` in r15 and its ECO and later steps at `1447e59`;
* release 1.0.

The figures below come from r15b unless another run is named.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns | +5.3 ps (at a gate enable, DR-32) | r15b, `signoff` slack | met |
| Hold at FF | 8 ps uncertainty | +0.1 ps (SS), +0.25 ps (FF), after one threshold swap in the ECO | r15b, `signoff` slack | met, thin |
| Clock insertion, skew | 350 ps, 80 ps | 315.8 ps, 76.4 ps at SS with the macros counted (r11: 391.1, 107.5 ps) | r15b, `make clock-check` on the final database | met |
| Macro clock lead | 40 +/- 20 ps | 32.7 ps (way 3) to 44.8 ps (context table) | r15b, `make clock-check` | met |
| Clock slew at TT | 60 ps | 37.4 ps, the clock slew figure that `signoff` records; `signoff` clocks passes | r15b, `signoff` clocks | met |
| Data slew at SS (Liberty) | 320 ps | no violation; `signoff` electrical passes | r15b, `signoff` electrical | met |
| cfg_clk, scan shift | 10 ns | cfg_clk insertion 149.5 ps, skew 13.9 ps routed | r15b | met |
| Port budgets | 500 / 560 / 690 ps, 4 ns | `sdc` and `constrained` pass | r15b, `signoff` | met |
| Response rate | 2.0 cycles per header | 2.000 | bench `workload` | met |
| Read rate | 2.0 cycles per read | 2.000 | bench `workload` | met |
| Header to placement latency | 8 cycles | 8 | bench `latency` | met |
| Flops behind clock gates | 90% | 99.21% | `make gating-share`, r15b | met |
| Idle standard-cell power | 15% of full load | 14.64% (1.620 of 11.070 mW, TT, with the SPEF); r14 17.55% | `make idle-power`, r15b | met |
| SLVT share | 32% of instances | 7.38% of 51,968 logic instances | cell audit, r15b | met |
| Off-list instances | 0 | 0, fill, taps and repair buffers included | cell audit, r15b | met |
| Static IR drop | 3% per rail | 1.81% (12.6 mV) on the worse rail | `signoff` ir, r15b | met |
| Outline, starting utilization | 158.220 x 237.330 um (locked 37,551 um2), 53% | 158.220 x 237.330 um (37,550 um2), 53.02% at the floorplan | r15b, `signoff` goals | met |
| Placed instances | planned size 52,334 (specification section 12; estimated at about 50,000) | 51,968 logic instances routed | r15b cell audit | 0.7% under the planned size |
| Routing, DRC | no marker | 0 router markers after 5 passes; `signoff` drc and lvs pass | r15, r15b | met |
| Four-state reset, control outputs | no unknown | none | `make reset-sim`, r15b | met |
| Scan shift through every chain | no mismatch | 8 chains, 10,816 flops of the routed netlist, no mismatch | `make scan-shift`, r15b | met |
| View readback | 10 ps | 7.1 ps at SS, 2.7 ps at FF | `make view-check`, r15b | met |
| Full-load power | | 41.06 mW on the workload at TT (SRAMs at their assumed powers) | `signoff` power, r15b | figure |

The open items are listed in `signoff/pending`. The run records say what
was run on which database. The last sign-off summary is r15b's
(`runs/r15b_signoff_summary.txt`, with `runs/r15b_checks.txt`,
`runs/r15b_audit.txt` and the recorded figures in `runs/signoff.csv`). CI
passes in fresh clones of `e0cfcb0` (1,083 s) and `c13d993` (760 s); the
commits after `c13d993` change documents only. `make model` on the frozen RTL repeats the recorded model
results (specification, section 13.4).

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
