# dir_slice

`dir_slice` is one of the four coherence slices of a server node controller
that joins up to eight two-socket boards into one coherent system. For its
quarter of the address space it keeps a sparse directory of this board's lines
that other boards cache, and the tags of the remote data cache held in board
DRAM. It is built in ASAP7 at a core clock of 900 MHz, with 12 SRAM macros,
full scan and memory BIST.

![layout](doc/layout.png)

## Targets and results

The RTL is frozen at commit `e9ce393`, with a core of 282.42 x 141.21 um
inside a die of 286.74 x 145.53 um, and was changed once since, at commit
`71a0dd5` (see Open below). A later RTL change needs a reason from a
report, a review or a failing test, given in its commit. The figures below come from the layout
that `make final gds` builds at commit `27b9f71` (the RTL, constraints and
layout scripts are unchanged since `34c534b`) and from the whole sign-off
run on it; each row names what measured it. Timing, power and IR figures
rest on typical-only SRAM views, so they are estimates.

| Target | Limit | Measured | By |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup met in all 4 modes and 3 corners (96 of 96 items), worst +9.9 ps | sign-off `slack` |
| hold at FF | met | met in every mode, worst +4.9 ps | sign-off `slack` |
| core clock insertion | at most 350 ps | 283.9 ps | `make check-clock` |
| core clock skew | at most 80 ps | 62.9 ps | `make check-clock` |
| SLVT share | at most 25% of cells | 14.7% (9,553 of 65,204) | `make check-floorplan` |
| scan chains | 16, longest within 2% of shortest | 16 chains of 733 and 734 flops | `make check-floorplan` |
| scan shift on the final netlist | every chain | 16 of 16 chains pass | `make check-scan-shift` |
| BIST on the final netlist | every macro, 40,000 cycles | 12 of 12 pass in 5,522 cycles | `make check-bist-netlist` |
| unknown control outputs after reset | none | none over 901 cycles | `make check-xprop` |
| starting utilization | 54% | 53.97% of the frozen core | `make check-floorplan` |
| outline | twice as wide as tall | 2.000 | `make check-floorplan` |
| signal layers | M1 to M7 | no signal wire above M7 | `make check-floorplan` |
| router violations | none | 0 | final stage, sign-off `routing` |
| DRC | no class beyond a stock block's | none | sign-off `drc` (87 of 435 windows) |
| power, lookup workload over its whole run, before the windows | | 93.3 mW | sign-off `power` |
| heavier workload over its window | IR judged at it | memory test 94.9 mW, lookup workload 94.6 mW (`runs/power_windows.rst`) | `make check-power-workloads` |
| static IR drop | 2.4% per rail at the workload's power | 1.40% VDD, 1.37% VSS | sign-off `ir` |
| issue rate | 2,000 cycles per 1,000 requests | 2,000 | bench `cycles_per_kreq` |
| response rate | 1,000 cycles per 1,000 responses | 1,000 | bench `cycles_per_kresp` |
| miss latency | 8 cycles | 6 | bench `miss_latency_max` |
| BIST length (RTL) | 40,000 cycles | 5,409 | bench `bist_cycles` |
| size | about 50,000 placed cells | 55,976 synthesized, 65,204 placed standard cells (taps and fill aside) with `PENDING_ENTRIES` = 32 | synthesis, `make check-floorplan` |
| coverage | 90% of lines and branches | 98.6% of lines, 97.2% of branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 with the failing-memory bench, 27 of 30 by the main bench alone | sign-off `mutants` |

## Status

The whole sign-off run on this layout, with nothing pending, ended in
SIGNOFF PASS with 29 checks passing and 5 not applicable
(`runs/signoff_fourth.rst`). `make signoff` in a clean checkout of commit
`a3f5352` then rebuilt every stage to GDS and the views, with the same final
netlist, and gave SIGNOFF PASS again with all 12 of the project's own checks
passing (13 of 13 steps, 84 minutes at eight threads). `make ci` passes with the sign-off lock,
design, bench, coverage and mutant checks, the flow through scan stitching
with its constraint checks and equivalence proof, the floorplan and scan
targets and the early sign-off run.

`signoff/pending` is empty.

Closed:

- the specification (`doc/interface.rst`, `doc/specification.rst`) and the
  review table, with every case of both reviews and of the protocol model
  covered by a named test or model run, model finding M-8 included;
- the protocol and pipeline models (`make model`), both passing;
- the RTL at full size, frozen at `e9ce393`, and the self-checking testbench,
  all ten runs passing;
- synthesis, floorplan on the frozen outline, power grid, scan stitching,
  placement, clock tree, routing, fill, GDS and the hand-off views
  (`make views`);
- the netlist scan, BIST, reset and power checks on the final netlist, each
  with a run on a planted fault that it refuses;
- the hand-off views and their checks, with the models' port timing in a top
  within 0.2 ps of the routed block's on the optimistic side and 14.8 ps on
  the pessimistic side at SS and FF (`runs/abstract_timing.rst`).

Open:

- The RTL was changed after the freeze for design review case RF-1: in scan
  test the core and control resets now pass around their synchronizers
  (commit `71a0dd5`, `doc/test.rst`). The flow was rerun through detailed
  placement. The equivalence proof, the constraint checks of all four modes,
  the floorplan targets, the early sign-off run, the testbench (98.6% of
  lines, 97.2% of branches, 27 of 30 and 19 of 20 mutants) and the scan,
  reset, BIST and X checks on the stitched netlist pass. The clock tree, routing, the final layout,
  the views and the whole sign-off run have not been rebuilt on it, so the
  figures above are those of the layout before the change.
- Synthesis of that RTL gates 3,731 register bits instead of 6,035, because
  the synchronous resets now depend on `test_mode` and the reset ports,
  which are not timed against a clock in functional mode. Its power has not
  been measured (`runs/reset_bypass.rst`).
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
  the links before releasing the reset (`doc/design_review.rst`).
- The clock tree is one balanced tree from the southeast pin rather than the
  planned split trunks (`runs/clock_tree_structure.rst`).
- 32 pending entries, the smallest size the plan allows, give 65,204 placed
  standard cells against the planned 50,000. Global placement's timing repair
  adds most of the growth (`runs/cell_growth.rst`).
- The views and their checks ran on a copy of the final layout, not yet in
  a `make signoff` from a clean checkout, and the TT models are not compared
  with the block.
- Power is taken over the sustained window of each workload
  (`doc/verification.rst`), and sign-off judges IR drop at the memory test,
  the heavier by 0.3% on this layout. The sign-off power and IR rows above
  were measured before that change and are not yet renewed.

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
of OpenROAD-flow-scripts in `$FLOW_HOME`. `rumur` (Debian) is needed only for
`make model`, and matplotlib (PyPI), which `scripts/install_deps.sh` installs,
for the drop maps.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutant checks, the flow through global placement and scan stitching with its checks and the equivalence proof, the floorplan and scan targets, and the early sign-off run |
| `make model` | builds and runs both protocol models (about five minutes) |
| `make place` | synthesis through detailed placement |
| `make final gds` | every stage to the routed, filled layout and its GDS |
| `make picture` | draws `doc/layout.png` from the final DEF, with the macros, the registers by unit and the power straps |
| `make cell-growth` | counts the standard cells of every stage by kind against synthesis, and the synthesized cells by unit (`runs/cell_growth.rst`) |
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF in every mode, and the worst of each kind of start and end, with depth and place (`runs/worst_paths.rst`) |
| `make views` | the hand-off views in `build/views`: GDS, LEF, the netlist, Liberty of the functional and shift modes and SPEF at SS, TT and FF, SDC of each mode, the scan chain and BIST descriptions and the timing reports ([doc/integration.rst](doc/integration.rst)) |
| `make check-views`, `make check-abstract` | the abstract against the layout, each SDC read alone, and the models' port timing in a top against the routed block's, each with a `-negative` target |
| `make views-ir` | the IR-drop report and drop maps of the whole sign-off run, into the views |
| `make signoff` | every stage to GDS and the views, then the whole sign-off run and the project's own checks |

`build/` holds every result and is never committed.
