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
| 1.4 | `v1.4` | `c0cbc52` | `git checkout c0cbc52`, then `bash scripts/install_deps.sh` and `make signoff` |
| 1.5 | `v1.5` | `9bf6267` | `git checkout 9bf6267`, then `bash scripts/install_deps.sh` and `make signoff` |

Releases 1.0 to 1.5 are tagged (`v1.0` to `v1.5`) on the commit that adds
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
from `rtl/`. Releases 1.4 and 1.5 are such layouts of the corrected RTL. The
route stage's VIA12 keep-out of release 1.4 (pin A1 of `_085881_`) lies in
`flow/settings.tcl` at `c0cbc52`, and release 1.5 has its own.

## Release 1.5

Release 1.5 corrects one fault of release 1.4 in a new base layout on the same
outline, pins and pin order, bump map, macro places and clock entry, so a top
needs only new views. A probe that reached a remote slice after its home had
served a forwarded `WB`, while the home's `RSP_DONE` was still on its way,
passed the `WB` and took the socket's victim-buffer copy, and the home then
wrote that old copy over a newer value (review case R4-2). The rule of the
interface was unsafe as written, so the protocol changed, after the protocol
model had shown the case ([doc/plan_1.5.rst](doc/plan_1.5.rst),
[doc/models.rst](doc/models.rst)).

- The `RSP_DONE` that completes a `WB` is acknowledged, as an `RSP_DATA` is. The
  home's carries its tag in `rtag` and its `WB` stays pending until the board
  answers; the remote slice answers the socket with `RSP_DONE`, waits for the
  socket's acknowledgement and passes it on to the home. The home therefore
  sends no probe of the sector until the socket has dropped its victim
  buffer, and a probe that passes a forwarded `WB` was always sent before the
  home served it (`test=served_write_back_flush`).
- A write-back victim that finds no place for its `MEM_WR` is parked outside
  the completion FIFO, so final responses, on which a home's acknowledgements
  now depend, never wait for the forward request channel (review case R5-1,
  `test=parked_victim`).
- `VERSION` reads 0x0001_0500.

`served_write_back_flush` fails on the RTL of `v1.4` and passes on release
1.5. The change was reviewed as a change of the architecture before the RTL
was committed (cases R5-1 to R5-6 in
[doc/design_review.rst](doc/design_review.rst)), and the integration rules
that it needs are in the interface and
[doc/integration.rst](doc/integration.rst): every board of a system runs the
same release, the sockets acknowledge the `RSP_DONE` of their `WB`, a core
reset alone is taken with the pending table empty, and BIST runs on one slice
at a time. `runs/release_1.5.rst` records the model, the review, the tests,
the layout and its release runs.

| Figure | Release 1.4 | Release 1.5 | By |
|---|---|---|---|
| standard cells at synthesis | 56,954 | 58,017 | sign-off `size` |
| placed standard cells, spares aside | 65,976 | 66,602 | `make check-floorplan` |
| cell area with the spares | 9,890.7 um2 | 9,903.5 um2 | sign-off `placement` |
| utilization of the frozen core, spares aside | 54.24% | 54.49% | `make check-floorplan` |
| SLVT share | 21.3% | 8.5% | `make check-floorplan` |
| worst setup at SS, 4 modes and 3 corners | +37.7 ps | +32.2 ps | sign-off `slack` |
| worst hold at FF | +5.9 ps | +5.6 ps | sign-off `slack` |
| power, memory test (window) | 95.67 mW | 95.87 mW | sign-off `power` |
| static IR drop, VDD and VSS | 1.70% and 1.08% | 1.68% and 1.08% | sign-off `ir` |
| core clock insertion and skew at SS | 296.0 and 66.1 ps | 281.1 and 69.1 ps | `make check-clock` |
| core clock insertion and skew at FF | 204.2 and 51.2 ps | 188.4 and 46.3 ps | `make check-clock CLOCK_CORNER=FF` |
| scan chains | 16 of 748 and 749 flops, 3 lockup latches | 16 of 750 and 751 flops, 3 lockup latches | `make check-floorplan` |
| wire length | 803,438 um | 794,293 um | sign-off `routing` |
| coverage, main bench | 99.0% of lines, 97.8% of branches | 98.9% of lines, 97.5% of branches | sign-off `coverage` |
| mutants, main bench | 28 of 30, 18 of 20 | 30 of 30 (2 more proved equivalent), 18 of 20 | sign-off `mutants` |

The release 1.5 column comes from the release run of `9bf6267` and from runs
on the same layout (`runs/release_1.5.rst`); the release 1.4 column from
`runs/release_1.4.rst`.

## Targets

Measured on the release 1.5 layout (figures from `runs/release_1.5.rst`;
timing, power and IR rest on typical-only SRAM views, so they are
estimates):

| Target | Limit | Measured | By |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup met in all 4 modes and 3 corners, worst +32.2 ps | sign-off `slack` |
| hold at FF | met | met in every mode, worst +5.6 ps | sign-off `slack` |
| core clock insertion | at most 350 ps | 281.1 ps at SS, 188.4 ps at FF | `make check-clock` |
| core clock skew | at most 80 ps | 69.1 ps at SS, 46.3 ps at FF | `make check-clock` |
| SLVT share | at most 25% of cells | 8.5% (5,635 of 66,602), no spare in SLVT | `make check-floorplan` |
| scan chains | 16, longest within 2% of shortest | 16 chains of 750 and 751 flops, 3 lockup latches | `make check-floorplan` |
| scan shift on the final netlist | every chain | 16 of 16 chains pass in 847 shift cycles | `make check-scan-shift` |
| reset from the ports in scan capture | every synchronized reset but the TAP's | 144 flops of 26 registers and the AXI4-Lite ready outputs reset and released | `make check-scan-reset` |
| BIST on the final netlist | every macro, 40,000 cycles | 12 of 12 pass in 5,522 cycles | `make check-bist-netlist` |
| unknown control outputs after reset | none | none over 901 cycles | `make check-xprop` |
| starting utilization | 54% | 54.49% of the frozen core, spares aside | `make check-floorplan` |
| outline, pins, macros | the frozen die, 41,710 to 41,750 um2, and release 1.2's pins | 286.74 x 145.53 um; 652 signal pins with the shapes, layers and order of release 1.2 | sign-off `goals`, `make check-pins`, `make check-floorplan` |
| signal layers | M1 to M7 | no signal wire above M7 | `make check-floorplan` |
| router violations | none | 0 | sign-off `routing` |
| DRC | no class beyond a stock block's | none in sign-off's default draw of 87 of the die's 435 windows, after the route fix | sign-off `drc`, `make drc-windows` |
| static IR drop, fed from the 18 bumps | 2.4% per rail at the heavier workload | 1.68% VDD (11.8 mV at `u_pay2`), 1.08% VSS, at the memory test's 95.87 mW | sign-off `ir` |
| issue and response rates, miss latency | 2,000 and 1,000 cycles per 1,000, 8 cycles | 2,000, 1,000 and 6 | bench |
| coverage | 90% of lines and branches | 98.9% of lines, 97.5% of branches by the main bench | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 18 of 20 by the main bench | sign-off `mutants` |
| hand-off models against the block | at most 2 ps optimistic, 20 ps pessimistic | +1.4 / -1.0 ps at SS, +0.1 / -0.7 ps at FF, both modes | `make check-abstract` |

## Status

Release 1.5 is signed off. A clean clone of `2f333f6` with an empty build
folder and an empty `HOME` built the layout, and `make signoff
SIGNOFF_RELEASE=1` ended in `SIGNOFF PASS` with 27 of its 28 project steps
passed: the unknown-output check still expected the release 1.4 `VERSION`.
Commit `9bf6267` corrects that check, and the same clone at `9bf6267` (its
layout stages unchanged) ran `make signoff SIGNOFF_RELEASE=1` again in 17
minutes: all 28 project steps and the sign-off step passed (`28 passed, 0
failed`), ending in `SIGNOFF PASS dir_slice: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults` (`runs/release_1.5.rst`, Release
runs). Release 1.5 is tagged `v1.5` on the commit that adds the record.

After the release, `d4a9cbb` adds the directed case
`pipeline_bypass_replacement` to `test=sector` (`doc/verification.rst`):
two lookups in one set, the second reading the replacement word while the
first writes it, then a miss whose victim must reflect both. It catches a
fault that passed every run before, the replacement word's bypass register
never set, in the simulator and in the sign-off bench check. It changes no
RTL or layout input, so the figures of release 1.5 stand; CI's sign-off run
on it gives the same coverage (98.9% of lines, 97.5% of branches) and
mutants (30 of 30, 18 of 20).

CI (`.ci/run`) passed all 10 of its steps on commit `d4a9cbb` in 7 minutes,
and later commits change no step of it.

`signoff/pending` holds one row of the project's own, `drc_windows` (Open,
below).

Closed in release 1.5:

- the fault of review case R4-2, mended at its cause with the acknowledged
  `WB`, with a directed run that fails on `v1.4` and passes now, and the
  protocol model's counterexample kept as a case and replayed at the ports;
- the plan of the change, reviewed before the RTL was committed, with cases
  R5-1 to R5-6 taken into the plan, the interface and the integration notes;
- the completion FIFO's wait for the forward request channel behind a
  write-back victim (R5-1), which reads had before this release;
- the protocol model's sector-pair gap: its way holds both lines of the
  sector, a flush gives up both, and a write-back setting has a board request
  both lines;
- the new base layout on release 1.4's outline, pins, bump map, macro places
  and clock entry, with every target met, the hand-off views rebuilt and the
  pins and models checked against the block.

Open:

- `MEM_WR`, `MEM_RD` and the forwards to remote homes share the forward
  request channel, so two homes whose home-side classes are full of each
  other's reads can stop each other's memory traffic (R4-5, older than
  release 1.4). Release 1.5 takes final responses off that channel's path
  (R5-1), but not memory reads.
- A home never gives up an entry that waits for an acknowledgement, so a core
  reset alone of a remote slice with its transactions open, or two slices
  draining for BIST at once, stop a home or both slices; the interface and
  the integration notes make both integration rules (R5-2, R5-3).
- The DRC deck ran on sign-off's default draw of the release 1.5 layout, 87 of
  the die's 435 windows (20.0%), short of the 90% that `make drc-windows`
  asks. The figure stands in `signoff/pending` under `drc_windows`.
- The route stage keeps VIA12 off one pin of a named cell
  (`flow/settings.tcl`), found by the DRC deck on the first layout, as in
  release 1.4. The stage fails if the placement moves that pin away from the
  box, and other windows of the die may hold the same marker.
- Timing, power and IR drop rest on typical-only SRAM views and on the power
  that the limits give each macro, so they are estimates.
- Mutant 94 (the flag that carries a free from S2 to S4, inverted) survives,
  and mutant 98 is equivalent by an argument from the RTL
  (`doc/verification.rst`). Since every request is acknowledged, no entry
  that squashes an operation is freed within two cycles of its lookup, so by
  the same kind of argument the branch of mutant 94 is no longer reached at
  all; branch coverage fell from 97.8% to 97.5% with it.
- `parked_victim` parks one victim against a full request queue; several
  parked victims, their order and a queue with one place left are not run.
- The protocol model is cut down to stay under five minutes and has no reset
  or epoch. Its settings never have a board hold both lines of a sector
  modified, and in the write-back setting the home sockets use one line. The
  pipeline model holds neither the S2 records nor their frees
  (`doc/models.rst`).
- The ECO flow ran from the release 1.3 layout on a test change
  (`tests/cases/eco_status_epoch.patch`, the tag epoch in `STATUS`) at commit
  `7709857` (`runs/eco_release_1.3.rst`). Its patch does not apply to the
  release 1.5 RTL, and the flow was not run on the release 1.5 layout. No
  script makes a metal-only change with the spare cells.
- Spare flip-flops were left out, for the reason that the specification
  gives, and the denser spare regions are boxes in `flow/settings.tcl`
  taken from a placed layout, which must be redrawn if the placement moves.
- Synthesis's own check of its result reports one item as simulated instead
  of proved since the `VERSION` ties were kept; the equivalence proof of the
  stitched netlist and sign-off's `equiv` and `rtl` checks pass.
- 2,203 register bits with an enable stay ungated (`runs/clock_gating.rst`,
  measured on release 1.1).
- 32 pending entries give 66,602 placed standard cells against the planned
  50,000.
- The TT models were not compared with the block, and no top was routed
  against the abstract.
- The epoch still repeats after eight core resets alone at 32 entries (four at
  48 and 64), and a reset of both ports clears it; the interface states both
  as integration rules, and software cannot read the epoch (case E-11).

## Earlier releases

Release 1.4 was a new base layout that corrected six faults of release 1.3
(a home probe held behind a forwarded `WB`, a memory-controller probe that
passed a read without its dirty data, the grant of a directory read, a
squashed operation never woken, a dirty eviction that wrote nothing, and
AXI4-Lite readies between control edges), and was signed off in a release run
of `c0cbc52` (`runs/release_1.4.rst`).
Release 1.3 was a new base layout that took the tag epoch into the RTL, closed
the reset cases of E-14, made `VERSION` tell the releases apart and held 867
spare cells, and was signed off in a release run of `d5344f2`
(`runs/release_1.3.rst`).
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
| [doc/plan_1.4.rst](doc/plan_1.4.rst) | the plan of the release 1.4 RTL changes, with the changes its review made |
| [doc/plan_1.5.rst](doc/plan_1.5.rst) | the plan of the release 1.5 RTL change, with the changes its review made |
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
| `make model`, `make model-negative` | builds and runs the protocol model, its sector-pair and write-back settings and the pipeline model (about six minutes), and broken variants of them (the tag epoch broken in two ways, four rules of release 1.3 and one of release 1.4), which must fail |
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
