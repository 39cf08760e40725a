# dir_slice

`dir_slice` is one of the four coherence slices of a server node controller
that joins up to eight two-socket boards into one coherent system. For its
quarter of the address space it keeps a sparse directory of this board's lines
that other boards cache, and the tags of the remote data cache held in board
DRAM. It is built in ASAP7 at a core clock of 900 MHz, with 12 SRAM macros,
full scan and memory BIST.

![layout](doc/layout.png)

## Releases

| Release | Commit | Release runs made on | Rebuild |
|---|---|---|---|
| 1.0 | `21fb59d` | `a1f3a52` | `git checkout a1f3a52`, then `bash scripts/install_deps.sh` and `make signoff` |
| 1.1 | `f0c9c9c` | `ee87c5a` | `git checkout ee87c5a`, then `bash scripts/install_deps.sh` and `make signoff` |
| 1.2 | `c918c6d` | `af936e0` | `git checkout af936e0`, then `bash scripts/install_deps.sh` and `make signoff` |

Each release is tagged (`v1.0`, `v1.1`, `v1.2`) on the commit in the second
column, which adds the records of its release runs. The commits between the
two columns change no layout input and no step of `make signoff` (documents,
run records, log excerpts and the DRC window count), so a clone that holds no
tags builds a release from the commit of its runs. Release 1.0 is described in
`runs/release_1.0.rst`, release 1.1 in `runs/release_1.1.rst` and release 1.2
in `runs/release_1.2.rst`. From release 1.2 on, `make signoff` builds the
release 1.1 layout from `rtl/` and then the ECO of release 1.2 on it.

## Release 1.2

Release 1.2 adds a tag epoch, so that a response sent before a core reset is
dropped, counted and logged as `RESP` instead of being counted for a new
transaction on the same tag. A node controller can then reset one slice while
the boards keep running, without quiet links. The epoch sits in the upper
bits of every tag that the slice sends (three at 32 entries), advances at each
core reset alone, and is cleared only by a reset of both ports, as at power-up
([doc/interface.rst](doc/interface.rst), Tag epoch).

The change is an ECO on the signed-off layout of release 1.1. `rtl/` and `tb/`
stay as in release 1.1. `eco/rtl.patch` and `eco/tb.patch` hold the change and
its test, `eco/plan.rst` the plan and goals written before the first ECO run,
and `make eco` applies the patches to a copy in `build/eco/src`, synthesizes
it and takes the changed cones into the routed database
(`runs/eco_late_response.rst`). The ECO has its own sign-off configuration,
`signoff/dir_slice_eco.toml`, whose `[frozen]` table starts from the release
1.1 final layout. The plan was reviewed by one reviewer before the patch (cases
E-1 to E-14 in [doc/design_review.rst](doc/design_review.rst)).

| Figure | Release 1.1 | Release 1.2 | By |
|---|---|---|---|
| cells added, removed, moved in the ECO | | 97, 43, 0 (goals 200, 100, 0) | sign-off `frozen` |
| nets rerouted in the ECO | | 594 (goal 1,000) | sign-off `frozen` |
| worst setup at SS, 4 modes and 3 corners | +20.8 ps | +18.6 ps | sign-off `slack` |
| worst hold at FF | +6.9 ps | +6.9 ps | sign-off `slack` |
| power, memory test (window) | 95.13 mW | 95.15 mW | sign-off `power` |
| power, back-to-back lookups (window) | 94.44 mW | 94.46 mW | `make check-power-workloads` |
| static IR drop, VDD and VSS | 1.70% and 1.07% | 1.70% and 1.07% | sign-off `ir` |
| placed standard cells | 64,252 | 64,327 | `make check-floorplan` |
| standard-cell area, routed | 9,548.4 um2 | 9,553.9 um2 | sign-off `placement` |
| core clock insertion and skew at SS | 296.2 and 78.2 ps | 296.2 and 78.2 ps | `make check-clock` |
| core clock insertion and skew at FF | 198.4 and 55.2 ps | 199.7 and 56.5 ps | `make check-clock` |
| scan chains | 16 of 733 and 734 flops, 2 lockup latches | 16 of 733 to 736 flops, 2 lockup latches | `make check-floorplan` |
| bench runs | 10 | 11 (`test=late_response`) | sign-off `bench` |

The release 1.2 column comes from the release sign-off run on commit
`5b81390` and from the project's checks in the clean `make signoff` on commit
`af936e0` (`runs/release_1.2.rst`); the release 1.1 column from
`runs/release_1.1.rst`. The ECO's own figures, the failing run on release 1.1
and what was tried are in `runs/eco_late_response.rst`. Every other target of release 1.1 holds on
the ECO layout with the same limits (SLVT 10.1%, utilization, pins and layers,
the bump map, BIST on all 12 macros in 5,522 cycles, scan shift, scan reset,
no unknown control output after reset, throughput and miss latency, the
hand-off models within +0.2 / -0.9 ps at SS and +0.1 / -0.6 ps at FF).

## Release 1.1

Release 1.1 recovers the power and area that the scan reset selection of
release 1.0 cost, with resets only where the function needs them and the
clock gates restored. It keeps the frozen outline, pins, bump map, clock
entry and macro places, so a top needs only new views. The RTL changed after
freeze for the report of `runs/reset_bypass.rst`: a reset stage behind each
bypassed synchronizer, and 5,145 bits of datapath fields without a reset
(review cases R1-1 to R1-7 in [doc/design_review.rst](doc/design_review.rst),
rule and groups in [doc/specification.rst](doc/specification.rst), Clocking and
resets). The testbench is that of release 1.0, unchanged.

| Figure | Release 1.0 | Release 1.1 | By |
|---|---|---|---|
| power, back-to-back lookups (window) | 96.74 mW | 94.44 mW | `make check-power-workloads` |
| power, memory test (window) | 98.31 mW | 95.13 mW | `make check-power-workloads` |
| of which standard cells, lookups | 19.86 mW | 17.33 mW | `make power-split` |
| clock tree, lookups | 5.47 mW | 5.24 mW | `make power-split` |
| clock gates, lookups | 0.55 mW | 1.05 mW | `make power-split` |
| registers, lookups | 9.73 mW | 7.20 mW | `make power-split` |
| combinational logic, lookups | 4.12 mW | 3.85 mW | `make power-split` |
| macros, lookups | 76.87 mW | 77.10 mW | `make power-split` |
| clock gates at synthesis | 667 | 1,148 | synthesis |
| gated register bits at synthesis | 3,731 | 6,242 | synthesis |
| standard cells at synthesis | 57,632 | 55,004 | `make cell-growth` |
| placed standard cells | 66,163 | 64,252 | `make check-floorplan` |
| setup repair buffers | 6,781 | 6,428 | `make cell-growth` |
| standard-cell area, routed | 9,718.1 um2 | 9,548.4 um2 | `make cell-area` |
| worst setup at SS | +11.2 ps | +20.8 ps | sign-off `slack` |
| worst hold at FF | +6.4 ps | +6.9 ps | sign-off `slack` |

`runs/power_recovery.rst` gives both columns with their commands and the
power of each group at both workloads.

The targets of release 1.0 hold on the release 1.1 layout (figures from the
runs of `runs/release_1.1.rst`; timing, power and IR rest on typical-only SRAM
views, so they are estimates):

| Target | Limit | Measured | By |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup met in all 4 modes and 3 corners, worst +20.8 ps | sign-off `slack` |
| hold at FF | met | met in every mode, worst +6.9 ps | sign-off `slack` |
| core clock insertion | at most 350 ps | 296.2 ps at SS, 198.4 ps at FF | `make check-clock` |
| core clock skew | at most 80 ps | 78.2 ps at SS, 55.2 ps at FF | `make check-clock` |
| SLVT share | at most 25% of cells | 10.1% (6,482 of 64,252) | `make check-floorplan` |
| scan chains | 16, longest within 2% of shortest | 16 chains of 733 and 734 flops, 2 lockup latches | `make check-floorplan` |
| scan shift on the final netlist | every chain | 16 of 16 chains pass | `make check-scan-shift` |
| reset from the ports in scan capture | every synchronized reset but the TAP's | 23 registers of the groups that keep a reset and the AXI4-Lite ready outputs reset and released | `make check-scan-reset` |
| BIST on the final netlist | every macro, 40,000 cycles | 12 of 12 pass in 5,522 cycles | `make check-bist-netlist` |
| unknown control outputs after reset | none | none over 901 cycles | `make check-xprop` |
| starting utilization | 54% | 53.73% of the frozen core | `make check-floorplan` |
| outline | the frozen die, 41,710 to 41,750 um2 | 286.74 x 145.53 um | sign-off `goals` |
| signal layers | M1 to M7 | no signal wire above M7 | `make check-floorplan` |
| router violations | none | 0 | sign-off `routing` |
| DRC | no class beyond a stock block's | none in any draw, 256 of 435 windows over 8 draws | sign-off `drc`, `make drc-windows` |
| static IR drop, fed from the 18 bumps | 2.4% per rail at the heavier workload | 1.70% VDD (11.9 mV at `u_pay2`), 1.07% VSS at the memory test's 95.13 mW | sign-off `ir` |
| issue and response rates, miss latency | 2,000 and 1,000 cycles per 1,000, 8 cycles | 2,000, 1,000 and 6 | bench |
| coverage | 90% of lines and branches | 98.5% of lines, 97.1% of branches by the main bench | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 by the main bench | sign-off `mutants` |
| hand-off models against the block | at most 2 ps optimistic, 20 ps pessimistic | +0.2 / -0.9 ps at SS, +0.1 / -0.5 ps at FF, both modes | `make check-abstract` |

## Status

Release 1.2 is signed off. Its release sign-off run on the ECO
configuration, on commit `5b81390` with the locked limits and nothing
pending, ended in SIGNOFF PASS with 30 checks passing and 4 not applicable,
in 111 minutes beside a clean `make signoff` (`runs/release_1.2.rst`).
`make signoff` in a clean checkout of commit `af936e0`, with an empty build
folder and an empty `HOME`, rebuilt the release 1.1 layout and the ECO to the
same final netlists and DEFs, and its sign-off run of the ECO configuration,
the project's 22 checks on the ECO layout and the sign-off run of release 1.1
all passed (25 of 25 steps, in 260 minutes at eight threads and six sign-off
jobs). CI (`.ci/run`) passed all 8 of its steps on the same commit in 16
minutes. The records of release 1.1 and 1.0 are in `runs/release_1.1.rst`
and `runs/release_1.0.rst`.

`signoff/pending` is empty.

Closed in release 1.2:

- the failing run first: `test=late_response` fails on the release 1.1 RTL
  where a response from before a core reset completes a new transaction
  (`runs/eco_late_response.rst`);
- the plan of the change with its goals, reviewed before the patch (cases
  E-1 to E-14), and the tag epoch in the specification, the interface and the
  integration notes, with what each reset does to it, when a tag can alias,
  what a responder echoes and the 64-entry case;
- the RTL and testbench changes as patches in `eco/`, applied by make to a
  copy; all eleven bench runs pass on the patched RTL and on the synthesized
  and final ECO netlists (sign-off `gatesim`), with coverage and mutants at
  their bars;
- the ECO as a scripted stage on the routed release 1.1 database: changed
  cones by register name, dead logic removed, new cells placed with no start
  cell moved, new flops stitched and clocked, repairs, the changed nets routed
  against fixed wires, fill, and every output at eight threads;
- its sign-off configuration with the `[frozen]` table and the goals of the
  plan, all met, and every release 1.1 target on the ECO layout, with the
  project's netlist checks, the hand-off views and `make check-abstract`;
- CI applies the patches and runs the ECO configuration's lock, design and
  bench checks.

Open:

- The tag epoch repeats after eight core resets alone at 32 entries (four at
  48 and 64), and a reset of both ports clears it, so a response older than
  that, or one from before a power-up reset, is still counted. The interface
  states both as integration rules. The epoch cannot be read by software
  (case E-11), and the sizes of 48 and 64 entries were not simulated.
- Three gaps carried from release 1.1 are unspecified (case E-14): a message
  that arrives while the core is in reset, a TAP reset while BIST waits for
  the table to drain, and a core reset during BIST.
- Under the simulator, every bench run of release 1.1 and 1.2 reports eight
  concurrent assertion failures at the first clock edge, before reset has
  reached the registers, and exits with code 1 although it prints BENCH PASS.
  Verilator, which sign-off uses, shows none. The assertions are in the
  locked RTL and testbench and were not changed.
- The DRC deck ran on the windows that sign-off draws (one draw in each run);
  release 1.1 covered 256 of the die's 435 windows over eight draws, short of
  the 90% that was the aim, and release 1.2 did not extend the count.
- Timing, power and IR drop rest on typical-only SRAM views and on the power
  that the limits give each macro, so they are estimates. The macros are 82%
  of the lookup workload's power.
- Mutants 4 and 14 of the BIST result logic are caught only by the
  failing-memory bench, which sign-off does not count at a release. Mutants
  29 and 97 survive and are equivalent by an argument from the RTL
  (`doc/verification.rst`).
- The protocol model is cut down to stay under five minutes (one socket per
  board, one-line sectors, no liveness check), and neither model carries the
  tag epoch (`doc/models.rst`).
- 2,203 register bits with an enable stay ungated (`runs/clock_gating.rst`).
- 32 pending entries give 64,327 placed standard cells against the planned
  50,000.
- The TT models were not compared with the block, and no top was routed
  against the abstract.

## Hand-off

`make views` builds every view into `build/views` from the routed and filled
layout of release 1.1, and `make views $(make -s print-eco-check-vars)` builds
those of release 1.2 into `build/eco/views` from the ECO layout, as
`make signoff` does; [doc/integration.rst](doc/integration.rst) says how each
was made and how a top uses it. `make views-ir` adds the IR report of the
whole sign-off run. Nothing built is committed.

| View | Files | Target |
|---|---|---|
| layout | `dir_slice.gds` | `make views` |
| abstract | `dir_slice.lef`: pins on the north, west and south edges, M1 to M7 blocked, M8 straps as obstructions, M9 straps as supply pins | `make views` |
| timing models | `dir_slice_func_{SS,TT,FF}.lib`, `dir_slice_shift_{SS,TT,FF}.lib` | `make views` |
| netlist and parasitics | `dir_slice.v`, `dir_slice_{SS,TT,FF}.spef` | `make views` |
| constraints | `dir_slice_{func,shift,capture,bist}.sdc`, each readable alone | `make views` |
| scan | `scan_chains.json`, `scan_chains.txt`: ports, order, domain and polarity of every cell, lockup latches, mode pins | `make views` |
| BIST | `bist.json`: TAP instructions, registers and fields, the sequence, its length and results | `make views` |
| timing reports | `timing/{mode}_{SS,FF}.rpt`, `timing/summary.txt` | `make views` |
| IR drop | `ir/ir_drop.txt`, `ir/VDD_drop.png`, `ir/VSS_drop.png` | `make views-ir`, after `make signoff` |
| checks | the abstract, each SDC and the scan description against the layout; the models' port timing in a top against the block | `make check-views`, `make check-abstract` |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | organization, pipeline, pending table, clocking, size by unit, floorplan, power grid, clock tree |
| [doc/interface.rst](doc/interface.rst) | ports, messages, transactions, credits, registers, resets, TAP and BIST |
| [doc/integration.rst](doc/integration.rst) | clocks, resets, configuration, test and power at the top |
| [doc/design_review.rst](doc/design_review.rst) | review cases and model findings, with their fixes and tests |
| [doc/models.rst](doc/models.rst) | protocol and pipeline models |
| [doc/verification.rst](doc/verification.rst) | testbench, reference model and runs |
| [doc/test.rst](doc/test.rst) | scan chains, BIST and the netlist checks |
| [runs/](runs/) | run table and records |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building

Required tools: the installed sign-off command `signoff`, OpenROAD, KLayout,
Verilator and Yosys, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) lists, with the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. In a new clone, first run
`bash scripts/install_deps.sh`, which checks for those tools and installs
tcllib and patch (Debian) and matplotlib (PyPI). `make model` also needs `rumur`
(`apt-get install rumur`). Every target takes `THREADS` (8 by default).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutant checks, the ECO configuration's lock, design and bench on the patched copy, the flow through global placement and scan stitching with its checks and the equivalence proof, the floorplan and scan targets, and the early sign-off run |
| `make model` | builds and runs both protocol models (about five minutes) |
| `make place` | synthesis through detailed placement |
| `make final gds` | every stage to the routed, filled layout and its GDS |
| `make picture` | draws `doc/layout.png` from the final DEF, with the macros, the registers by unit, the spare cells and the power straps |
| `make cell-growth` | counts the standard cells of every stage by kind against synthesis, and the synthesized cells by unit (`runs/cell_growth.rst`) |
| `make power-split` | the power of both sustained workloads by group of cells (clock tree, clock gates, registers, logic, macros), reconciled with the sign-off report, with a `-negative` target |
| `make cell-area` | the area of the standard cells by LEF class at synthesis (on the floorplan) and in the final layout |
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF in every mode, and the worst of each kind of start and end, with depth and place (`runs/worst_paths.rst`) |
| `make views` | the hand-off views in `build/views`: GDS, LEF, the netlist, Liberty of the functional and shift modes and SPEF at SS, TT and FF, SDC of each mode, the scan chain and BIST descriptions and the timing reports ([doc/integration.rst](doc/integration.rst)) |
| `make check-views`, `make check-abstract` | the abstract against the layout, each SDC read alone, and the models' port timing in a top against the routed block's, each with a `-negative` target |
| `make views-ir` | the IR-drop report and drop maps of the whole sign-off run, into the views |
| `make check-bumps` | every bump of the map lands on straps of its own rail, and the sign-off configuration feeds the grid there, with a `-negative` target |
| `make check-power-workloads` | sign-off's power check on both sustained workloads over their windows, failing unless the run that IR is judged at is the heavier, with a `-negative` target |
| `make drc-draws`, `make drc-windows` | sign-off's drc check alone for each of `DRC_SEEDS`, each in a folder of its own, and the windows of the die that the draws covered together, which must reach 90%, with a `-negative` target |
| `make dft-checks` | scan shift, scan reset, BIST and unknown-output checks on the netlist, each with its `-negative` run |
| `make eco`, `make eco-gds` | the release 1.2 ECO on the release 1.1 layout: the patched copy in `build/eco/src`, its synthesis, the target netlist and the three layout sessions, to `build/eco/final` |
| `make eco-sources` | the copy of `rtl/` and `tb/` with `eco/rtl.patch` and `eco/tb.patch` applied |
| `make CHECK $(make -s print-eco-check-vars)` | any of the project's checks above on the ECO layout, its netlist, chains and views |
| `make signoff` | the release 1.1 layout, the ECO and its GDS, the ECO's whole sign-off run and the project's own checks on it, then the sign-off run of release 1.1 unless `SIGNOFF_BASE=0` |

`build/` holds every result and is never committed.
