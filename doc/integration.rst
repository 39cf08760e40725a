Integration notes
=================

The node controller carries four ``dir_slice`` instances, interleaved by line
address bits [7:6]. Each is a hardened block with its own GDS, LEF and Liberty
views, placed with its north edge toward the crossbars. The figures below are
from the layout of the release, measured by the runs named beside them.

Outline and pins
----------------

The die is 286.74 x 145.53 um around a core of 282.42 x 141.21 um. Signals use
M1 to M7, and M8 and M9 carry only the supply mesh.

=============== ========================================================= ======
Edge            Ports                                                     Layer
=============== ========================================================= ======
north           the crossbar ports ``xb_*`` (494 pins)                    M5
west            AXI4-Lite, ``irq``, TAP, scan, ``test_mode``, the resets  M4
                and ``ctrl_phase`` (157 pins)
south           ``core_clk``, 7.2 um from the southeast corner            M5
=============== ========================================================= ======

Clocks
------

``core_clk`` enters on the south edge near the southeast corner, and one
balanced tree inside the block drives every register and macro from that pin.
The four slices are balanced against each other at the top with the insertion
delays below, measured by ``make check-clock`` on the final layout with
extracted wires (``CLOCK_CORNER`` selects the corner).

========== ============================== ==============================
Corner     Insertion, latest register     Skew over registers and macros
========== ============================== ==============================
SS         288.7 ps                       72.5 ps
FF         194.8 ps                       51.0 ps
========== ============================== ==============================

The limits are 350 ps of insertion and 80 ps of skew at SS. At SS the eight
way macros' clock pins arrive 30 to 54 ps ahead of the registers' mean, which
their read path needs, the payload register files 6 to 8 ps ahead and the
replacement macro 5 ps behind.

``ctrl_clk`` is made inside the block by a clock gate on ``core_clk``. Its
enable, ``ctrl_phase``, is registered on ``core_clk`` inside the block and
comes from the controller's clock unit, which toggles it every core cycle, so
that all four slices and the AXI4-Lite fabric see the same control phase.
The port is an input on ``core_clk`` with the crossbar ports' budget, so the
clock unit must drive it at most 500 ps after the core clock edge at the
block's pins, with no hold requirement beyond 0 ps. The AXI4-Lite fabric
must be clocked by the same divided clock, taken from the clock unit with
that phase. ``tap_tck`` is asynchronous to both and is not balanced.

Port budgets
------------

Each budget is measured from the mean arrival of the block's clock at the
registers that the port meets. The block meets the inside part, and the top
must meet the rest of the period.

=============================== ============ ================== ==========================
Ports                           Clock        Outside the block  Modes
=============================== ============ ================== ==========================
``xb_*`` inputs and outputs     ``core_clk`` 500 ps             func, capture, bist
``ctrl_phase``                  ``core_clk`` 500 ps             every mode
``axi_*``, ``irq``              ``ctrl_clk`` 1,000 ps           func, capture, bist
``tap_tdi``, ``tap_tms``,       ``tap_tck``  8,000 ps           every mode
``tap_tdo``
``scan_in*``, ``scan_out*``     ``core_clk`` 500 ps, 3,000 ps   capture, shift
                                             in shift
``core_rst_n``, ``ctrl_rst_n``  ``core_clk`` 500 ps, two cycles shift and capture
                                             in capture
=============================== ============ ================== ==========================

Hold is checked at 0 ps outside the block on every port. Outside the test
modes the resets have no budget of their own. The wire from each reset port
to its synchronizer is bounded to 1,111 ps (``core_rst_n``), 2,222 ps
(``ctrl_rst_n``) and 12,000 ps (``tap_trst_n``) inside the block, and the top
bounds its own part of those wires.

Resets
------

The three resets may be asserted asynchronously. Each is released inside the
block through a two-flop synchronizer of its own clock, followed for the core
and control resets by a reset stage, so the top needs no synchronization of
its own and the registers leave reset at the third edge of their clock. Each may be used alone:

* ``tap_trst_n`` alone resets the TAP. A BIST run that is still waiting for
  the pending table to drain is cancelled without touching the arrays, and
  traffic goes on. A run that has begun its march stops and the arrays are
  zeroed again, so a TAP reset then loses the directory, like a core reset.
* ``ctrl_rst_n`` alone resets the AXI4-Lite interface, the counters, error
  logs and interrupt state. Transactions go on. The AXI4-Lite ready outputs
  are low while it is in effect, and the AXI4-Lite master must be reset with
  it.
* ``core_rst_n`` alone is a recovery action, and the boards may keep running
  through it. The system stops new traffic to the slice, flushes the boards'
  copies of its lines, and resets the crossbar end of every link of the slice
  together with it, so that no credit from before the reset is still held.
  The reset drops every open transaction of the slice without an answer:
  their requesters and probers, and a memory controller that holds a line for
  the slice, must give them up or retry them. A home does not give up an entry
  that waits for this slice's acknowledgement of its ``RSP_DATA`` or of the
  ``RSP_DONE`` of a ``WB``, so the reset is taken only once ``STATUS`` bits
  [15:8] read zero, or the homes that wait are reset as well. Responses to the dropped
  transactions may still arrive after the release. From release 1.2 they carry
  the tag epoch of before the reset and are dropped, counted and logged as
  ``RESP`` (interface, section Tag epoch), so the links need not be quiet.
  Integration must see that no response outlives eight core resets alone (the
  epoch's period at 32 entries). Release 1.1 has no epoch and needs the links
  quiet before the reset ends. While the reset is in effect the slice takes
  nothing from its inputs, and messages and credit pulses sent to it are lost.
  After the release the slice initializes its arrays for 256 cycles and then
  grants its input credits. Its output credit counts start from zero at the
  first core edge after the release, so the crossbar end must grant the
  output credits no earlier than that: a crossbar end that leaves its own
  reset through two synchronizer flops and a reset stage of ``core_clk``, as
  the slice does, meets this. Software rewrites ``CONFIG`` before traffic
  resumes. A core reset during a BIST run starts the run again once the
  arrays are initialized, and traffic waits in the input queues until it
  ends (interface, section TAP and memory BIST).

At power-up all three are asserted together for at least three core cycles,
with both clocks running and ``ctrl_phase`` toggling, and released in any
order. The tag epoch is zero from then on. A reset of ``core_rst_n`` and
``ctrl_rst_n`` together is a power-up reset: it clears the epoch, so the links
must be quiet. ``CONFIG`` is written after the core reset has been released and
before traffic starts.

Configuration
-------------

``CONFIG`` sets the board number and the position of the home-board field in
the address. It must be written before traffic starts and only while the
slice is idle. The same value must be written to all four slices.

Every slice of every board in a system must be of the same release from 1.5
on. A release 1.5 home waits for the acknowledgement of the ``RSP_DONE`` of
each ``WB``, which a release 1.4 slice never sends, and a release 1.5 slice
sends acknowledgements that a release 1.4 home drops as ``RESP``. The sockets
must acknowledge the ``RSP_DONE`` of their ``WB`` (interface, section Units
around the slice).

Test
----

The chip's test controller drives the mode pins as follows.

========== ============= =========== ===========================================
Mode       ``test_mode`` ``scan_en`` Clocks
========== ============= =========== ===========================================
func       0             0           ``core_clk`` at 1.111 ns
shift      1             1           ``core_clk`` at 10 ns, every clock gate open
capture    1             0           ``core_clk`` at 1.111 ns
bist       0             0           ``core_clk`` at 1.111 ns, ``tap_tck`` at 20 ns
========== ============= =========== ===========================================

Scan uses 16 chains on ``scan_in`` and ``scan_out`` of 734 and 735 flops,
with three lockup latches where a chain passes between the core and control
clock domains. Every scan flop has only an inverted output, so each chain
inverts at every cell, and ``scan_chains.json`` of the hand-off gives each
cell's polarity. While ``test_mode`` is high, ``core_rst_n`` and
``ctrl_rst_n`` pass their synchronizers and reach the registers through the
reset stages, which are scan flops, one capture edge after the stage takes
them. They are timed as scan inputs, must come from the test controller on
``core_clk`` and change at least two core periods before a capture edge. The
reset synchronizers and the TAP are not on a chain.

The TAP is the access to the memory BIST. The sequence is given in
``bist.json`` of the hand-off and in the TAP and memory BIST section of the
interface document: shift 1 into ``BIST_CTRL`` (instruction 0x2), then
load ``BIST_STATUS`` (0x3) and read it until its done bit is set. The test covers all twelve macros in 5,522 core cycles on
the final netlist (``make check-bist-netlist``). A good run reads done and pass
set and a zero fail mask. A failing macro sets its bit in the fail mask and
records its first failing address. BIST must be run at
boot or with the boards' caches flushed, because it ends by zeroing the
directory. A draining slice holds its request inputs, so two slices that wait
for each other's requests never drain. BIST therefore runs on one slice of a
system at a time, or with request traffic stopped on every board. The IDCODE has a zero manufacturer field, since no code has been
assigned.

Estimates
---------

The three kinds of SRAM macro have only typical views: one Liberty file each,
a LEF and no layout. The following figures are therefore estimates:

* timing of every path that starts or ends at a macro, at SS and FF alike,
  with the macros' cell delays derated by 10% either way in the constraints;
* the insertion and skew figures at the macros' clock pins, which use the
  same views;
* power and IR drop, which take the macros' typical internal power and add
  the specification's 4 mW for each 256x128, 1.5 mW for the 256x32 and 1.5 mW
  for each 64x64 macro;
* DRC and LVS of the GDS, where the macros are black boxes taken at their LEF
  pins.

Power
-----

The block is fed from bumps on a 50 um pitch over it, VDD and VSS in a
checkerboard, on the M8 and M9 mesh. The static IR-drop limit of 3% per rail,
at 1.25 times the heavier workload, is the block's share. The drop in the
package and the top level's grid comes on top of it and must be budgeted
there.

The bump map below is the block's side of that contract: the top places the
block so that its bumps fall on these centres, given from the die's lower
left corner. Each pad is taken as 16 um square. The M8 and M9 straps are 2 um
wide in VSS and VDD pairs on a 6.25 um pitch, with a pair centred under every
bump row and column, so each pad covers two M9 straps and two M8 straps of its
own rail. Sign-off feeds each rail at points 2 um apart along the M9 straps
under its pads (``[power]`` in ``signoff/dir_slice.toml``), and
``make check-bumps`` holds the grid and those feed points to the map.

The block's power and its static drop, fed from these bumps, are below. Both
workloads run at 900 MHz and are taken over their sustained windows, and the
macros are counted at the power that the specification gives them, so the
figures are estimates (``runs/release_1.3.rst``, ``make
check-power-workloads``).

================================ ========= ============ ============
Workload                         Power     VDD drop     VSS drop
================================ ========= ============ ============
memory test, march on 12 macros  94.93 mW  1.66%        1.07%
back-to-back lookups             94.44 mW  not judged   not judged
================================ ========= ============ ============

The drop is judged at the heavier workload against 2.4% per rail, which is
the 3% share at 1.25 times that power. The worst drop lies over the payload
register files at the northeast, between bumps R1C5 and R2C4.

=====  =====  =========  =========
Bump   Rail   x (um)     y (um)
=====  =====  =========  =========
R0C0   VDD    19.26      19.26
R0C1   VSS    69.26      19.26
R0C2   VDD    119.26     19.26
R0C3   VSS    169.26     19.26
R0C4   VDD    219.26     19.26
R0C5   VSS    269.26     19.26
R1C0   VSS    19.26      69.26
R1C1   VDD    69.26      69.26
R1C2   VSS    119.26     69.26
R1C3   VDD    169.26     69.26
R1C4   VSS    219.26     69.26
R1C5   VDD    269.26     69.26
R2C0   VDD    19.26      119.26
R2C1   VSS    69.26      119.26
R2C2   VDD    119.26     119.26
R2C3   VSS    169.26     119.26
R2C4   VDD    219.26     119.26
R2C5   VSS    269.26     119.26
=====  =====  =========  =========

Hand-off views
--------------

``make views`` writes the views of the routed and filled layout into
``build/views``. It reads the final DEF, GDS and netlist of
``build/flow/final`` and the stitch stage's ``chains.json``, which
``VIEW_FINAL`` and ``VIEW_CHAINS`` can point at another build. Each timing
session loads the kit's libraries of one corner only and the constraints of
one mode, because a session with several corners gave the fast view the slow
corner's clock-to-output. ``sources.txt`` names the layout that the views were
made from, with its checksum, and ``SHA256SUMS`` holds the checksum of every
file.

=============================== ================================================== ============================================
File                            Contents                                           Made by
=============================== ================================================== ============================================
``dir_slice.gds``               the layout with the kit's cells merged             ``make gds``, copied
``dir_slice.lef``               abstract with signal and supply pins and           ``flow/abstract.tcl``, the layout tool
                                obstructions
``dir_slice.v``                 the scan-inserted netlist of the final layout      the final stage, copied
``dir_slice_MODE_CORNER.lib``   timing model of ``func`` and ``shift`` at SS, TT   ``flow/views.tcl``, the layout tool, one
                                and FF                                             session a mode and corner
``dir_slice_CORNER.spef``       extracted parasitics at SS, TT and FF              ``flow/views.tcl``, in the corner's ``func``
                                                                                   session
``dir_slice_MODE.sdc``          the block's constraints of ``func``, ``shift``,    ``flow/view_timing.tcl``, in the mode's SS
                                ``capture`` and ``bist``                           session
``scan_chains.json``            the 16 chains with their cells in shift order,     ``scripts/scan_description.py``
                                each cell's domain and polarity, and the mode pins
                                in shift and capture
``scan_chains.txt``             the same as text                                   ``scripts/scan_description.py``
``bist.json``                   TAP instructions, registers, the test sequence,    ``scripts/bist_description.py``
                                its length and results
``timing/MODE_CORNER.rpt``      paths, TNS and worst slack of every mode at SS and ``flow/view_timing.tcl``, the layout tool
                                FF
``timing/summary.txt``          worst slack and TNS of each report                 ``make views``
``ir/ir_drop.txt``              static drop of each rail at the power that the     ``make views-ir``, ``scripts/ir_views.py``
                                whole sign-off run judged
``ir/RAIL_drop.png``            map of the drop of ``VDD`` and of ``VSS``          ``make views-ir``, ``scripts/ir_views.py``
``sources.txt``                 the layout and chain description that the views    ``make views``
                                come from, with checksums
``SHA256SUMS``                  the checksums of the files that ``make views``     ``make views``
                                writes
=============================== ================================================== ============================================

The kit has one set of extraction rules, so the SPEF files of the three
corners hold the same parasitics, apart from how a few coupling capacitances
are split. The IR files come after the whole sign-off run, so
``make views-ir`` is a target of its own. It fails when the run's files are
missing or when the run judged another layout than the views.

Abstract
~~~~~~~~

The abstract is 286.74 x 145.53 um, the die. Signal pins lie on the north edge
(``xb_*``, 494 pins on M5), on the west edge (the AXI4-Lite, interrupt, TAP,
scan, test mode, reset and control phase ports, 157 pins on M4) and, for
``core_clk`` alone, on the south edge near the southeast corner. M1 to M7 are
blocked over the whole die, since they carry its signals and its lower
straps. M8 and M9 carry only the supply mesh. On M8 the 45 straps are
obstructions, and on M9 the 90 straps (45 of each rail) are the ``VDD`` and
``VSS`` pins, where the top connects the bumps. The straps are 2.0 um wide in
pairs on a 6.25 um pitch, so 1.25 um between pairs is all that is open on M8
and M9, and the top should route no signals over the block.

Timing models
~~~~~~~~~~~~~

Each model is one cell, ``dir_slice``, in a library named
``dir_slice_MODE_CORNER``, with times in ps and capacitances in fF. It is
written from the mode's constraints without ``set_driving_cell``
(``views_without_drivers`` in ``constraints/dir_slice.sdc``), because the
model would count the driver into every arc. The top uses it as follows:

* The top applies the block's derates (0.95 early and 1.05 late on cells and
  nets) to the block instance. The models' delay arcs, clock to output, carry
  no derate, while their setup and hold checks include the block's derates.
* The top adds its own clock uncertainty. The models carry none.
* Every arc refers to ``core_clk`` or ``tap_tck``. The AXI4-Lite ports are
  captured and launched by the control clock inside the block, so the models
  check them against the next ``core_clk`` edge, half of the control period
  that the block's constraints give them.
* The three resets are bounded inside the block by ``set_max_delay`` with the
  clock latency ignored (1,111, 2,222 and 12,000 ps), which a Liberty model
  cannot carry. The models give them setup checks against ``core_clk`` or
  ``tap_tck`` instead, so the top bounds the wires to these pins itself.

Used this way at the same corner, the models give each port but the resets the
slack that the routed block gives it. ``make check-abstract`` checks this for
``func`` and ``shift`` at SS and FF. It reads the abstract and the model into
OpenROAD with a top that wires each port to a port of its own, and the routed
netlist with the SPEF in a second session, and times every port against the
clock at its own pin with no delay outside. The resets and the ports that the
mode holds constant are not compared. In shift the block session holds
``scan_en`` at the scan flops rather than at the port, because OpenSTA passes
no clock through a clock gate whose test enable is held at 1. It fails where
the model gives more slack than the block by over 2 ps, which is left for
rounding, or less by over 20 ps. The models were written by the layout tool,
whose delay calculation differs from OpenSTA's by up to 15 ps on the slowest
input wires. ``make check-abstract-negative`` compares the FF model with the
block at SS and must fail.

Constraints
~~~~~~~~~~~

The SDC of each mode is written by the layout tool after it has read the
block's own constraints with the clock tree built. Port budgets therefore
refer to the clock at the register whose arrival lies nearest the mean, as
``-reference_pin``, and no helper is sourced. The ``bist`` SDC is the ``func``
one, since the memory test runs on the functional clocks, and ``capture``
differs from it only in ``test_mode``. ``make check-views`` reads each SDC
alone, with the hand-off netlist and the kit's Liberty at SS, and fails on any
warning or on a ``source`` command. It also checks the abstract against the
DEF: the die size, every pin and its edge as ``flow/settings.tcl`` gives it,
the supply pins, whole-die obstructions on M1 to M7, and an obstruction or pin
over every strap above them. ``make check-views-negative`` must see the
abstract check refuse an abstract without its M8 straps, the SDC check refuse
``constraints/func.sdc``, and the scan description refuse a netlist with a
broken chain.

Scan and BIST descriptions
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_description.py`` traces every link of every chain in the final
netlist, from ``scan_in`` through hold buffers to each cell's shift input and
on to ``scan_out``, and the clock of every cell back to ``core_clk`` or the
control clock gate. It fails where the netlist disagrees with ``chains.json``
in order, domain or polarity. ``scan_en`` and ``test_mode`` are 1 and 1 in
shift and 0 and 1 in capture, read from the written ``shift`` and
``capture`` SDC, with ``core_clk`` at 10 ns in shift.

``scripts/bist_description.py`` takes the instruction codes, the IDCODE
value and the layout of ``BIST_STATUS`` from ``rtl/ds_tap.sv``, and fails if
that layout changes. The run length is the ``bist_cycles`` figure of
``make check-bist-netlist`` when that run simulated the same netlist. Without
such a run the description says so and names the command.
