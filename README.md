# Lungfish-RDT read tracker

`rdt_tracker` is the reliable-datagram read tracker of an 800G NIC. It gives
each read descriptor from the transmit scheduler a message ID from a
per-destination context, files the message in a four-way hashed table with an
overflow stash, and matches the response headers that arrive on two fabric
planes. Every header leaves as one placement descriptor for the DMA write
engine, and completions and retransmit requests go back to the scheduler. The
block is flat, with nine SRAM macros, and is implemented on ASAP7 with a
restricted cell list at 800 MHz.

<img src="runs/r17_routed_small.png" alt="Routed design, run r17" width="300">

The picture is the routed design of run r17, release 1.0: ways on the west
edge, the two window pairs as columns with the update logic between them,
the context table in the north-east corner.

## State

**Release 1.0 is commit `cf33f27`**, signed off by run r17
(`runs/r17_release.rst`): `make signoff THREADS=12 SIGNOFF_ARGS=--record`
in a fresh clone of `cf33f27` with an empty `build/` passed every step,
the project's checks, the floorplan check, the views and their readback,
and `signoff run` printed SIGNOFF PASS (27 passed;
`runs/r17_signoff_summary.txt`). `signoff run --release` on the same build
printed SIGNOFF PASS (28 passed; `runs/r17_release_verdict.txt`). The RTL is
frozen at commit `5cab07f` (specification, section 13.5) with the outline
fixed at 158.220 x 237.330 um. Every stage of `make signoff` runs at one
pinned thread count (12), and `make signoff` refuses another. The figures
below are r17's. Commits after `cf33f27` change documents and the ECO's
swap rule (`508ff2f`), which has run on r17's routed database alone and not
in a full `make signoff`.

Closed:

* clock structure: one gate on each clock path, the tree ahead of the gates
  on `BUFx6f`, 64 registers a gate with balanced arrivals, macro leads set
  in place; r17's routed clock passes the clock check (317.0 ps, 78.3 ps,
  leads 31.8 to 45.5 ps);
* hold at the plane inputs after routing: the global-route stage repairs
  the functional inputs' hold with 15 ps more margin, and r17's ECO found
  hold +4.0 ps at the fast corner with nothing to repair (r15 -0.5 ps, r16
  -4.1 ps);
* idle power: 14.61% of full load on r17's routed netlist;
* data slew: no violation after routing;
* views: the Liberty models pass the readback check on r17 (largest
  difference 6.0 ps at SS, 2.8 ps at FF, against 10 ps), inside `make
  signoff`;
* interface, integration notes, release 1.0.

Open (`signoff/pending` and the records):

* ECO route: the ECO's detailed route takes the whole design whenever a
  repair changes a net. In r17 it converged (0 markers after 4 passes,
  58 min) after a single threshold swap by the resizer; in r13, r15 and r16
  it did not. The swap rule of `508ff2f` mends r17's case without a route,
  but an ECO that inserts cells still reroutes everything;
* repeatability (`tool:`): OpenROAD's detailed placement after the clock
  tree mirrors cells differently between runs from identical inputs at 12
  threads (r15, r16, r17 and two trial runs), so a rerun of `make signoff`
  can differ from r17 from that stage on;
* thin margins: setup +6.6 ps at a gate enable (DR-32), skew 78.3 of 80 ps,
  idle power 14.61 of 15%;
* mutant 104 (`!phase_b` inverted at `rtl/rdt_window.sv:344`) survives in a
  class that the mutant check sets aside; no test for it has been added;
* `signoff` checks DRC on 77 of the die's 384 windows and leaves 30,236
  markers in 17 rules unjudged; its LVS traces metal and vias to the cells'
  pins and extracts no device, since the kit has no LVS deck.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns | +6.6 ps (at a gate enable, DR-32) | r17, `signoff` slack | met, thin |
| Hold at FF | 8 ps uncertainty | +4.0 ps | r17, `signoff` slack | met |
| Clock insertion, skew | 350 ps, 80 ps | 317.0 ps, 78.3 ps at SS with the macros counted (r11: 391.1, 107.5 ps) | r17, `make clock-check` on the final database | met |
| Macro clock lead | 40 +/- 20 ps | 31.8 ps to 45.5 ps | r17, `make clock-check` | met |
| Clock slew at TT | 60 ps | 37.1 ps | r17, `signoff` clocks | met |
| Data slew at SS (Liberty) | 320 ps | no violation | r17, `signoff` electrical | met |
| cfg_clk, scan shift | 10 ns | cfg_clk insertion 150.3 ps, skew 13.4 ps routed | r17 | met |
| Port budgets | 500 / 560 / 690 ps, 4 ns | `sdc` and `constrained` pass | r17, `signoff` | met |
| Response rate | 2.0 cycles per header | 2.000 | bench `workload` | met |
| Read rate | 2.0 cycles per read | 2.000 | bench `workload` | met |
| Header to placement latency | 8 cycles | 8 | bench `latency` | met |
| Flops behind clock gates | 90% | 99.21% | `make gating-share`, r17 | met |
| Idle standard-cell power | 15% of full load | 14.61% (1.621 of 11.096 mW, TT, with the SPEF) | `make idle-power`, r17 | met, thin |
| SLVT share | 32% of instances | 7.35% of 52,229 logic instances | cell audit, r17 | met |
| Off-list instances | 0 | 0, fill, taps and repair buffers included | cell audit, r17 | met |
| Static IR drop | 3% per rail | 1.81% (12.65 mV) on the worse rail | `signoff` ir, r17 | met |
| Outline, starting utilization | 158.220 x 237.330 um (locked 37,551 um2), 53% | 158.220 x 237.330 um (37,550 um2), 53.02% at the floorplan | r17, `signoff` goals | met |
| Placed instances | planned size 52,334 (specification section 12; estimated at about 50,000) | 52,229 logic instances routed | r17 cell audit | 0.2% under the planned size |
| Routing, DRC | no marker | 0 router markers after 7 passes, 0 after the ECO's route; `signoff` drc and lvs pass (see Open) | r17 | met |
| Four-state reset, control outputs | no unknown | none | `make reset-sim`, r17 | met |
| Scan shift through every chain | no mismatch | 8 chains, 10,816 flops of the routed netlist, no mismatch | `make scan-shift`, r17 | met |
| View readback | 10 ps | 6.0 ps at SS, 2.8 ps at FF | `make view-check`, r17 | met |
| Full-load power | | 41.08 mW on the workload at TT (SRAMs at their assumed powers) | `signoff` power, r17 | figure |

The open items are listed in `signoff/pending`. The run records say what
was run on which database. The last sign-off summary is r17's
(`runs/r17_signoff_summary.txt`, with `runs/r17_checks.txt`,
`runs/r17_audit.txt`, `runs/r17_worst_paths.txt` and the recorded figures
in `runs/signoff.csv`). CI
passed in fresh clones of `e0cfcb0` (1,083 s), `c13d993` (760 s) and
`508ff2f` (561 s, with an empty HOME; `ci: 3 passed, 0 failed`); the
commits after `508ff2f` change documents only. `make model` on the frozen RTL repeats the recorded model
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
