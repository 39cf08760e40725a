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

Each release is tagged (`v1.0`, `v1.1`) on the commit in the second column,
which adds the records of its release runs. The commits between the two
columns change no layout input and no step of `make signoff` (documents, run
records, log excerpts and the DRC window count), so a clone that holds no tags
builds a release from the commit of its runs. Release 1.0 is
described in `runs/release_1.0.rst` and release 1.1 in `runs/release_1.1.rst`.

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

Release 1.1 is signed off. Its release sign-off run on the layout built from
commit `548fb79`, with the locked limits and nothing pending, ended in
SIGNOFF PASS with 29 checks passing and 5 not applicable, in 56 minutes
(`runs/release_1.1.rst`). `make signoff` in a clean checkout of commit
`ee87c5a`, with an empty build folder and an empty `HOME`, rebuilt every stage
to the same final netlist and DEF, and its sign-off run and all 23 of its
steps passed, in 103 minutes at eight threads. The layout of release 1.0 and
its figures are in `runs/release_1.0.rst`.

`signoff/pending` is empty.

Closed in release 1.1:

- the plan of the change, reviewed before the RTL changed (cases R1-1 to
  R1-7), and the rule and groups of the resets in the specification;
- the RTL: a reset stage behind the core and control synchronizers, 5,145
  bits of datapath fields without a reset, the testbench of release 1.0
  passing unchanged on it (all ten runs);
- clock gating at its cause: 6,242 gated bits behind 1,148 gates, against
  6,035 before the reset selection and 3,731 in release 1.0, with the enabled
  registers left ungated listed with their reasons (`runs/clock_gating.rst`);
- the layout on the frozen outline, with the same pins, bump map, clock entry
  and macro places; synthesis now times the port budgets from the registers,
  and placement leaves `scan_en` to the stitch stage
  (`runs/global_place_repair.rst`);
- the hand-off models, now within 2 ps optimism and 20 ps pessimism at both
  corners in both modes (`runs/abstract_timing.rst`);
- the netlist checks on the final netlist (scan shift, scan reset with the
  new register list, BIST, unknown outputs), each with its negative run, and
  the power of both workloads (`runs/power_recovery.rst`).

Open:

- The DRC deck ran on 256 of the die's 435 windows over eight draws (the
  release run's and seeds 1 to 7, `make drc-windows`), short of the 90% that
  was the aim. The draws pick few windows without row cells, under the
  macros and their keep-outs, and each added fewer new windows, so the rest
  were not checked (`runs/release_1.1.rst`).
- Timing, power and IR drop rest on typical-only SRAM views and on the power
  that the limits give each macro, so they are estimates. The macros are 82%
  of the lookup workload's power, which bounds what the logic can save.
- Mutants 4 and 14 of the BIST result logic are caught only by the
  failing-memory bench, which sign-off does not count at a release, so they
  survive there. Mutants 29 and 97 survive and are equivalent by an argument
  from the RTL (`doc/verification.rst`). Mutant 97 now sits in the write of an
  entry's contents, which have no reset, and a replay still writes back the
  entry's own contents.
- The protocol model is cut down to stay under five minutes (one socket per
  board, one-line sectors, no liveness check), so case DR-2 is covered by the
  testbench alone (`doc/models.rst`).
- After a core reset alone, a late response that a new transaction on the
  same tag also expects is still counted. The integration rule is to quiesce
  the links before releasing the reset (`doc/integration.rst`).
- 2,203 register bits with an enable stay ungated, the pending table's
  per-entry flags and the macro write data above all, for the reasons in
  `runs/clock_gating.rst`.
- 32 pending entries, the smallest size the plan allows, give 64,252 placed
  standard cells against the planned 50,000.
- The TT models were not compared with the block, and no top was routed
  against the abstract.

## Hand-off

`make views` builds every view into `build/views` from the routed and filled
layout; [doc/integration.rst](doc/integration.rst) says how each was made and
how a top uses it. `make views-ir` adds the IR report of the whole sign-off
run. Nothing built is committed.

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
tcllib (Debian) and matplotlib (PyPI). `make model` also needs `rumur`
(`apt-get install rumur`). Every target takes `THREADS` (8 by default).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutant checks, the flow through global placement and scan stitching with its checks and the equivalence proof, the floorplan and scan targets, and the early sign-off run |
| `make model` | builds and runs both protocol models (about five minutes) |
| `make place` | synthesis through detailed placement |
| `make final gds` | every stage to the routed, filled layout and its GDS |
| `make picture` | draws `doc/layout.png` from the final DEF, with the macros, the registers by unit and the power straps |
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
| `make signoff` | every stage to GDS and the views, then the whole sign-off run and the project's own checks |

`build/` holds every result and is never committed.
