# dir_slice

`dir_slice` is one of the four coherence slices of a server node controller
that joins up to eight two-socket boards into one coherent system. For its
quarter of the address space it keeps a sparse directory of this board's lines
that other boards cache, and the tags of the remote data cache held in board
DRAM. It is built in ASAP7 at a core clock of 900 MHz, with 12 SRAM macros,
full scan and memory BIST.

![layout](doc/layout.png)

## Release 1.0

This is release 1.0 of the block. The release runs were made on commit
`a1f3a52`. The tag `v1.0` is on the commit that adds their records, and the
commits between change only documents, run records and log excerpts. The RTL
was frozen at commit `e9ce393` and changed once since, for review case RF-1 (commit
`71a0dd5`, the reset selection in scan test). The figures below come from the
layout that `make final gds` builds at the release (core 282.42 x 141.21 um
inside a die of 286.74 x 145.53 um) and from the release sign-off run on it
(`runs/release_1.0.rst`); each row names the check or target that measured
it. Timing, power and IR figures rest on typical-only SRAM views, so they are
estimates.

| Target | Limit | Measured | By |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup met in all 4 modes and 3 corners (96 of 96 items), worst +11.2 ps | sign-off `slack` |
| hold at FF | met | met in every mode, worst +6.4 ps | sign-off `slack` |
| core clock insertion | at most 350 ps | 285.4 ps at SS, 189.7 ps at FF | `make check-clock` |
| core clock skew | at most 80 ps | 70.0 ps at SS, 45.8 ps at FF | `make check-clock` |
| SLVT share | at most 25% of cells | 13.5% (8,948 of 66,163) | `make check-floorplan` |
| scan chains | 16, longest within 2% of shortest | 16 chains of 733 and 734 flops | `make check-floorplan` |
| scan shift on the final netlist | every chain | 16 of 16 chains pass | `make check-scan-shift` |
| reset from the ports in scan capture | every synchronized reset but the TAP's | 17 registers and the AXI4-Lite ready outputs reset and released | `make check-scan-reset` |
| BIST on the final netlist | every macro, 40,000 cycles | 12 of 12 pass in 5,522 cycles | `make check-bist-netlist` |
| unknown control outputs after reset | none | none over 901 cycles | `make check-xprop` |
| starting utilization | 54% | 54.15% of the frozen core | `make check-floorplan` |
| outline | the frozen die, 41,710 to 41,750 um2 | 286.74 x 145.53 um | sign-off `goals` |
| signal layers | M1 to M7 | no signal wire above M7 | `make check-floorplan` |
| router violations | none | 0 | sign-off `routing` |
| DRC | no class beyond a stock block's | none | sign-off `drc` (87 of 435 windows) |
| power of the heavier sustained workload | IR judged at it | memory test 98.31 mW over its march, lookup workload 96.74 mW over its back-to-back phase | sign-off `power`, `make check-power-workloads` |
| static IR drop, fed from the 18 bumps | 2.4% per rail at the workload's power | 1.70% VDD, 1.08% VSS, worst at the payload register files | sign-off `ir` |
| issue rate | 2,000 cycles per 1,000 requests | 2,000 | bench `cycles_per_kreq` |
| response rate | 1,000 cycles per 1,000 responses | 1,000 | bench `cycles_per_kresp` |
| miss latency | 8 cycles | 6 | bench `miss_latency_max` |
| BIST length (RTL) | 40,000 cycles | 5,409 | bench `bist_cycles` |
| size | about 50,000 placed cells | 57,632 synthesized and 66,163 placed standard cells (taps, endcaps and fill aside) with `PENDING_ENTRIES` = 32 | synthesis, `make check-floorplan` |
| coverage | 90% of lines and branches | 98.6% of lines, 97.2% of branches by the main bench | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 by the main bench, 29 of 30 with the failing-memory bench | sign-off `mutants` |

## Status

Release 1.0 is signed off. The release sign-off run on the closing layout,
with the locked limits and nothing pending, ended in SIGNOFF PASS with 29
checks passing and 5 not applicable, in 71 minutes (`runs/release_1.0.rst`).
`make signoff` in a clean checkout of commit `a1f3a52`, with an empty build
folder and an empty `HOME`, rebuilt every stage to the same final netlist and
DEF in 115 minutes at eight threads. Its sign-off run passed again, and 22 of
its 23 steps passed. The one that failed, the accuracy of the hand-off
models at SS, is listed under Open. The scan, reset, BIST, clock, floorplan,
bump and power checks all passed. The whole sign-off run that first judged the closing layout is
in `runs/signoff_closing.rst`. The figures above are the release run's.

`signoff/pending` is empty.

Closed:

- the specification (`doc/interface.rst`, `doc/specification.rst`) and the
  review table, with every case of both reviews, of the protocol model and of
  the closure review (CL-1 to CL-9, RF-1) covered by a named test or run;
- the protocol and pipeline models (`make model`), both passing;
- the RTL, with the reset selection of RF-1, and the self-checking testbench,
  all ten runs passing, with a failing-memory bench beside it;
- synthesis, floorplan on the frozen outline, the power grid under the bump
  map, scan stitching, placement, clock tree, routing, fill and GDS;
- the netlist scan, scan reset, BIST and reset checks on the final netlist,
  the bump map and the power comparison of the two sustained workloads, each
  with a run on a bad input that it refuses;
- the hand-off views (`make views`) and their checks, with one failing check
  listed below.

Open:

- The timing models of the hand-off are up to 2.6 ps optimistic against the
  routed block on one crossbar input at SS (`xb_rreq_data[89]`), over the
  2 ps that `make check-abstract` allows, so that check fails at `func` and
  `shift` SS. The models are written by the layout tool, whose delay
  calculation differs from OpenSTA's on the slowest input wires
  (`runs/abstract_timing.rst`). At FF the models are within 0.1 ps.
- The DRC deck runs on 87 of the die's 435 windows, which the sign-off
  command draws. The other windows were not checked.
- Timing, power and IR drop rest on typical-only SRAM views and on the power
  that the limits give each macro, so they are estimates.
- Two mutants in the BIST result logic are caught only by the failing-memory
  bench, which sign-off does not count at a release. Two more survive and are
  equivalent by an argument from the RTL (`doc/verification.rst`).
- The protocol model is cut down to stay under five minutes (one socket per
  board, one-line sectors, no liveness check), so case DR-2 is covered by the
  testbench alone (`doc/models.rst`).
- After a core reset alone, a late response that a new transaction on the
  same tag also expects is still counted. The integration rule is to quiesce
  the links before releasing the reset (`doc/integration.rst`).
- With the reset selection, synthesis gates 3,731 register bits instead of
  6,035, because the synchronous resets now depend on the reset ports, which
  have no clocked timing in functional use (`runs/reset_bypass.rst`).
- 32 pending entries, the smallest size the plan allows, give 66,163 placed
  standard cells against the planned 50,000. Global placement's timing repair
  adds most of the growth (`runs/cell_growth.rst`).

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
| `make dft-checks` | scan shift, scan reset, BIST and unknown-output checks on the netlist, each with its `-negative` run |
| `make signoff` | every stage to GDS and the views, then the whole sign-off run and the project's own checks |

`build/` holds every result and is never committed.
