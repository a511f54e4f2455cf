# Lungfish-RDT read tracker

`rdt_tracker` is the reliable-datagram read tracker of an 800G NIC. It gives
each read descriptor from the transmit scheduler a message ID from a
per-destination context, files the message in a four-way hashed table with an
overflow stash, and matches the response headers that arrive on two fabric
planes. Every header leaves as one placement descriptor for the DMA write
engine, and completions and retransmit requests go back to the scheduler. The
block is flat, with nine SRAM macros, and is implemented on ASAP7 with a
restricted cell list at 800 MHz.

<img src="runs/r19_routed_small.png" alt="Routed design, run r19" width="300">

The picture is the routed design of run r19: ways on the west edge, the
two window pairs as columns with the update logic between them, the context
table in the north-east corner.

## State

**Release 1.0 is commit `cf33f27`**, signed off by run r17
(`runs/r17_release.rst`): `make signoff` in a fresh clone passed every step
and `signoff run` and `signoff run --release` printed SIGNOFF PASS. The RTL
in `rtl/` is release 1.0's and is frozen.

**Release 1.1 (ECO 1) is not built.** ECO 1 adds the TABLE_FULL_CYCLES
counter at 0x1E and ID 0x52445402 (specification, section 14). Its
specification was reviewed (ECO1-01 to ECO1-07), and its RTL and bench
patches (`eco/eco1/`) pass the bench, coverage and mutants on the patched
RTL. Its layout on the released database is open: the functional patch
step cannot yet bring the change into the database within the ECO's size
goal (`signoff/pending`, `rdt_tracker_eco1:*`). `make signoff` therefore
ends with `eco1-flow` and `signoff-eco1` failed.

The figures below are those of run r19 (`runs/r19_flow.rst`), `make
signoff THREADS=12 SIGNOFF_ARGS=--record` in a fresh clone of `7c7fc4d`:
the released RTL with the flow of this checkout's release part. Every
release step passed, `signoff run signoff/rdt_tracker.toml` printed
SIGNOFF PASS (27 passed; `runs/r19_signoff_summary.txt`), and only the
ECO 1 steps failed. Commits after `7c7fc4d` change documents, CI, the ECO's
functional patch step and its guard, and add the register port probe.

Closed since release 1.0:

* ECO route: the ECO routes only the nets that it changed, holding every
  other net as it was. On r18's routed database 35 hold buffers were routed
  in 41 s to 0 markers, with the wires of the other 53,368 nets equal to
  the start by a comparison of the DEFs (`runs/r18_eco_route.rst`);
* repeatability of the clock tree stage: mirroring is left out there, and
  four trial runs, r19 and r21 on a replaced machine wrote byte-equal
  databases (HPWL +0.9%);
* mutant 104 is proved equivalent at the ports by k-induction (`make
  proof`), and the proof fails on a copy loaded from the wrong stage;
* message IDs across their wrap: the long run `msgid_wrap` (`make
  bench-long`, inside `make signoff`) takes one destination's ID from
  0xFFFFF to 0 with responses on both planes;
* DRC sample: `signoff run --only drc` with seeds 1 to 4 on r19's GDS
  passed each time, 205 distinct windows of 384 with the draw of `make
  signoff` (r19 record, section 4);
* Interface and specification: the latency condition and completion
  back-pressure, completion order, the input handshake rule, QUIET, the
  quiet period under an apply, `sch_rd_ready` during a seed apply, the
  window after a core reset in which a counter read may still return zero
  and the start of the configuration transfer after it. The last two rest
  on the register port probe `make cfg-reset-probe` (run r20: 79,345
  trials, zero reads up to `cfg_clk` edge 2 and the transfer by edge 6 in
  zero-delay simulation).

Open (`signoff/pending` and the records):

* ECO 1 layout, release 1.1 (above);
* repeatability (`tool:`) after the clock tree stage: two full runs from
  one tree on one machine agree byte for byte, but differ from r19 from
  the same tree (ECO setup +5.0 against +2.0 ps), so a rebuild on another
  machine gives its own database (`runs/r21_repeat.rst`);
* thin margins: setup +2.0 ps at a gate enable (DR-32; the gate's clock
  arrives 156 ps before the launching register's, and the routed skew of
  76.1 ps leaves 3.9 ps for a later tap, so none was tried), skew 76.1 of
  80 ps, idle power 14.57 of 15%;
* `signoff` checks DRC on a sample of windows and leaves about 30,000
  markers in 16 to 18 rules that stock blocks break unjudged; its LVS traces
  metal and vias to the cells' pins and extracts no device;
* integration notes: figures that r19 did not measure again still name
  r15b (plane-input hold at SS, the SRAMs' own power figure).

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns | +2.0 ps (at a gate enable, DR-32) | r19, `signoff` slack | met, thin |
| Hold at FF | 8 ps uncertainty | +3.4 ps | r19, `signoff` slack | met |
| Clock insertion, skew | 350 ps, 80 ps | 317.9 ps, 76.1 ps at SS with the macros counted | r19, `make clock-check` on the final database | met |
| Macro clock lead | 40 +/- 20 ps | 30.4 ps to 43.6 ps | r19, `make clock-check` | met |
| Clock slew at TT | 60 ps | 34.7 ps | r19, `signoff` clocks | met |
| Data slew at SS (Liberty) | 320 ps | no violation | r19, `signoff` electrical | met |
| cfg_clk, scan shift | 10 ns | cfg_clk insertion 148.5 ps, skew 13.3 ps routed | r19 | met |
| Port budgets | 500 / 560 / 690 ps, 4 ns | `sdc` and `constrained` pass | r19, `signoff` | met |
| Response rate | 2.0 cycles per header | 2.000 | bench `workload` | met |
| Read rate | 2.0 cycles per read | 2.000 | bench `workload` | met |
| Header to placement latency | 8 cycles | 8 | bench `latency` | met |
| Flops behind clock gates | 90% | 99.21% | `make gating-share`, r19 | met |
| Idle standard-cell power | 15% of full load | 14.57% (1.619 of 11.110 mW, TT, with the SPEF) | `make idle-power`, r19 | met, thin |
| SLVT share | 32% of instances | 7.33% of 52,401 logic instances | cell audit, r19 | met |
| Off-list instances | 0 | 0, fill, taps and repair buffers included | cell audit, r19 | met |
| Static IR drop | 3% per rail | 1.81% (12.65 mV) on the worse rail | `signoff` ir, r19 | met |
| Outline, starting utilization | 158.220 x 237.330 um (locked 37,551 um2), 53% | 158.220 x 237.330 um (37,550 um2) | r19, `signoff` goals | met |
| Placed instances | planned size 52,334 (specification section 12) | 52,401 logic instances routed | r19 cell audit | 0.1% over the planned size |
| Routing, DRC | no marker | 0 router markers; `signoff` routing, drc (5 draws) and lvs pass (see Open) | r19 | met |
| Four-state reset, control outputs | no unknown | none | `make reset-sim`, r19 | met |
| Scan shift through every chain | no mismatch | 8 chains, 10,816 flops of the routed netlist, no mismatch | `make scan-shift`, r19 | met |
| View readback | 10 ps | 4.7 ps at SS, -1.8 ps at FF | `make view-check`, r19 | met |
| Message ID wrap | | `msgid_wrap` passes in 50.3 s | `make bench-long`, r19 | met |
| Full-load power | | 41.10 mW on the workload at TT (SRAMs at their assumed powers) | `signoff` power, r19 | figure |
| ECO 1: cells added, nets rerouted | 1,000, 2,000 | not built | | open |

The run records say what was run on which database. r19's sign-off
summary, checks, audit and worst path are in `runs/r19_*.txt`, and the
recorded figures in `runs/signoff.csv`. CI passed in fresh clones of
`e0cfcb0` (1,083 s), `c13d993` (760 s) and `508ff2f` (561 s, with an
empty HOME), in a fresh clone of `c619500` with an empty HOME (430 s; `ci: 4 passed, 0 failed`, the ECO's bench included), and in a fresh clone of `aa929ff` with an empty HOME (449 s; `ci: 4 passed, 0 failed`). `make model` on the frozen RTL repeats the recorded model results (specification, section 13.4).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | Self-checking testbench and its reference model |
| `model/` | Murphi models of the message protocol and the response pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Cell-list script and audit, floorplan rule check, CI, layout picture |
| `signoff/` | Sign-off configurations of the block and of ECO 1, locked limits and open items |
| `eco/` | ECO 1: RTL and testbench patches, applied to a copy under `build/` |
| `formal/` | k-induction proof of mutant 104 |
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
| `make signoff` | Every stage to GDS at THREADS=12, the project's checks on the routed netlist, the views, `bench-long` and `signoff run`, then ECO 1 on the released database with its own checks, views and `signoff run` |
| `make bench-long` | The long run `msgid_wrap`, which takes a message ID across its wrap (2.1 million cycles, about 45 s); `make signoff` runs it |
| `make proof` | The k-induction proof that mutant 104 is equivalent at the ports, and the same proof failing on a copy loaded from the wrong stage (SymbiYosys with Yices, about 8 min; not run in CI) |
| `make eco1-src`, `eco1-flow` | ECO 1: the patched RTL and testbench under `build/flow/eco1/src`, then its layout from the released final database |
| `make cfg-reset-probe` | Register port around a core reset: counter reads that return zero and configuration writes against the transfer after the reset, swept over reset lengths and offsets, held to the Interface's bounds (about 2.5 min; not run in CI) |
| `make model` | The Murphi models of the protocol and the response pipeline, six runs (needs the Debian package `rumur`; not run in CI) |
