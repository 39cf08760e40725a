# dir_slice

`dir_slice` is one of the four coherence slices of a server node controller
that joins up to eight two-socket boards into one coherent system. For its
quarter of the address space it keeps a sparse directory of this board's lines
that other boards cache, and the tags of the remote data cache held in board
DRAM. It is built in ASAP7 at a core clock of 900 MHz, with 12 SRAM macros,
full scan and memory BIST.

![layout](doc/layout.png)

## Targets and results

Figures are from the layout built at commit `b9058f9`, whose RTL, constraints
and layout scripts are unchanged since, and from its sign-off run; each
row names what measured it. Timing figures rest on typical-only SRAM views
with a 10% derate, so they are estimates.

| Target | Limit | Measured | By |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup met in all 4 modes and 3 corners (96 of 96 items) | sign-off `slack` |
| hold at FF | met | met in every mode | sign-off `slack` |
| core clock insertion | at most 350 ps | 321.3 ps | `make check-clock` |
| core clock skew | at most 80 ps | 77.8 ps | `make check-clock` |
| SLVT share | at most 25% of cells | 15.2% (9,965 of 65,378) | `make check-floorplan` |
| scan chains | 16, longest within 2% of shortest | 16 chains of 733 and 734 flops | `make check-floorplan` |
| scan shift on the final netlist | every chain | 16 of 16 chains pass | `make check-scan-shift` |
| BIST on the final netlist | every macro, 40,000 cycles | 12 of 12 pass in 5,522 cycles | `make check-bist-netlist` |
| unknown control outputs after reset | none | none over 901 cycles | `make check-xprop` |
| starting utilization | 54% | 53.97% of a 282.42 x 141.21 um core | `make check-floorplan` |
| outline | twice as wide as tall | 2.000 | `make check-floorplan` |
| signal layers | M1 to M7 | no signal wire above M7 | `make check-floorplan` |
| router violations | none | 0 | final stage |
| issue rate | 2,000 cycles per 1,000 requests | 2,000 | bench `cycles_per_kreq` |
| response rate | 1,000 cycles per 1,000 responses | 1,000 | bench `cycles_per_kresp` |
| miss latency | 8 cycles | 6 | bench `miss_latency_max` |
| BIST length (RTL) | 40,000 cycles | 5,409 | bench `bist_cycles` |
| size | about 50,000 placed cells | 56,239 synthesized, 65,378 placed standard cells (taps and fill aside) with `PENDING_ENTRIES` = 32 | synthesis, `make check-floorplan` |
| coverage | 90% of lines and branches | met | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | sign-off `mutants` |
| static IR drop | 2.4% per rail at the workload's power | 8.78% VDD, 17.8% VSS (open) | sign-off `ir` |

## Status

The design is not signed off. `make ci` passes with the sign-off lock,
design, bench, coverage and mutant checks, the flow through scan stitching
with its constraint checks and equivalence proof, the floorplan and scan
targets and the early sign-off run.

Closed:

- the specification (`doc/interface.rst`, `doc/specification.rst`) and the
  review table, with every case of both reviews and of the protocol model
  covered by a named test or model run;
- the protocol and pipeline models (`make model`), both passing;
- the RTL at full size and the self-checking testbench, all ten runs passing;
- synthesis, floorplan, power grid, scan stitching, placement, clock tree,
  routing, fill, GDS and the hand-off views (`make views`);
- the netlist scan, BIST and reset simulations on the routed netlist.

Open:

- Static IR drop is 8.78% on VDD and 17.8% on VSS against 2.4%, at the
  payload register files, where the grid lacks M5 to M6 vias
  (`runs/signoff_second.rst`). The power of the all-macro BIST workload has
  not been measured.
- DRC shows 9 markers of M7.W.2 and 3 of V0.M1.AUX.3 that stock blocks do not
  have.
- rtl failed in the whole run on the scan entry that the sign-off file
  lacked then. With the entry, structure, crossings and equiv passed on the
  same layout, and rtl has not been run again.
- Model finding M-8 (a `WB` from a board that is no longer an owner writes
  nothing) is in the specification, but neither the RTL nor the testbench
  follows it yet. Both still send and expect `MEM_WR`.
- The protocol model is cut down to stay under five minutes (one socket per
  board, one-line sectors, no liveness check), so case DR-2 is covered by the
  testbench alone (`doc/models.rst`).
- Mutants that survive: two in the BIST result logic, which no test through
  the ports reaches with fault-free memories, a stored-command bit that no
  accepted command sets, a replay flag and a wait target
  (`doc/verification.rst`).
- The clock tree is one balanced tree from the southeast pin rather than the
  planned split trunks (`runs/clock_tree_structure.rst`), and its skew of
  77.8 ps leaves 2.2 ps to the limit.
- 32 pending entries, the smallest size the plan allows, give 65,378 placed
  standard cells against the planned 50,000.
- The RTL is not frozen, so the outline still follows the netlist.
- `signoff/pending` lists each failing sign-off item with its figure and
  cause.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | organization, pipeline, pending table, clocking, floorplan |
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
`make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design and bench checks, the flow through global placement and scan stitching with its checks and the equivalence proof, the floorplan and scan targets, and the early sign-off run |
| `make model` | builds and runs both protocol models (about five minutes) |
| `make place` | synthesis through detailed placement |
| `make signoff` | every stage to GDS, then the whole sign-off run and the project's own checks |

`build/` holds every result and is never committed.
