Release 1.4
===========

Release 1.4 is a new base layout of the RTL changes in ``doc/plan_1.4.rst``,
on the outline, pins, bump map, macro places and clock entry of release 1.3.
It corrects six faults of release 1.3: a home probe held behind a forwarded
``WB`` (deadlock), a memory-controller probe that passed a read without its
dirty board data, the memory controller's grant ORed into a directory read's,
a squashed probe never woken when its entry was freed before S4 (hang), a
dirty eviction that wrote nothing while a probe of the other line waited, and
AXI4-Lite readies that fell between control edges. ``VERSION`` reads
0x0001_0400.

Protocol model first
--------------------

Faults 1, 2 and 5 follow from interface rules, so the protocol model was
changed before the RTL (commits ``6123dc3`` to ``64cbd09``). Each rule has a
switch, and with the switch off rumur finds the release 1.3 fault
(``doc/models.rst``, ``make model-negative``):

=============================================== =============== ======== =======
Variant                                         Violation       States   Steps
=============================================== =============== ======== =======
``protocol_no_write_back_pass``                 deadlock        83,160   22
``protocol_no_pass_waits_for_boards``           single writer   235,989  32
``protocol_no_pass_takes_dirty``                data value      567,035  33
``protocol_sector_no_flush_always_writes``      data value      261,608  31
=============================================== =============== ======== =======

With every switch on, ``make model`` passed: the protocol model at 16,709,168
states in 173 s, its sector-pair setting (two lines of one sector) at 7,736,680
states in 112 s and the pipeline model at 17,747,216 states in 129 s, at four
threads. The four traces are kept as cases in ``tests/cases/`` (M-9 to M-12 of
the design review), and each is replayed at the ports by a bench run. The
pipeline model does not hold the S2 records and their frees, so it does not
show fault 4.

Review
------

The first draft of the plan was reviewed from the requirements, the draft and
the release 1.3 interface and specification alone. The review gave cases R4-1
to R4-7 (``doc/design_review.rst``). R4-1, R4-3, R4-4, R4-6 and R4-7 changed the
plan before the RTL was committed. Two stay open:

* R4-2: a ``PRB_FLUSH`` that passes a forwarded ``WB`` whose ``RSP_DONE`` is
  still on its way can take a stale copy from the socket's victim buffer. The
  fix needs the home's ``RSP_DONE`` of a ``WB`` to travel in order with its
  later probes, a change of the channels.
* R4-5: memory traffic shares the forward request channel with forwards to
  remote homes, a case older than this release.

RTL changes
-----------

=============================== ============================================= ==============================
Fault                           Change                                        Run
=============================== ============================================= ==============================
1, forwarded ``WB``             a remote slice's request blocks probes only   ``probe_passes_write_back``
                                once the home owes it nothing
                                (``ds_lookup``)
2, passed read                  the probe keeps the read's index, waits for   ``memory_probe_read_dirty``
                                its board responses and takes their dirty
                                flag (``ds_lookup``, ``ds_pending``)
3, directory grant              only a local request keeps a data response's  ``directory_grant``
                                grant (``ds_pending``)
4, squash and free              record and victim stages drop a freed entry,  ``squash_free_wake``
                                and a free after the S2 compare reaches S4
                                (``ds_lookup``, ``ds_pending``)
5, dirty eviction               every dirty victim sends ``MEM_WR``; the      ``eviction_other_line``
                                probe-waiter and eviction-wait flags are
                                gone (``ds_complete``, ``ds_pending``)
6, AXI readies                  plain registers that take each reset from its ``axi_ready_edges``
                                synchronizer's selection, accesses held
                                through a core reset, ``u_axi_reset_sync``
                                removed (``ds_regs``, ``ds_reset_sync``)
=============================== ============================================= ==============================

Tests
-----

The runs above, and ``deferred_install_probe`` and ``bist_drain_parked`` for
review cases R2-5 and R2-6, are one entry of ``design.json``. They were
written from the interface and the plan, apart from the RTL. Run on the RTL of
``v1.3`` with the release 1.4 testbench, each of the six fails for its fault:

.. code-block:: text

   ERROR [652] probe_passes_write_back, PRB_INV: no RSP_ACK to the home within 300 cycles while the forwarded WB waits for the home's RSP_DONE
   ERROR [395] memory_probe_read_dirty, PRB_INV, board 2's dirty answer before the probe's lookup: RSP_ACK to the memory controller without board 2's dirty answer to the read
   ERROR [377] directory_grant, RD_SH, memory data shared 0 excl 1: RSP_DATA to board 1 has shared 1 excl 1, the table gives shared 1 excl 0
   ERROR [3397] squash_free_wake, PRB_SH 7 cycles after board 3's RSP_DONE: the memory controller's PRB_SH got no RSP_ACK within 300 cycles
   ERROR [616] memory probe txn 10 (PRB_INV ...) answered before eviction txn 9 of its sector completed (MEM_WR sent 0, owed 000)
   ERROR [319] AXI readies moved to aw 0 w 0 ar 0 at 355.028 ns, between control edges (last at 354.422 ns)

``squash_free_wake`` sends the memory-controller probe 0 to 14 cycles after
the acknowledgement, and release 1.3 hung at 7 and 8. ``deferred_install_probe``
and ``bist_drain_parked`` pass on both releases, since they cover cases that
never failed.

The reference model follows the new rules. Two of its checks changed for
reasons of their own. The AXI readies may now move only at a control edge,
which release 1.3 failed in every run with a core reset. The flush check of a
full set counted a way held by a finished transaction only within 8 cycles of
the flush leaving the slice. At 64 pending entries, random seed 1 had a flush
leave 126 cycles after the lookup that chose its victim, while a ``WB`` that
had emptied a way still held it at that lookup. The check now counts such a
way back to the departure of the fourth message before the flush on its
channel, since the flush can enter its queue of four only after that message
left, and the model keeps directory transactions 512 cycles after they end.

Sign-off allows twelve bench entries, so ``resets`` and ``late_response`` now
share one.

Base layout
-----------

``make final gds`` builds the new RTL on release 1.3's outline, frozen pins,
bump map, macro places and clock entry. Two faults of the first layouts were
mended in the flow:

* ``core_rst_n`` reached a synchronizer's clear pin with no buffer between
  (sign-off ``electrical``, ``port_buffers``). The design repair of the tree
  stage had split the port's net into a buffer and that pin, which the port
  buffers had passed over. The tree stage now gives such a port a buffer of
  its own in front of all its loads (commit ``0e1514a``).
* The first release run of the RTL (commit ``b242789``) failed sign-off's
  ``drc`` on one marker, ``V0.M1.AUX.3`` at (37.02, 76.81). The router had
  put two VIA12s and an M1 jog on pin A1 of ``_085881_`` across the V0 inside
  the cell, so the M1 around that V0 was wider than the V0. A rerouting of
  that net alone on the routed database left an open on another of its 26
  pins, so the route stage now keeps VIA12 off a box on that pin, checked to
  lie on it, and removes the keep-out before the final DEF (commit
  ``e9426af``). The new route has no VIA12 there, no router violation, and
  the same sign-off draw passed (``signoff run ... --only drc``, 784 s).

======================================== =========================== ===========================
Figure                                   Release 1.3                 Release 1.4
======================================== =========================== ===========================
standard cells at synthesis              56,020                      56,954
placed standard cells, spares aside      63,418                      65,976
spare cells                              867 in 51 groups            867 in 51 groups
cell area with the spares (sign-off)     9,586.1 um2                 9,890.7 um2
utilization of the frozen core           53.95% (54.12% with spares) 54.24% (54.41% with spares)
SLVT share                               10.0%                       21.3% (14,028 cells)
worst setup at SS, 4 modes, 3 corners    +8.9 ps                     +37.7 ps
worst hold at FF                         +5.2 ps                     +5.9 ps
power, memory test over its march        94.93 mW                    95.67 mW
static IR drop, VDD and VSS              1.66% and 1.07%             1.70% and 1.08%
clock insertion and skew at SS           288.7 and 72.5 ps           296.0 and 66.1 ps
clock insertion and skew at FF           194.8 and 51.0 ps           204.2 and 51.2 ps
scan chains                              16 of 734 and 735 flops,    16 of 748 and 749 flops,
                                         3 lockup latches            3 lockup latches
wire length                              755,697 um                  803,438 um
BIST on the final netlist                5,522 cycles                5,522 cycles
coverage, main bench                     98.7% and 97.3%             99.0% and 97.8%
mutants, main bench                      29 of 30, 19 of 20          28 of 30, 18 of 20
======================================== =========================== ===========================

The flow's own figures at the final stage were +9.5 ps of setup and +6.8 ps
of hold. The timing repair bought the new logic's slack with low-threshold
cells, so the SLVT share doubled; it stays below the 25% limit. The release
1.4 figures are from the release runs below, with the clock figures at FF
from ``make check-clock CLOCK_CORNER=FF`` on the same layout, and the coverage
and mutant figures from ``signoff run ... --only
lock,design,bench,coverage,mutants`` on the same RTL and testbench.

Release runs
------------

Three runs of ``make signoff THREADS=8 SIGNOFF_RELEASE=1`` were made on a
clean clone with an empty ``HOME``, each beside the project's own steps.

================ ============================== ===================================================
Commit           Build                          Outcome
================ ============================== ===================================================
``b242789``      empty build folder, stopped    every project step that ran passed; sign-off
                 after 66 min                   failed ``drc`` (the V0 marker above), and the run
                                                was stopped before its last items
``e9426af``      empty build folder, 56 min     27 project steps passed; ``SIGNOFF FAIL dir_slice
                                                (not signed off): 28 passed; failed: record``, as
                                                ``runs/signoff.csv`` still held release 1.3's
                                                cell area, wire length, setup slack and excepted
                                                endpoints
``c0cbc52``      the build of the run before,   all 27 project steps and the sign-off step passed
                 32 min                         (``28 passed, 0 failed``), and ``SIGNOFF PASS``
================ ============================== ===================================================

Commit ``c0cbc52`` records the figures of the release 1.4 layout with
``signoff run signoff/dir_slice.toml --only size,routing,slack,exceptions
--record`` and ``--only placement --record`` on the working build, whose final
DEF has the same SHA-256 as the release run's:

.. code-block:: text

   1bb6e675d01b5ffe4b6877895b03cebd16f51eab723b2cb5418fcc541c0682cf  build/flow/final/dir_slice.def   (e9426af, both builds)

The third run pulled ``c0cbc52`` into the clone of the second run and ran
``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1`` from 06:10 to
06:43 on 2026-12-23. The layout's stages were not redone, since their inputs
had not changed, and every project step and the sign-off run were made
again. Excerpt of ``build/signoff/verdict.out``, notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  placement    4 of 4 items passed, 156 s
   PASS  crossings    12 of 12 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  grid         7 of 7 items passed, 406 s
   PASS  equiv        6 of 6 items passed, 643 s
   PASS  lvs          7 of 7 items passed, 664 s
   PASS  gatesim      24 of 24 items passed, 896 s
   PASS  power        4 of 4 items passed, 987 s
   PASS  parasitics   3 of 3 items passed, 1012 s
   PASS  electrical   25 of 25 items passed, 1014 s
   PASS  slack        96 of 96 items passed, 1023 s
   PASS  corners      17 of 17 items passed, 1029 s
   PASS  macros       15 of 15 items passed, 1102 s
   PASS  drc          3 of 3 items passed, 1128 s
   PASS  mutants      2 of 2 items passed, 1265 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  rtl          7 of 7 items passed, 1297 s
   PASS  routing      6 of 6 items passed, 1322 s
   PASS  exceptions   3 of 3 items passed, 1949 s
   PASS  clocks       44 of 44 items passed, 1950 s
   PASS  constrained  33 of 33 items passed, 1951 s
   PASS  sdc          39 of 39 items passed, 1952 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release is the layout of ``e9426af``, whose clean build the second run
made, signed off by the run of ``c0cbc52``, whose commits after ``e9426af``
change only the recorded figures and the layout picture. Release 1.4 is tagged
``v1.4`` on the commit that adds this record.
