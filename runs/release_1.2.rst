Release 1.2
===========

Release 1.2 is the ECO of ``runs/eco_late_response.rst`` on the release 1.1
layout, as ``make eco eco-gds`` builds it: the release 1.1 layout from
``rtl/`` and the committed scripts, then the tag epoch change of ``eco/``
taken into it. Its sign-off figures were recorded on commit ``1732550``. The
release sign-off run below was made on commit ``5b81390`` and the clean
checkout's ``make signoff`` on commit ``af936e0``. No layout input changed
between ``1732550`` and ``af936e0``: those commits add ``SIGNOFF_JOBS`` to
``make signoff``, the folder of its sign-off log (below), documents and run
records, and the layouts built at both commits were byte for byte the same.
The commits after ``af936e0`` change no layout input and no step of ``make
signoff``.

Release sign-off run
--------------------

On the ECO layout in the working build, at commit ``5b81390``:

.. code-block:: text

   signoff run signoff/dir_slice_eco.toml --release --out build/signoff/release12 -j 6
   PASS  frozen       9 of 9 items passed, 791 s
           note: placement: frozen.except allows 43 changes
   PASS  bench        15 of 15 items passed, 850 s
   ...
   PASS  gatesim      22 of 22 items passed, 3362 s
   PASS  ir           2 of 2 items passed, 3701 s
   PASS  drc          3 of 3 items passed, 4119 s
           note: the deck ran on 87 of the die's 435 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4377 s
           note: survivor 4 (all): .../eco/src/rtl/ds_bist.sv:240: u_bist.record_address[1] stuck at 1 ...
           note: survivor 14 (all): .../eco/src/rtl/ds_sram_256x32.sv:45: 'rdata != expect_word' stuck at 0 ...
           note: survivor 29 (all): .../eco/src/rtl/ds_pending.sv:787: bit 2 of 'cmd[e]' stuck at 0 ...
           note: survivor 97 (control): .../eco/src/rtl/ds_pending.sv:590: u_core.u_issue.s0_replay stuck at 0 ...
   PASS  exceptions   3 of 3 items passed, 6623 s
   PASS  constrained  33 of 33 items passed, 6625 s
   PASS  clocks       44 of 44 items passed, 6626 s
   PASS  sdc          39 of 39 items passed, 6628 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dir_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 111 minutes at six jobs (08:55 to 10:46 on 2026-12-21), beside the clean
checkout's ``make signoff`` below, which ran its own layout and then its own
sign-off run of the same configuration at the same time. At a release the
failing-memory bench does not count, so the BIST mutants 4 and 14 survive
there, and the main bench's 27 of 30 and 19 of 20 meet the bars. Mutants 29
and 97 are equivalent (``doc/verification.rst``). Every figure that the
record check compares lay within its tolerance of the rows of
``runs/signoff.csv`` recorded on commit ``1732550``; the figures line of the
run was the same as that of the recorded run, value for value.

======================================== ==================================
Figure                                   Release run
======================================== ==================================
cells added, removed, resized, moved     97, 43, 0, 0 (goals: at most 200,
                                         100 and 0 moved)
nets rerouted                            594 (goal: at most 1,000)
setup slack, 4 modes, 3 corners          +18.6 ps
hold slack                               +6.9 ps
power, memory test over its march        95.15 mW
static IR drop, fed from 18 bumps        1.70% VDD (11.9 mV at ``u_pay2``),
                                         1.07% VSS (7.5 mV at ``u_pay0``)
synthesized cells (patched RTL)          55,331
cell area                                9,553.9 um2
die area                                 41,729 um2 (goal 41,710 to 41,750)
bench: issue, response, miss latency     2,000, 1,000, 6 cycles
BIST length (RTL)                        5,409 cycles
coverage, main bench                     98.5% of lines, 97.1% of branches
gate-level runs                          11 runs on the synthesized and 11 on
                                         the final ECO netlist, from three
                                         random starts and all ones, all
                                         passing
======================================== ==================================

Clean checkout
--------------

A first ``make signoff`` in a clean clone of commit ``5b81390`` (08:38),
with an empty build folder (a link to an empty folder outside the clone) and
an empty ``HOME``, after ``bash scripts/install_deps.sh``, at eight threads
for the layout and six jobs for sign-off (``SIGNOFF_JOBS=6``), built the
release 1.1 layout and the ECO byte for byte as the working build: the same
SHA-256 for the final DEF and netlist of both layouts and for the ECO's chain
description. Its sign-off run of the ECO configuration, beside the release
run above, ended in ``SIGNOFF PASS dir_slice-eco: 30 passed``, but the step
failed: ``tee`` could not open the log ``build/signoff/dir_slice-eco.log``,
since in an empty build the folder did not yet exist, so the step had no
verdict line to read. Commit ``af936e0`` makes the folder first. That run
went on through the project's 22 checks on the ECO layout, each of which
passed, and was stopped at the start of its sign-off of release 1.1 (11:45),
since ``make signoff`` was by then running again from a new clone:

.. code-block:: text

   failed: sign-off of the ECO
   failed: sign-off of release 1.1
   23 passed, 2 failed

``make signoff`` in a clean clone of commit ``af936e0``, set up the same way
(10:49):

Every stage was rebuilt to the same SHA-256 as the working build (final DEF
and netlist of release 1.1 and of the ECO, and the ECO's chain description).
Its sign-off run of the ECO configuration ended in ``SIGNOFF PASS
dir_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``,
with the record check passing against the committed figures (24 of 24) and
the figures line value for value that of the release run. Its sign-off run of
release 1.1 on the release 1.1 layout ended in ``SIGNOFF PASS dir_slice: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with its
record check passing against the release 1.1 figures (24 of 24: setup +20.8
ps, hold +6.9 ps, 95.13 mW, 55,004 synthesized cells, as in
``runs/release_1.1.rst``). The whole
``make signoff`` took 260 minutes (10:49 to 15:09) and ended in
``25 passed, 0 failed``.

=============================================== ==========================================
Step                                            Result
=============================================== ==========================================
ECO on the release 1.1 layout, and its GDS      built, 0 router violations
sign-off run of the ECO                         SIGNOFF PASS, 30 passed
floorplan, scan, threshold and layer targets    pass, 53.73%, 64,327 cells, 10.1% SLVT
floorplan check with wrong settings             refused, 6 failures
bumps on straps of their own rail               pass, 18 bumps
bump map moved 30 um north                      refused, 11 faults
clock insertion and skew at SS                  296.2 ps and 78.2 ps, pass
clock check with a 10 ps skew limit             refused
scan shift on the final netlist                 16 chains, 832 shift cycles, pass
scan shift with chain 5 broken                  refused, 63 wrong bits on chain 5
reset from the ports in scan capture            24 registers (142 flops) and the AXI
                                                ready outputs, pass
scan reset with the synchronizers in the path   refused, 7 registers still in reset
BIST on the final netlist                       12 macros in 5,522 cycles, pass
BIST with a stuck bit in ``u_tag1``             refused, ``u_tag1`` at 0x5A
power of the two sustained workloads            memory test 95.15 mW against lookups
                                                94.46 mW, heavier by 1.007, pass
power comparison with the figures swapped       refused
unknown control outputs after reset             none in 901 cycles, pass
the same without ``ctrl_rst_n``                 refused, 10,364 unknown outputs
hand-off views                                  built into ``build/eco/views``
abstract, constraints and scan description      pass
the same with a bad abstract, SDC and chain     each refused
models against the routed block                 pass at SS and FF in ``func`` and
                                                ``shift`` (+0.2 / -0.9 ps at SS,
                                                +0.1 / -0.6 ps at FF)
fast model against the slow block               refused
IR report and drop maps of the hand-off         written
sign-off run of release 1.1                     SIGNOFF PASS, 29 passed
=============================================== ==========================================

Continuous integration
----------------------

``.ci/run`` in another clean clone of commit ``af936e0``, with an empty
``HOME``, from 10:52 to 11:09 beside both runs above: 8 passed, 0 failed,
the ECO configuration's lock, design and bench on the patched copy among
them.

.. code-block:: text

   --- ECO patches, and the lock, design and bench of the ECO configuration: pass
   --- flow to global placement, scan stitch and its checks: pass
   --- floorplan and scan targets: pass
   --- floorplan check refuses wrong settings: pass
   --- bumps on straps of their own rail: pass
   --- bump check refuses a map off the grid: pass
   --- early sign-off on the placed design: pass
   --- sign-off lock, design, bench, coverage and mutants: pass

   8 passed, 0 failed

Figures
-------

The figures of release 1.2 against release 1.1 are in
``runs/eco_late_response.rst`` and the README. All are estimates where they
rest on the typical-only SRAM views, as in release 1.1.
