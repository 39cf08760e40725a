Test of dir_slice
=================

``dir_slice`` is tested in production through full scan and a memory BIST.
Every register of the core and control clock domains, apart from the reset
synchronizers, is a mux-D scan flop on one of 16 chains, which are stitched by placement after global placement. The
twelve macros are tested by the BIST engine at ``core_clk``, which is started
and read through the IEEE 1149.1 TAP. The TAP's own registers are the access to
test and are not scanned. While ``test_mode`` is high the core and control
resets pass around their synchronizers, so that the tester controls them in
capture. Four simulations of the stitched netlist check the result, each with
a negative run that must fail.

Scan chains
-----------

Synthesis maps every register to ``DFFHQN``, and the scan step after the
floorplan swaps each one whose clock does not trace back to ``tap_tck`` for its
``SDFH`` twin in the same Vt and drive, with the shift input tied low. The stitch stage
(``flow/scan_stitch.tcl``) runs on the global-placed DEF. It finds the clock
domain of each scan flop by tracing its clock net back through clock gates and
repeaters, to either the ``core_clk`` port or the output of the control clock
gate (the ``ICG`` inside ``u_ctrl_clock_gate``). Flops that reach ``tap_tck``
are left off the chains. The reset synchronizers keep flops with an asynchronous
reset, for which ASAP7 has no scan twin, so they are not scanned either.

============================================== ========
Registers                                      Count
============================================== ========
scan flops on ``core_clk``                     10,376
scan flops on ``ctrl_clk``                     90
``DFFHQN`` on ``tap_tck`` (not swapped)        118
flops with asynchronous reset (not scanned)    21
============================================== ========

Ordering
~~~~~~~~

The flops are sorted by their y position and cut into 16 horizontal strips of equal flop
count, one strip a chain. Within a strip the chain runs through an even number
of bands, east along one band and west along the next, so both ends lie at the
west edge next to the scan ports. The band count is chosen for each strip to
minimize the estimated wire, ``bands * width + flops * height / (3 * bands)``.
Control flops come first in a strip and core flops after them, so a chain
changes domain at most once.

The first stage of a synchronizer (``stage`` in ``ds_sync``, ``stage_n`` in
``ds_reset_sync``) is kept directly ahead of its second stage on the chain. Its output then feeds only the
second stage, and no chain ends on a first stage. In this design the pair is
``u_bist.u_tap_sync``, which brings the TAP's start request into ``core_clk``.

Lockup latches
~~~~~~~~~~~~~~

Wherever a chain passes from one clock domain to the other, a ``DLLx1`` latch
is inserted between the two flops. It is clocked by the launching flop's clock
net and is transparent while that clock is low, so the shifted bit is held
until the launching edge has passed at the receiving flop, whichever of the
two clocks arrives later. The latch does not add a shift cycle. In shift the
control clock gate is opened by ``scan_en``, so both domains see every
``core_clk`` pulse.

Polarity
~~~~~~~~

``SDFH`` has only an inverting output, so every flop inverts the shifted bit
and the latches do not. A chain with an odd number of flops delivers the
complement of its input stream at ``scan_out``. For every cell the chain
description records whether the bit at its input is the complement of the bit
applied at ``scan_in``. A flop whose input is marked inverted holds the
complement of the applied bit, and its ``QN`` shows the applied bit.

Scan enable and scan outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing-driven global placement leaves repeaters on ``scan_en``. The stage
removes them and builds a tree from the port to every scan flop and every clock
gate's test enable. The pins are split across the longer side of their box
into groups, each driven by one buffer placed on the pin nearest the group's
centre, and the buffers are grouped the same way until the port drives at most
12.

=========== ======================== =============
Level       Cell                     Fanout
=========== ======================== =============
leaves      ``BUFx4f_ASAP7_75t_R``   at most 24
second      ``BUFx8_ASAP7_75t_R``    at most 12
third       ``BUFx12f_ASAP7_75t_R``  at most 12
=========== ======================== =============

Synthesis drives ``scan_out`` from a constant, because the RTL ties it low. The
stage removes those drivers and connects each port to the output of its
chain's last flop. The tie cells that held the shift inputs low are removed
once nothing uses them.

Chain description
~~~~~~~~~~~~~~~~~

The stage writes ``chains.json`` beside the stitched DEF and netlist. The
hand-off carries it as ``scan_chains.json`` and ``scan_chains.txt``, with each
link traced again in the final netlist (``doc/integration.rst``).

=================== ==========================================================
Field               Contents
=================== ==========================================================
``shift_clock``     ``core_clk``
``scan_enable``,    the mode ports, both 1 in shift
``test_mode``
``chains``          one entry a chain, in port order
``scan_in``,        the chain's ports
``scan_out``
``length``          flops on the chain, which is its shift depth
``lockups``         lockup latches on the chain
``inverting``       1 when ``scan_out`` carries the complement of ``scan_in``
``cells``           the cells from ``scan_in`` to ``scan_out``, each with
                    ``name``, ``kind`` (``flop`` or ``lockup``), ``domain``,
                    ``inverting`` and ``input_inverted``
=================== ==========================================================

Resets in scan test
-------------------

Registers with a reset take it synchronously from a two-flop synchronizer of
their domain and a reset stage behind it. The synchronizer flops have an
asynchronous reset, for which ASAP7 has no scan flop, so they are not scanned
and in capture their outputs would be constant. While ``test_mode`` is high,
each synchronizer below except the TAP's passes its port to its reset stage
instead, through a selection behind its second flop. The stage is a scan flop,
so a pattern can load the reset directly, and a capture edge can take the port
into the stage and the next reset the registers. The reset logic of every
register is thereby controlled and observed through the chains.

=========================== ================= ============ =====================================
Synchronizer                Port              Clock        Registers reset
=========================== ================= ============ =====================================
``u_core_reset_sync``       ``core_rst_n``    ``core_clk`` core, ``CONFIG``, BIST engine
``u_ctrl_reset_sync``       ``ctrl_rst_n``    ``ctrl_clk`` AXI4-Lite interface, ``irq``
``u_ctrl_reset_core_sync``  ``ctrl_rst_n``    ``core_clk`` counters, error log, ``IRQ_STATUS``,
                                                           ``IRQ_ENABLE``, ``ERR_INJECT``
``u_tap_reset_sync``        ``tap_trst_n``    ``tap_tck``  TAP, always through the synchronizer
=========================== ================= ============ =====================================

The selection is an ``INVx1`` and an ``AO22x1`` of the kit, instantiated in
``ds_reset_sync`` and kept by synthesis. Synthesis mapped a plain multiplexer
to an ``OA222`` with a redundant term, through which timing saw the port reach
the registers in functional use (``runs/reset_bypass.rst``). The AXI ready
registers take the selections of the core and control resets as well as both
stages, so in test they take a port at the capture edge at which the stages
take it, and are released with the registers.

The synchronizer flops are still cleared from their port in test, but their
outputs are not selected, so scan neither controls nor observes them. They
are exercised only by the functional resets (testbench ``test=resets`` and
``check-xprop``).

In shift and capture the two ports are data inputs on ``core_clk`` with the
scan ports' budget, 3,000 ps in shift and 500 ps in capture, and hold is
checked. The ports drive the reset stages and, through the selections, the AXI
ready registers, and the reset trees behind the stages take about 1 ns, so
capture gives a change of either port two core cycles (a multicycle path). The tester must
therefore change ``core_rst_n`` and ``ctrl_rst_n`` at least two core periods
before the capture edge that samples them (Interface of dir_slice, section
Resets and initialization). Removal at the synchronizer flops is not checked
in the test modes, as in functional use. With ``test_mode`` at 1 the only
timing paths from those flops end at their own second stage (placed design),
so a late release can unsettle nothing else.

Memory BIST
-----------

The BIST engine applies March C- with a solid and a checkerboard background to
all twelve macros at once. It is run through the TAP as follows:

1. Reset the TAP with ``tap_trst_n`` and five cycles with ``tms`` high.
2. Load IR 0x2 (``BIST_CTRL``) and shift a 1 through Update-DR, which starts
   the run.
3. Load IR 0x3 (``BIST_STATUS``) and read bit 0 (``done``) in repeated
   Capture-DR scans until it is set.
4. Read all 110 bits. ``pass`` (bit 1) must be set and the fail bits [13:2]
   clear. A failing macro's first failing address is in bits
   ``[14 + 8 * macro +: 8]``, in the order of the interface document.

Only the first two bits are shifted while polling, so one poll takes seven
``tck`` periods (126 core cycles). The run time is counted in core cycles from
the Update-DR that starts the run to the Capture-DR that first reads ``done``.
It includes the two-stage synchronizers in both directions and the final
zeroing of the arrays.

Power of the memory test
~~~~~~~~~~~~~~~~~~~~~~~~

The memory test is taken by the same method as the lookup workload
(``doc/verification.rst``, Power windows). Sign-off's power check runs
``test=bist`` of the testbench on the final netlist in mode ``bist``, with
``-D power_test=bist -D power_mode=bist -D power_window=march``, and counts
activity from ``march_start_ns`` to ``march_end_ns``. This window lies inside
the first BIST run of ``test=bist``, which has no traffic, and leaves out the
register and TAP checks before it and the runs with traffic and with a TAP
reset after it. Power is taken at the typical corner with the parasitics that
sign-off extracts, and each macro adds the figure that the limits give it.

Checks
------

The checks are make targets in ``mk/dft.mk``. The scan, BIST and reset checks
simulate the netlist that the stitch stage writes (``DFT_NETLIST`` selects
another, such as a routed one) in the simulator named in ``tools/``, with
four-state logic starting from X and cells without timing. The cells are the
PDK's typical RVT models, copied for the LVT and SLVT names, with the project's
clock gate model in place of the kit's ``ICGx1``. These copies are made in
``build/dft/models``. The macros use the project's models in ``rtl/models/``,
which sign-off uses as well. The fakeram models behave as the kit's, except
that a write stores the data instead of ORing it with the old word. The power
comparison runs the sign-off command on the layout that
``signoff/dir_slice.toml`` names (``POWER_CONFIG`` selects a copy that names
another), and keeps its reports in ``build/power``.

================================ ==============================================
Target                           Pass condition
================================ ==============================================
``check-scan-shift``             With ``test_mode`` and ``scan_en`` high and a
                                 10 ns shift clock, every chain's ``scan_out``
                                 matches its ``scan_in`` stream delayed by the
                                 chain length and inverted per ``inverting``.
                                 The stream is a single one at the chain's own
                                 position among 32 bits, then 0011 repeated for
                                 64 bits, so a wrong length, a swapped port or
                                 a stuck link all show. Before the run, every
                                 scan flop of the netlist must be on a chain
                                 and the recorded polarities must agree with
                                 the cell order.
``check-bist-netlist``           IDCODE reads 0x0D150001, the run sets
                                 ``done`` and ``pass`` with no fail bit within
                                 40,000 core cycles, and the count is printed
                                 as ``FIGURE bist_cycles``.
``check-scan-reset``             With ``test_mode`` high and ``ctrl_phase``
                                 high, every flop is loaded with 1, one
                                 capture cycle is applied with ``core_rst_n``
                                 and ``ctrl_rst_n`` low, which loads the reset
                                 stages, one with both high, which resets the
                                 registers, and one more with both high, and
                                 the chains are unloaded. The 139 flops of the
                                 23 registers in
                                 ``tests/dft/reset_registers.txt``, each of a
                                 group that keeps its reset, must hold
                                 the value that one cycle after the release
                                 gives (``init_set`` 0x01, ``way_ce`` 0xFF and
                                 ``awready_q`` 1, for example, and the reset
                                 value elsewhere), and the AXI ready outputs
                                 must be high after the release. No capture
                                 edge may come less than two core periods
                                 after a reset changes.
``check-xprop``                  From the tenth cycle of reset onward, no
                                 credit, valid, ready, ``irq`` or ``tap_tdo``
                                 output is unknown, and no data output is
                                 unknown while its valid is high. The run
                                 includes array initialization, an AXI4-Lite
                                 write and two reads, and a TAP reset and
                                 IDCODE selection.
``check-version``                ``VERSION`` reads 0x0001_0500 through the
                                 AXI4-Lite port of ``VERSION_NETLIST``, and
                                 forcing the net of each bit's driving tie
                                 cell to the other value flips that bit
                                 alone.
``check-power-workloads``        The sign-off power check passes for the
                                 lookup workload over its window in mode
                                 ``func`` and for the memory test over its
                                 march in mode ``bist``, and the run that
                                 ``[power]`` names draws the higher power.
                                 Both powers, their windows and the ratio are
                                 printed.
================================ ==============================================

Each check has a negative target, which passes only when the check fails for
the planted fault.

From release 1.3 every check runs on the base layout that ``make`` builds from
``rtl/``, with the final netlist and the chain description of the stitch stage
(``build/flow/scan_stitch/chains.json``). The list for ``check-scan-reset``,
``tests/dft/reset_registers.txt``, holds the tag epoch, which the capture with
both resets low clears as a reset of both ports does, the BIST controller's
start and request hold registers, and the AXI ready registers, which take the
core or the control reset. The ECO flow of ``mk/eco.mk`` runs the same checks on
an ECO layout with the variables that ``make -s print-eco-check-vars``
prints.

=================================== ===========================================
Target                              Planted fault and expected failure
=================================== ===========================================
``check-scan-shift-negative``       The shift input of the middle flop of chain
                                    5 is tied low in a copy of the netlist.
                                    Chain 5 alone must report wrong bits.
``check-scan-reset-negative``       ``test_mode`` is held low for the whole
                                    run. The netlist reads ``test_mode`` only at
                                    the four selections, so this is the design
                                    before the bypass, whose synchronizers hold
                                    a reset for two cycles after the release.
                                    Every register that changes at the release
                                    must read its reset value, and no other
                                    register may fail.
``check-bist-netlist-negative``     A ``fakeram_256x128`` model of the project
                                    (``tests/dft/stuck_ram_256x128.sv``) keeps
                                    bit 77 of address 0x5A at one in
                                    ``u_tag1``. The run must fail with only
                                    ``u_tag1`` flagged, at address 0x5A.
``check-xprop-negative``            ``ctrl_rst_n`` is never asserted. The
                                    control outputs must be reported unknown.
``check-version-negative``          Bit 9 is left unforced. The check must
                                    fail on bit 9 alone.
``check-power-workloads-negative``  The power figures of the two reports are
                                    swapped in copies
                                    (``tests/cases/swap_power.py``). The
                                    comparison must fail.
=================================== ===========================================

Results
-------

The first table comes from the final netlist of the frozen RTL (commit
``e9ce393``, layout of commit ``cba3662``), with ``DFT_NETLIST`` set to
``build/flow/final/dir_slice.v``, and from the scan stitch stage of the same
build. The second comes from the final netlist of the closing layout (commit
``9395f47``), which has the reset selection. The macro models are behavioural, so the BIST result shows the engine,
the wrappers and their wiring, not the memory cells.

========================================= =====================================
Figure                                    Result
========================================= =====================================
chains                                    16
chain lengths                             734 (chains 0 to 11), 733 (12 to 15)
longest over shortest                     1.0014, limit 1.02
inverting chains                          12 to 15
lockup latches                            2 (chains 3 and 4)
shift wire between flops                  19,485 um in all, 2,078 um in the
                                          longest chain (Manhattan distance
                                          between placed cell centres)
``scan_en`` tree                          586 buffers in 4 levels with the
                                          root beside the port, 12,854 pins
repeaters removed from ``scan_en``        685
scan shift, 16 chains, 830 cycles         pass, 96 bits compared per chain
scan shift with chain 5 broken            fails, 63 wrong bits on chain 5 only
BIST                                      pass on 12 macros in 5,522 core
                                          cycles (limit 40,000)
BIST with a stuck bit in ``u_tag1``       fails, ``u_tag1`` at 0x5A only
control outputs after reset               none unknown in 901 checked cycles
control outputs without ``ctrl_rst_n``    fails, 10,364 unknown control
                                          outputs in 2,089 cycles
========================================= =====================================

The reset bypass (RTL commit ``71a0dd5``) was first checked on the stitched
netlist of the flow through detailed placement, and then every check below
ran on the final netlist of the closing layout, with the chains of the same
build.

========================================= =====================================
Figure                                    Result
========================================= =====================================
scan reset, 17 registers (102 flops)      pass, every register released one
                                          cycle after the ports, AXI ready
                                          outputs high
scan reset with ``test_mode`` held low    fails, 7 registers (21 flops) still
                                          in reset (``init_set``, ``way_ce``,
                                          ``way_we``, ``repl_ce``,
                                          ``awready_q``, ``wready_q``,
                                          ``arready_q``), AXI ready outputs low
scan shift, 16 chains, 830 cycles         pass, with 3 lockup latches (chains
                                          3, 4 and 5)
scan shift with chain 5 broken            fails, 63 wrong bits on chain 5 only
BIST                                      pass on 12 macros in 5,522 core
                                          cycles
BIST with a stuck bit in ``u_tag1``       fails, ``u_tag1`` at 0x5A only
control outputs after reset               none unknown in 901 checked cycles
control outputs without ``ctrl_rst_n``    fails, 10,364 unknown control
                                          outputs in 2,089 cycles
========================================= =====================================

The other ten registers of the reset check keep their reset value after the
release, so they show that the reset reached them but not when it ended. The
registers of the control reset on ``core_clk`` are all of that kind, because
everything that changes them comes from registers that one of the two resets
clears in the same cycle. The release through ``u_ctrl_reset_core_sync`` is
therefore not shown by this check, though its selection is the same pair of
cells as in the other three. The timing of the reset paths after placement is
in ``runs/reset_bypass.rst``.

Release 1.1 put a reset stage behind each bypassed synchronizer and dropped
the reset of datapath fields (specification, Clocking and resets). Every check
below ran on the final netlist of the release 1.1 layout, with the chains of
the same build.

========================================= =====================================
Figure                                    Result
========================================= =====================================
chains                                    16 of 733 and 734 flops, with 2
                                          lockup latches (chains 3 and 4)
scan reset, 23 registers (139 flops)      pass, every register reset by the
                                          capture after the stages took the
                                          ports and released by the next, AXI
                                          ready outputs high
scan reset with ``test_mode`` held low    fails, 7 registers (21 flops) still
                                          in reset, AXI ready outputs low
scan shift, 16 chains, 830 cycles         pass, 96 bits compared per chain
scan shift with chain 5 broken            fails, 63 wrong bits on chain 5 only
BIST                                      pass on 12 macros in 5,522 core
                                          cycles
BIST with a stuck bit in ``u_tag1``       fails, ``u_tag1`` at 0x5A only
control outputs after reset               none unknown in 901 checked cycles
control outputs without ``ctrl_rst_n``    fails, 10,364 unknown control
                                          outputs in 2,089 cycles
========================================= =====================================

Release 1.3 is a new base layout of the RTL with the tag epoch, the reset
changes and the ``VERSION`` tie cells. Every check below ran on its final
netlist, with the chains of the same build (``runs/release_1.3.rst``).

========================================= =====================================
Figure                                    Result
========================================= =====================================
chains                                    16 of 734 and 735 flops, with 3
                                          lockup latches
scan reset, 26 registers (144 flops)      pass, every register reset by the
                                          capture after the stages took the
                                          ports and released by the next, AXI
                                          ready outputs high
scan reset with ``test_mode`` held low    fails, 7 registers (21 flops) still
                                          in reset, AXI ready outputs low
scan shift, 16 chains, 831 cycles         pass, 96 bits compared per chain
scan shift with chain 5 broken            fails, 63 wrong bits on chain 5 only
BIST                                      pass on 12 macros in 5,522 core
                                          cycles
BIST with a stuck bit in ``u_tag1``       fails, ``u_tag1`` at 0x5A only
control outputs after reset               none unknown in 901 checked cycles
control outputs without ``ctrl_rst_n``    fails, 10,358 unknown control
                                          outputs in 2,089 cycles
``VERSION`` through the AXI4-Lite port    0x0001_0300, each of the 32 bits
                                          flips alone when its tie net is
                                          forced
``VERSION`` with bit 9 left unforced      fails, bit 9 reads unchanged
========================================= =====================================

Release 1.5 is a new base layout of the RTL change of ``doc/plan_1.5.rst``,
which adds a parked flag to each pending entry. Every check below ran on its
final netlist in the release runs of commits ``2f333f6`` and ``9bf6267``,
which read the same layout (``runs/release_1.5.rst``).

========================================= =====================================
Figure                                    Result
========================================= =====================================
chains                                    16 of 750 and 751 flops, with 3
                                          lockup latches
scan reset, 26 registers (144 flops)      pass, every register reset by the
                                          capture after the stages took the
                                          ports and released by the next, AXI
                                          ready outputs high
scan reset with ``test_mode`` held low    fails, 7 registers (21 flops) still
                                          in reset, AXI ready outputs low
scan shift, 16 chains, 847 cycles         pass, 96 bits compared per chain
scan shift with chain 5 broken            fails, 63 wrong bits on chain 5 only
BIST                                      pass on 12 macros in 5,522 core
                                          cycles
BIST with a stuck bit in ``u_tag1``       fails, ``u_tag1`` at 0x5A only
control outputs after reset               none unknown in 901 checked cycles
control outputs without ``ctrl_rst_n``    fails, 10,358 unknown control
                                          outputs in 2,089 cycles
``VERSION`` through the AXI4-Lite port    0x0001_0500, each of the 32 bits
                                          flips alone when its tie net is
                                          forced
``VERSION`` with bit 9 left unforced      fails, bit 9 reads unchanged
========================================= =====================================

The simulations have no delays, so they show the order and polarity of every
link but not the hold margin that the lockup latches give. Shift and capture
timing, hold through the lockup latches included, is judged by sign-off in
the ``shift`` and ``capture`` modes on the extracted layout.
