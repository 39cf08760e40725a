Release 1.3
===========

Release 1.3 is a new base layout that ``make final gds`` builds from ``rtl/``,
on the outline, pins, bump map, macro places and clock entry of release 1.2.
It carries the tag epoch of release 1.2 in the RTL, closes the three reset
cases that release 1.2 left unspecified (review case E-14), makes ``VERSION``
read 0x0001_0300, and holds 867 spare cells for metal-only changes.

Roll-in
-------

Commit ``b8d4ad7`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` of release
1.2 to ``rtl/`` and ``tb/`` and nothing else there. Before the commit, ``make
eco-sources`` wrote the patched copy from the release 1.2 sources, the patches
were applied to the tree with ``patch -p1``, and ``diff -r`` of ``rtl/`` and
``tb/`` against the copy in ``build/eco/src`` printed nothing. Synthesis of
the rolled-in RTL (``make synth`` at ``b8d4ad7``) and synthesis of the release
1.2 ECO's copy (``make eco-synth`` in a clean worktree of ``1034f81``, the last
release 1.2 commit) gave the same netlist:

.. code-block:: text

   40465917f9dd679d86e96d378ba09e8a4fc13094a5957fb8d7405f1c39e173f2  build/eco/synth/dir_slice.v   (1034f81)
   40465917f9dd679d86e96d378ba09e8a4fc13094a5957fb8d7405f1c39e173f2  build/flow/synth/dir_slice.v  (b8d4ad7)

The sign-off bench (``--only lock,design,bench``) passed all eleven runs on
the rolled-in RTL. The zero clock latency of synthesis then moved from the
synthesis script into ``constraints/synth.sdc`` (commits ``422b3ee`` and
``3a0ee97``), and the netlist kept the same SHA-256. Without the latency
(the same constraints with the line disabled) synthesis gives another
netlist (``9df3f112...``, worst slack -206 ps against -100 ps), so the setting
is read where it now stands.

The release 1.2 patches, ``eco/design.json`` and
``signoff/dir_slice_eco.toml`` were removed with the roll-in and stay at
commit ``af936e0``. The ECO flow (``mk/eco.mk``, ``flow/eco*.tcl``,
``scripts/eco_*.py``) stays, and takes its patches, the registers whose cones
it replaces and its sign-off configuration as make variables, so that it can
start from the release 1.3 layout. It was not run in this release.

RTL changes and their review
----------------------------

The plan (``doc/plan_1.3.rst``) was written before the RTL and reviewed by one
reviewer who had only the requirements, the specification and the plan. The
review found three major and nine minor faults (cases R3-1 to R3-12 in
``doc/design_review.rst``), and the plan was changed for each before the RTL
and the testbench were written. The testbench was written from the interface
and the plan, apart from the RTL.

=========================================== =========================================== ==========================
Case                                        Behaviour of release 1.3                    Run
=========================================== =========================================== ==========================
message while the core is in reset (E-14)   nothing is taken, logged or credited from   ``core_reset_ports``
                                            the second core edge after ``core_rst_n``
                                            falls until the reset ends; a message
                                            during initialization is dropped as
                                            ``PROTO``; input credits are granted after
                                            initialization, output credits counted
                                            from the first edge after the release
TAP reset while BIST waits for the drain    the run is cancelled, no array is written,  ``bist_tap_reset``
(E-14)                                      traffic goes on
core reset during BIST (E-14)               the run starts again once the arrays are    ``bist_core_reset``,
                                            initialized; results are kept through a     ``bist_fault``
                                            core reset and cleared at a TAP reset or
                                            a run's start
BIST drain with a memory probe (R3-1)       only the request channels are held in the   ``bist_drain_probe``
                                            drain wait
AXI readies after a core reset (R3-2)       the ready registers take the core reset too ``core_reset_ports``
``VERSION`` (R3-9, R3-10)                   0x0001_0300, each bit from a tie pair       ``make check-version``
                                            placed side by side and fixed
assertions before reset (R3-11)             off while the reset is unknown; each reset  every run
                                            stage asserts that it stays known
=========================================== =========================================== ==========================

Every bench run now exits 0 in the four-state simulator with no assertion
failure. Before, each reported eight failures at the first clock edge and
exited 1 (the input queues, the lookup and the completion unit, whose
``disable iff`` term was the unknown reset).

Testbench against release 1.2
-----------------------------

``git diff b8d4ad7 HEAD -- tb/`` is the change against the release 1.2
patched testbench: 1,124 lines added and 82 removed in
``tb/dir_slice_tb.sv`` and ``tb/ds_ref_pkg.sv``. Every check of release 1.2
is kept. Each group of changed or removed lines has this reason:

==== =================================================== ==================================================
No.  Lines                                               Reason
==== =================================================== ==================================================
1    ``#(PENDING_ENTRIES)`` on ``dir_slice_tb``           the simulator sizes the bench with the slice
2    ``+pending_entries`` replaced by                     the plusarg sized only the model, never the slice
     ``model.size_table(PENDING_ENTRIES)``
3    ``core_edges_low``, ``core_edges_high``,             the reset window and the release are counted in
     ``core_edge_time``                                   core edges (R3-4, R3-2, R3-7)
4    ``out_cap``, ``out_granted``, ``out_sent``           exactly N output credits and N sends (R3-12)
5    "a response" now "a message", ``stray_chan``         the stray message may go on any input
6    ``reset_noise``, ``edge_credits``, ``drive_noise``   inputs driven through the window and a credit at
                                                          the first edge after it (R3-4, R3-12)
7    unknown-output check at ``core_edges_low >= 2``      outputs are known low from the edge after the
                                                          window starts (R3-4)
8    message-or-credit-during-reset check, same change    as 7
9    stray drive in a ``case`` on the channel             same behaviour, any input
10   AXI readies low through the third edge after the     the readies take the core reset (R3-2); the grace
     release                                              of four cycles after the port fell is gone
11   full-table check at ``PENDING_ENTRIES - 1`` or       follows the table size (48 and 64 entries)
     ``PENDING_ENTRIES``
12   ``VERSION`` 0x0001_0300                              the new value
13   ``bist_status``: a passing run reads no fail bit     a run's start clears the results
     and no address
14   ``send_extra`` and the DR-9 part of ``run_bist``     probes issue during the drain wait (R3-1)
15   ``core_reset_ports``                                 new run (E-14, R3-2, R3-4, R3-12)
16   BIST helpers (``bist_read``, ``bist_check``, TAP     shared by the new BIST runs (R3-3, R3-7)
     reset helpers, ``wait_bist_*``, ``queue_*``)
17   ``run_bist_tap_reset``                               new run (E-14, R3-1, R3-3, R3-7)
18   ``bist_core_reset``, ``check_after_core_reset``      new run (E-14, R3-3, R3-5, R3-6)
19   ``run_bist_drain_probe``                             new run (R3-1)
20   ``run_bist_fault``, ``MARCH_READS``,                 new run with the models' read fault, which catches
     ``FAULT_WORD``                                       BIST mutants 4 and 14 in the main bench
21   ``split_runs``, ``known_run``                        several runs in one entry, since sign-off takes
                                                          twelve entries
22   ``bench_defaults``                                   each listed run starts from its own power-on
23   the "run" line prints the pending entries            ``make bench-sizes`` checks the size
24   ``take_turn``, ``end_turn``, one process a run       one dispatcher made a function that Verilator could
                                                          not compile
25   ``ds_ref_pkg``: no eviction check for a request      false failure at 64 entries (seed 3)
     answered before the flush appeared
26   ``ds_ref_pkg``: ``probe_behind_request`` keeps a     at 64 entries a home probe waited about 370 cycles
     request while a probe that may wait on it is not     for board-probe space and the model placed it too
     looked up                                            early
==== =================================================== ==================================================

The bench reaches nothing inside the design: the read fault of ``bist_fault``
is a feature of the macro models in ``rtl/models/``, selected by plusargs
(``doc/verification.rst``, Failing memory). A first version used ``bind``
into the models, which sign-off's ``design`` check refused, and was replaced.

Every new run was seen to fail once on a bad input: noise one edge past the
window, a credit moved into the window, a TAP reset after the march start,
wrong expectations of the kept directory, result and restart, the probe
expected to wait for the drain, no fault (11 errors, among them ``BIST_STATUS
done 1 pass 1 fail 000, expected done 1 pass 0 fail 1ff``) and the fault at
0x26 (9 errors, each macro first failing at 0x26).

``make bench-sizes`` ran all twelve entries at 48 and at 64 pending entries in
the simulator: 24 runs, all BENCH PASS, in 18 s at four jobs. With the slice
left at 32 entries, 7 of the 12 runs failed. CI runs it.

Models
------

The pipeline model has a core reset of the slice and a tag epoch of one bit,
with late responses of every ended generation on the links at any time, and
checks that none is counted within the alias bound (``doc/models.rst``).
``make model`` passed: the protocol model with 16,651,580 states in 230 s and
the pipeline model with 17,747,216 states in 195 s, at four threads. ``make
model-negative`` builds the pipeline model with the epoch not advanced and
with it not compared, and rumur reported the invariant ``no late response
counted within the alias bound`` failed in each.

Spare cells
-----------

The floorplan stage places 51 groups of 17 RVT cells, fixed before global
placement, on a lattice that is twice as dense over the register block, the
pending table, the response path and the output queues (specification,
section Spare cells, and ``runs/spare_cells.rst``). On the release 1.3 layout
``make check-floorplan`` reports:

.. code-block:: text

   PASS utilization            53.95% of a 282.42 x 141.21 um core, target 54.0%, spares aside (54.12% with them)
   PASS vt_share               6327 SLVT of 63418 standard cells (10.0%), spares aside
   PASS spares                 867 spare cells (102 of them ties) in 51 groups, 1.37% of the standard cells, target 1% to 2%
   PASS spares                 867 spare cells, 0 of them SLVT and 0 not fixed
   PASS version_ties           32 of 32 VERSION bits with both tie cells
   PASS version_pairs          32 pairs fixed, widest gap between partners 0.540 um

The spares are 68.4 um2 (``make cell-area``) and are drawn in cyan in
``doc/layout.png``. No sign-off check names a spare cell, and no ``[[allow]]``
entry was needed for them or for the open tie cells of ``VERSION``.

Base layout
-----------

The first layout of the release 1.3 RTL placed its pins again from the
netlist, as every earlier floorplan had, and ``make check-pins`` found 551 of
the 652 signal pins moved along their edges against release 1.2's abstract.
The floorplan now places every signal pin from ``flow/pins_frozen.txt``, the
pin list of the release 1.2 abstract (commit ``60e3f9c``), and the layout was
built again (``make final gds``, nine minutes at ten threads). A stage of its
own repairs the hold of the reset ports in the scan modes, which a build of
the release 1.2 RTL had missed by 3.4 ps (``runs/reset_port_hold.rst``).

On that layout, at commit ``4ffd3d6``:

================================================= ==================================================
Check                                             Result
================================================= ==================================================
outline, macros, orientation, pins by edge,       pass (``make check-floorplan``, 0 failures)
clock pin, chains, layers
abstract pins against release 1.2                 652 signal pins, 742 shapes, order on every edge
                                                  the same (``make check-pins``); two exchanged pins
                                                  refused
bumps                                             18 bumps, each on M9 and M8 straps of its own rail;
                                                  a map moved 30 um north refused (11 faults)
clock insertion and skew                          288.7 and 72.5 ps at SS, 194.8 and 51.0 ps at FF;
                                                  a 10 ps skew limit refused
scan shift, final netlist                         16 chains, 831 shift cycles; chain 5 broken
                                                  refused (63 wrong bits)
scan reset, final netlist                         144 flops of 26 registers and the AXI ready
                                                  outputs; ``test_mode`` low refused (7 registers)
BIST, final netlist                               12 macros in 5,522 cycles; a stuck bit in
                                                  ``u_tag1`` refused at 0x5A
unknown control outputs                           none in 901 cycles; no control reset refused
                                                  (10,358 unknown outputs)
``VERSION``, final netlist                        0x00010300, each of the 32 bits flips alone
                                                  when its tie net is forced; bit 9 unforced refused
hand-off views and their checks                   LEF, four SDC and the scan description pass;
                                                  models within +0.2 / -1.2 ps of the block
================================================= ==================================================

Sign-off of the working build, recorded in ``runs/signoff.csv`` with
``--record`` in two runs of groups of checks:

.. code-block:: text

   signoff run signoff/dir_slice.toml --only size,placement,routing,slack,exceptions,constrained,clocks,
       electrical,sdc,structure,equiv,rtl,crossings,macros,grid,corners,parasitics,drc,lvs --record -j 6
   signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants,gatesim,power,ir --record -j 4
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 29 (all): rtl/ds_pending.sv:787: bit 2 of 'cmd[e]' stuck at 0 ...
           note: survivor 97 (control): rtl/ds_pending.sv:590: u_core.u_issue.s0_replay stuck at 0 ...
   PASS  ir           2 of 2 items passed
   PASS  slack        96 of 96 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

Against release 1.2
-------------------

The release 1.3 column is from the working build above, whose layout inputs
are those of commit ``4960636``; the release 1.2 column from
``runs/release_1.2.rst``.

======================================== =========================== ===========================
Figure                                   Release 1.2                 Release 1.3
======================================== =========================== ===========================
standard cells at synthesis              55,004 (release 1.1's)      56,020
placed standard cells, spares aside      64,327                      63,418
spare cells                              none                        867 in 51 groups
standard-cell area, routed               9,553.9 um2                 9,517.6 um2, and 68.4 um2 of
                                                                     spares
utilization of the frozen core           53.73%                      53.95% (54.12% with spares)
SLVT share                               10.1%                       10.0%
worst setup at SS, 4 modes, 3 corners    +18.6 ps                    +8.9 ps
worst hold at FF                         +6.9 ps                     +5.2 ps
power, memory test over its march        95.15 mW                    94.93 mW
static IR drop, VDD and VSS              1.70% and 1.07%             1.66% and 1.07%
clock insertion and skew at SS           296.2 and 78.2 ps           288.7 and 72.5 ps
clock insertion and skew at FF           199.7 and 56.5 ps           194.8 and 51.0 ps
scan chains                              16 of 733 to 736 flops,     16 of 734 and 735 flops,
                                         2 lockup latches            3 lockup latches
wire length                              803,894 um                  755,697 um
BIST on the final netlist                5,522 cycles                5,522 cycles
======================================== =========================== ===========================

Setup has 13 ps less margin than the ECO layout of release 1.2, whose
placement came from release 1.1. The flow's own figures at the final stage
were +2.8 ps of setup and +5.3 ps of hold.

Release runs
------------

A clean checkout of commit ``d5344f2`` (whose layout inputs and steps of
``make signoff`` are those of ``4960636``; the commits between add records
only), with an empty build folder (a link to an empty folder outside the
clone) and an empty ``HOME``, ran ``bash scripts/install_deps.sh`` and then
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RELEASE=1`` from 21:42 to
23:53 on 2026-12-21 (131 minutes, with three DRC draws of the next section
running beside it). Its sign-off step is the release run, ``signoff run
signoff/dir_slice.toml --release -j 6``, which ``make signoff`` runs beside
the project's checks. Every stage was rebuilt, and the final DEF, the final
netlist and the chain description had the SHA-256 of the working build:

.. code-block:: text

   463092442465018a880b453659b2342953ca080195c2566ec88e7aad611582c7  build/flow/final/dir_slice.def
   7d925792649bd3967bcffd48916dbd89bab9692e4b33df827af520abbc844f7c  build/flow/final/dir_slice.v
   36b36c832c7bc1791bd564ec9898a6ea8830990ec94c73572468470dbcc921fe  build/flow/scan_stitch/chains.json

Every project step of ``make signoff`` passed: the floorplan, bump, clock,
scan shift, scan reset, BIST, power workload, ``VERSION`` and unknown-output
checks with their negative runs, the hand-off views, the view and pin checks
and ``make check-abstract`` (27 steps), and the sign-off step; the run ended
with ``28 passed, 0 failed``. The memory test was the heavier workload by
1.005 (94.93 mW against 94.44 mW for the lookups). The release run ended in
SIGNOFF PASS (excerpt of ``build/signoff/verdict.out``, notes left out):

.. code-block:: text

   signoff 1.6d: dir_slice (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 76 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  structure    7 of 7 items passed, 97 s
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 420 s
   PASS  crossings    12 of 12 items passed, 452 s
   PASS  lvs          7 of 7 items passed, 716 s
   PASS  placement    4 of 4 items passed, 1318 s
   PASS  equiv        6 of 6 items passed, 1555 s
   PASS  bench        16 of 16 items passed, 1656 s
   PASS  power        4 of 4 items passed, 2282 s
   PASS  parasitics   3 of 3 items passed, 2415 s
   PASS  electrical   25 of 25 items passed, 2416 s
   PASS  slack        96 of 96 items passed, 2430 s
   PASS  corners      17 of 17 items passed, 2434 s
   PASS  macros       15 of 15 items passed, 2518 s
   PASS  rtl          7 of 7 items passed, 3013 s
   PASS  coverage     3 of 3 items passed, 3277 s
   PASS  ir           2 of 2 items passed, 3474 s
   PASS  routing      6 of 6 items passed, 3645 s
   PASS  gatesim      24 of 24 items passed, 3655 s
   PASS  drc          3 of 3 items passed, 4432 s
   PASS  mutants      2 of 2 items passed, 4694 s
   PASS  exceptions   3 of 3 items passed, 7032 s
   PASS  constrained  33 of 33 items passed, 7035 s
   PASS  clocks       44 of 44 items passed, 7035 s
   PASS  sdc          39 of 39 items passed, 7037 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   figures: ... synth_cells=56020 die_area_um2=41729 core_area_um2=39881 cell_area_um2=9586.1
     wire_length_um=7.557e+05 power_mw=94.931 period_ns=1.111 setup_slack_ns=0.008879
     hold_slack_ns=0.005245 ...
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the recorded runs of the working build (setup
+8.9 ps, hold +5.2 ps, 94.93 mW). The mutants check lists survivors 29 and
97, the two equivalent mutants. An earlier clean-checkout run of
``4960636`` rebuilt the same layout and passed every project step and 23
checks, and was stopped before its last audits ended; it gave no verdict.
Release 1.3 is tagged ``v1.3`` on the commit that adds this record.

CI (``.ci/run``) in a clean clone of commit ``39efb4b`` with an empty
``HOME`` passed all 10 of its steps in 11 minutes, the testbench at 48 and 64
pending entries and the ``VERSION`` check on the synthesized netlist among
them.

DRC over several draws
----------------------

Beside the recorded run's draw, sign-off's drc check ran alone with seeds 1
to 10 on the same GDS (``make drc-draws``; seeds 1 to 4 two at a time at two
jobs, 46 to 53 minutes each, seeds 5 to 10 three at a time at two jobs, 46
to 69 minutes each, on a loaded machine). The release run drew the same
windows as the recorded run. Every draw passed, and together they covered
264 of the die's 435 windows (``make drc-windows DRC_SEEDS="1 2 3 4 5 6 7 8
9 10" DRC_OTHER_DRAWS="build/so-recA <release run>"``):

.. code-block:: text

   draw                         verdict  windows   new  union markers   stock
   so-recA                      pass          87    87     87       0   84876
   dir_slice                    pass          87     0     87       0   84876
   seed1                        pass          87    49    136       0   88494
   seed2                        pass          87    35    171       0   84574
   seed3                        pass          87    24    195       0   83920
   seed4                        pass          87    19    214       0   85852
   seed5                        pass          87    13    227       0   85589
   seed6                        pass          87    12    239       0   83013
   seed7                        pass          87     8    247       0   84967
   seed8                        pass          87     5    252       0   86417
   seed9                        pass          87     7    259       0   87598
   seed10                       pass          87     5    264       0   85244
   windows that hold row cells: 268 of 435, of which 227 covered; covered windows without row cells: 37
   FAIL drc windows: 264 of 435 (60.7%, required 90%) over 12 draws, 0 draws not passing

The draws favour some windows: the last four seeds added 5 to 8 new windows
each, so more seeds would not reach the 90% that ``make drc-windows`` asks
in a working day. The figure stands in ``signoff/pending`` under
``drc_windows``.
