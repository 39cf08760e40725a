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
| 1.3 | `v1.3` | `d5344f2` | `git checkout d5344f2`, then `bash scripts/install_deps.sh` and `make signoff` |

Releases 1.0 to 1.3 are tagged (`v1.0` to `v1.3`) on the commit that adds
the records of its release runs (for 1.0 to 1.2, the commit in the second
column). The commits
between the two columns change no layout input and no step of `make
signoff`, so a clone that holds no tags builds a release from the commit of
its runs. Each release is described in `runs/release_1.N.rst`. Release 1.2 was
an ECO on the release 1.1 layout: its patches (`eco/rtl.patch`,
`eco/tb.patch`), its sign-off configuration (`signoff/dir_slice_eco.toml`)
and its `eco/design.json` are kept at its commit `af936e0`, whose `make
signoff` builds release 1.1 and then the ECO. Release 1.3 takes the tag epoch
into `rtl/` and `tb/`, and from it on `make signoff` builds one base layout
from `rtl/`.

## Release 1.3

Release 1.3 is a new base layout built from `rtl/`, which now holds the tag
epoch of release 1.2, on the same outline, pins and pin order, bump map, macro
places and clock entry, so a top needs only new views. The abstract's 652
signal pins have the shapes, layers and order of release 1.2's
(`make check-pins`).

- The three reset cases that release 1.2 left open (case E-14) are specified
  in [doc/interface.rst](doc/interface.rst) and tested in mid-traffic with an
  access in the first cycle after each reset: a message that arrives while
  the core is in reset is ignored, and credits restart as the interface
  states (`test=core_reset_ports`); a TAP reset while BIST waits for the
  table to drain cancels the run without touching the arrays
  (`test=bist_tap_reset`); a core reset during BIST starts the run again
  after the array initialization, with the results of a finished run kept
  (`test=bist_core_reset`). While BIST drains, only the request channels are
  held, so a memory controller's probe is still answered
  (`test=bist_drain_probe`).
- `VERSION` reads 0x0001_0300 (major 1, minor 3, metal revision 0). Each of
  its bits comes from a tie-high and tie-low pair of its own, kept through
  synthesis and layout and placed side by side, so that a metal change can
  set any bit (`make check-version`).
- Every bench run exits 0 in the four-state simulator with no assertion
  failure, and the testbench passes at 48 and 64 pending entries
  (`make bench-sizes`).
- The main bench catches the BIST mutants 4 and 14, through a read fault of
  the macro models that a run selects by plusargs.
- The pipeline model has a core reset and the tag epoch.
- 867 spare cells in 51 groups (1.37% of the placed cells) are fixed in the
  floorplan, denser over the register block, the pending table, the
  response path and the output queues ([doc/specification.rst](doc/specification.rst),
  Spare cells).

The plan of the RTL changes was reviewed before the RTL and testbench were
written (cases R3-1 to R3-12 in [doc/design_review.rst](doc/design_review.rst)),
and `runs/release_1.3.rst` records the roll-in proof, the testbench's changes
against release 1.2 with their reasons and the runs below.

| Figure | Release 1.2 | Release 1.3 | By |
|---|---|---|---|
| standard cells at synthesis | 55,004 (the release 1.1 netlist, laid out) | 56,020 | `make cell-growth` |
| placed standard cells, spares aside | 64,327 | 63,418 | `make check-floorplan` |
| spare cells | none | 867 in 51 groups, 68.4 um2 | `make check-floorplan`, `make cell-area` |
| standard-cell area, routed, spares aside | 9,553.9 um2 | 9,517.6 um2 | `make cell-area` |
| utilization of the frozen core | 53.73% | 53.95% (54.12% with the spares) | `make check-floorplan` |
| SLVT share | 10.1% | 10.0% | `make check-floorplan` |
| worst setup at SS, 4 modes and 3 corners | +18.6 ps | +8.9 ps | sign-off `slack` |
| worst hold at FF | +6.9 ps | +5.2 ps | sign-off `slack` |
| power, memory test (window) | 95.15 mW | 94.93 mW | sign-off `power` |
| static IR drop, VDD and VSS | 1.70% and 1.07% | 1.66% and 1.07% | sign-off `ir` |
| core clock insertion and skew at SS | 296.2 and 78.2 ps | 288.7 and 72.5 ps | `make check-clock` |
| core clock insertion and skew at FF | 199.7 and 56.5 ps | 194.8 and 51.0 ps | `make check-clock` |
| scan chains | 16 of 733 to 736 flops, 2 lockup latches | 16 of 734 and 735 flops, 3 lockup latches | `make check-floorplan` |
| BIST on the final netlist | 12 macros in 5,522 cycles | 12 macros in 5,522 cycles | `make check-bist-netlist` |
| coverage, main bench | 98.5% of lines, 97.1% of branches | 98.7% of lines, 97.3% of branches | sign-off `coverage` |
| mutants, main bench | 27 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| bench runs (entries) | 11 | 12, with 5 new runs | sign-off `bench` |

The release 1.3 column comes from the working build of commit `4960636`
(`runs/release_1.3.rst`), whose layout, sign-off figures and project checks
the release run of `d5344f2` repeated; the release 1.2 column from
`runs/release_1.2.rst`.

## Targets

Measured on the release 1.3 layout (figures from `runs/release_1.3.rst`;
timing, power and IR rest on typical-only SRAM views, so they are
estimates):

| Target | Limit | Measured | By |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup met in all 4 modes and 3 corners, worst +8.9 ps | sign-off `slack` |
| hold at FF | met | met in every mode, worst +5.2 ps | sign-off `slack` |
| core clock insertion | at most 350 ps | 288.7 ps at SS, 194.8 ps at FF | `make check-clock` |
| core clock skew | at most 80 ps | 72.5 ps at SS, 51.0 ps at FF | `make check-clock` |
| SLVT share | at most 25% of cells | 10.0% (6,327 of 63,418), no spare in SLVT | `make check-floorplan` |
| scan chains | 16, longest within 2% of shortest | 16 chains of 734 and 735 flops, 3 lockup latches | `make check-floorplan` |
| scan shift on the final netlist | every chain | 16 of 16 chains pass in 831 shift cycles | `make check-scan-shift` |
| reset from the ports in scan capture | every synchronized reset but the TAP's | 144 flops of 26 registers and the AXI4-Lite ready outputs reset and released | `make check-scan-reset` |
| BIST on the final netlist | every macro, 40,000 cycles | 12 of 12 pass in 5,522 cycles | `make check-bist-netlist` |
| unknown control outputs after reset | none | none over 901 cycles | `make check-xprop` |
| starting utilization | 54% | 53.95% of the frozen core, spares aside | `make check-floorplan` |
| outline, pins, macros | the frozen die, 41,710 to 41,750 um2, and release 1.2's pins | 286.74 x 145.53 um; 652 signal pins with the shapes, layers and order of release 1.2 | sign-off `goals`, `make check-pins`, `make check-floorplan` |
| signal layers | M1 to M7 | no signal wire above M7 | `make check-floorplan` |
| router violations | none | 0 | sign-off `routing` |
| DRC | no class beyond a stock block's | none in any draw: the release run and eleven draws of the same layout passed, covering 264 of the die's 435 windows | sign-off `drc`, `make drc-windows` |
| static IR drop, fed from the 18 bumps | 2.4% per rail at the heavier workload | 1.66% VDD (11.6 mV at `u_pay2`), 1.07% VSS, at the memory test's 94.93 mW | sign-off `ir` |
| issue and response rates, miss latency | 2,000 and 1,000 cycles per 1,000, 8 cycles | 2,000, 1,000 and 6 | bench |
| coverage | 90% of lines and branches | 98.7% of lines, 97.3% of branches by the main bench | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 by the main bench | sign-off `mutants` |
| hand-off models against the block | at most 2 ps optimistic, 20 ps pessimistic | +0.2 / -1.2 ps at SS and FF, both modes | `make check-abstract` |

## Status

Release 1.3 is signed off. A clean checkout of `d5344f2` (layout inputs and
steps of `make signoff` as at `4960636`), with an empty build folder and an
empty `HOME`, rebuilt the layout to the final DEF, netlist and chain
description of the working build (same SHA-256) and ran `make signoff
SIGNOFF_RELEASE=1` in 131 minutes: all 27 project steps and the sign-off
step passed (`28 passed, 0 failed`), and the release run ended in `SIGNOFF
PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults` (`runs/release_1.3.rst`, Release runs). Release 1.3 is tagged `v1.3`
on the commit that adds that record.

CI (`.ci/run`) passed all 10 of its steps on commit `008b2d1` in 5 minutes,
and later commits change no step of it.

`signoff/pending` holds one row of the project's own, `drc_windows` (Open,
below).

Closed in release 1.3:

- the roll-in: `rtl/` and `tb/` equal the release 1.2 patched copy, and its
  synthesized netlist equals the ECO's (same SHA-256), in a commit of its own;
- the plan of the RTL changes, reviewed before the RTL and testbench (cases
  R3-1 to R3-12), and the three reset cases of E-14 in the interface, the
  specification and the integration notes, each tested in mid-traffic with
  an access in the first cycle after the reset;
- `VERSION` 0x0001_0300 from a tie pair for each bit, kept through synthesis
  and layout, placed side by side and fixed, and seen to reach the read data
  on the synthesized and final netlists;
- no assertion failure in the four-state simulator, with a reset stage
  assertion that keeps every unit assertion as strong after reset as before;
- the zero clock latency of synthesis in the synthesis constraints, with the
  same netlist;
- the main bench catches the BIST mutants 4 and 14, the bench passes at 48
  and 64 pending entries (`make bench-sizes`, in CI), and coverage and
  mutants meet their bars;
- the pipeline model carries a core reset and the tag epoch, with a
  negative run;
- 867 spare cells in the floorplan, counted apart and drawn in the picture;
- the base layout on release 1.2's outline, pins and pin order, bump map,
  macro places and clock entry, with every target of release 1.2 met and the
  hand-off views rebuilt.

Open:

- The tag epoch repeats after eight core resets alone at 32 entries (four at
  48 and 64), and a reset of both ports clears it, so a response older than
  that, or one from before a power-up reset, is still counted. The interface
  states both as integration rules. Software cannot read the epoch (case
  E-11); the spare cells are sized for the metal change that would put it
  into `STATUS`, which has not been made.
- The DRC deck ran on the windows that sign-off draws. Twelve draws of the
  release 1.3 layout (the release run, a recorded run and seeds 1 to 10)
  covered 264 of the die's 435 windows (60.7%), short of the 90% that `make
  drc-windows` asks, and every draw passed; the last seeds added 5 to 8
  windows each. The figure
  stands in `signoff/pending` under `drc_windows`.
- Timing, power and IR drop rest on typical-only SRAM views and on the power
  that the limits give each macro, so they are estimates.
- Mutants 29 and 97 survive and are equivalent by an argument from the RTL
  (`doc/verification.rst`).
- The protocol model is cut down to stay under five minutes and has no reset
  or epoch. The pipeline model has them at one epoch bit and two core resets;
  two bits and four resets passed in 307 s, past the five-minute limit, and
  is not the default (`doc/models.rst`).
- The ECO flow ran from the release 1.3 layout on a test change
  (`tests/cases/eco_status_epoch.patch`, the tag epoch in `STATUS`): it
  closed with no router violation, setup +9.8 ps and hold +5.2 ps at
  sign-off's `slack`, an equivalence proof against the patched RTL, and the
  scan, BIST and `VERSION` checks passing, and sign-off's `drc` (its default
  draw of 87 windows) and `lvs` passing on the ECO layout
  (`runs/eco_release_1.3.rst`). With
  the other wires fixed, as for release 1.2, the router added M1 patches to
  4,555 held nets and stopped with 5,135 violations, for a cause inside the
  router that was not found; the flow now lets it move other wires by
  default (`ECO_HOLD_WIRES`), and 3,809 untouched nets then changed, so the
  flow's ECOs are not limited to the changed nets' wiring. It makes no
  metal-only change: the spare cells are not used by any script yet.
- Spare flip-flops were left out, for the reason that the specification
  gives, and the denser spare regions are boxes in `flow/settings.tcl`
  taken from a placed layout, which must be redrawn if the placement moves.
- Synthesis's own check of its result reports one item as simulated instead
  of proved since the `VERSION` ties were kept; the equivalence proof of the
  stitched netlist and sign-off's `equiv` and `rtl` checks pass.
- 2,203 register bits with an enable stay ungated (`runs/clock_gating.rst`,
  measured on release 1.1).
- 32 pending entries give 63,418 placed standard cells against the planned
  50,000.
- The TT models were not compared with the block, and no top was routed
  against the abstract.

## Earlier releases

Release 1.2 added the tag epoch as an ECO on the release 1.1 layout, with 97
cells added, 43 removed and 594 nets rerouted, and kept every target of
release 1.1 (`runs/release_1.2.rst`, `runs/eco_late_response.rst`). Release
1.1 recovered the power and area that release 1.0's scan reset selection had
cost (`runs/release_1.1.rst`, `runs/power_recovery.rst`). Release 1.0 is
described in `runs/release_1.0.rst`.

## Hand-off

`make views` builds every view into `build/views` from the routed and filled
layout, as `make signoff` does; [doc/integration.rst](doc/integration.rst)
says how each was made and how a top uses it. `make views-ir` adds the IR
report of the whole sign-off run. Nothing built is committed.

| View | Files | Target |
|---|---|---|
| layout | `dir_slice.gds` | `make views` |
| abstract | `dir_slice.lef`: pins on the north, west and south edges as in release 1.2, M1 to M7 blocked, M8 straps as obstructions, M9 straps as supply pins | `make views` |
| timing models | `dir_slice_func_{SS,TT,FF}.lib`, `dir_slice_shift_{SS,TT,FF}.lib` | `make views` |
| netlist and parasitics | `dir_slice.v`, `dir_slice_{SS,TT,FF}.spef` | `make views` |
| constraints | `dir_slice_{func,shift,capture,bist}.sdc`, each readable alone | `make views` |
| scan | `scan_chains.json`, `scan_chains.txt`: ports, order, domain and polarity of every cell, lockup latches, mode pins | `make views` |
| BIST | `bist.json`: TAP instructions, registers and fields, the sequence, its length and results | `make views` |
| timing reports | `timing/{mode}_{SS,FF}.rpt`, `timing/summary.txt` | `make views` |
| IR drop | `ir/ir_drop.txt`, `ir/VDD_drop.png`, `ir/VSS_drop.png` | `make views-ir`, after `make signoff` |
| checks | the abstract, each SDC and the scan description against the layout; the pins against release 1.2's; the models' port timing in a top against the block | `make check-views`, `make check-pins`, `make check-abstract` |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | organization, pipeline, pending table, clocking, size by unit, floorplan and spare cells, power grid, clock tree |
| [doc/interface.rst](doc/interface.rst) | ports, messages, transactions, credits, registers, resets, TAP and BIST |
| [doc/integration.rst](doc/integration.rst) | clocks, resets, configuration, test and power at the top |
| [doc/plan_1.3.rst](doc/plan_1.3.rst) | the plan of the release 1.3 RTL changes, with the changes its review made |
| [doc/design_review.rst](doc/design_review.rst) | review cases and model findings, with their fixes and tests |
| [doc/models.rst](doc/models.rst) | protocol and pipeline models |
| [doc/verification.rst](doc/verification.rst) | testbench, reference model and runs |
| [doc/test.rst](doc/test.rst) | scan chains, BIST and the netlist checks |
| [eco/plan.rst](eco/plan.rst) | the plan and goals of the release 1.2 ECO |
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
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutant checks, the testbench at 48 and 64 pending entries, the flow through global placement and scan stitching with its checks and the equivalence proof, the floorplan and scan targets, the `VERSION` check on the synthesized netlist, and the early sign-off run |
| `make model`, `make model-negative` | builds and runs the protocol model, its sector-pair setting and the pipeline model (about eight minutes), and broken variants of them (the tag epoch broken in two ways, four rules of release 1.3), which must fail |
| `make bench-sizes` | every run of the testbench at 48 and 64 pending entries in RTL simulation |
| `make place` | synthesis through detailed placement |
| `make final gds` | every stage to the routed, filled layout and its GDS |
| `make picture` | draws `doc/layout.png` from the final DEF, with the macros, the registers by unit, the spare cells and the power straps |
| `make cell-growth` | counts the standard cells of every stage by kind against synthesis, and the synthesized cells by unit (`runs/cell_growth.rst`) |
| `make power-split` | the power of both sustained workloads by group of cells (clock tree, clock gates, registers, logic, macros), reconciled with the sign-off report, with a `-negative` target |
| `make cell-area` | the area of the standard cells by LEF class at synthesis (on the floorplan) and in the final layout, spares apart |
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF in every mode, and the worst of each kind of start and end, with depth and place (`runs/worst_paths.rst`) |
| `make views` | the hand-off views in `build/views` ([doc/integration.rst](doc/integration.rst)) |
| `make check-views`, `make check-pins`, `make check-abstract` | the abstract against the layout, each SDC read alone, the abstract's pins against release 1.2's frozen pins, and the models' port timing in a top against the routed block's, each with a `-negative` target |
| `make views-ir` | the IR-drop report and drop maps of the whole sign-off run, into the views |
| `make check-bumps` | every bump of the map lands on straps of its own rail, and the sign-off configuration feeds the grid there, with a `-negative` target |
| `make check-power-workloads` | sign-off's power check on both sustained workloads over their windows, failing unless the run that IR is judged at is the heavier, with a `-negative` target |
| `make drc-draws`, `make drc-windows` | sign-off's drc check alone for each of `DRC_SEEDS`, each in a folder of its own, and the windows of the die that the draws covered together, which must reach 90%, with a `-negative` target |
| `make dft-checks` | scan shift, scan reset, BIST and unknown-output checks on the netlist, each with its `-negative` run |
| `make check-version` | `VERSION` read through the AXI4-Lite port of a netlist (`VERSION_NETLIST`), with each bit's tie net forced to the other value, with a `-negative` target |
| `make eco ECO_RTL_PATCH=... ECO_TB_PATCH=... ECO_SOURCES=... ECO_CONFIG=...` | the ECO flow on the routed layout: the patched copy in `build/eco/src`, its synthesis, the target netlist and the three layout sessions, to `build/eco/final` (`ECO_HOLD_WIRES=1` fixes the wires of the nets that the change does not take up); `make CHECK $(make -s print-eco-check-vars)` runs any check above on it |
| `make signoff` | the layout and its GDS, the whole sign-off run beside the project's own checks on the final netlist, chains and views, and the IR views; `SIGNOFF_RELEASE=1` applies the release bars |

`build/` holds every result and is never committed.
