Release 1.5
===========

Release 1.5 is a new base layout of the RTL change in ``doc/plan_1.5.rst``, on
the outline, pins, bump map, macro places and clock entry of release 1.4. It
corrects one fault of release 1.4: a probe that reached a remote slice after
its home had served a forwarded ``WB``, while the home's ``RSP_DONE`` was
still on the response channel, passed the ``WB``, took the socket's
victim-buffer copy, and the home wrote that old copy over a newer value
(review case R4-2). The ``RSP_DONE`` of a ``WB`` is now acknowledged at the
home and at the remote slice. ``VERSION`` reads 0x0001_0500.

Protocol model first
--------------------

The interface rule was unsafe as written, so the protocol model was changed
before the RTL (commit ``f485337``). Its directory way now holds a sector with
the state and presence of both lines, an eviction flushes both lines to the
union of their presence vectors, and a new write-back setting has one board
write line 0 back while it holds line 2 shared. A switch ``WRITE_BACK_ACK``
gives the acknowledgement. With it off rumur finds the fault:

.. code-block:: text

   model protocol_write_back_no_write_back_ack: pass, rumur found: invariant "data value" failed (trace of 116 steps, 900621 states, 3221496 rules fired in 6s.)

The trace is the history of the fault: board 2 reads line 0 exclusive and line
2 shared, writes line 0 back, the home writes memory and sends its
``RSP_DONE``, the memory controller's ``PRB_INV`` for a local write is answered
at once, board 1's read of line 1 evicts the sector, and the flush passes the
``WB`` at board 2. It is kept as ``tests/cases/flush_takes_served_write_back.case``.
With every switch on, ``make model`` passed all four models (protocol
18,085,750 states, protocol_sector 7,736,680, protocol_write_back 1,336,582,
pipeline 17,747,216), each well within five minutes, and ``make
model-negative`` found the expected violation in all seven broken variants
(``doc/models.rst``, Results).

Review
------

The draft plan (commit ``6f9edc5``) was reviewed from the requirements, the
draft and the release 1.4 interface and specification alone. The review gave
cases R5-1 to R5-6 (``doc/design_review.rst``), all taken into the plan
before the RTL was committed (commit ``3046669``). R5-1 changed the RTL:
the home's ``WB`` entries now wait for this slice's final ``RSP_DONE``, which
could wait in the completion FIFO behind a write-back victim whose ``MEM_WR``
had no place in the forward request queue, so a home full of such entries and
this slice could wait for each other. A write-back victim that finds no place
is now parked outside the FIFO. R5-2 to R5-6 are rules of the documents.

RTL change
----------

One commit (``1d646d3``) holds the change, in ``ds_pending`` and
``ds_complete``:

* every request entry waits in the acknowledgement phase after its final
  response, so a ``WB`` is acknowledged as a read is;
* a remote slice passes the socket's acknowledgement on to the home for each
  request that went there, a ``WB`` included, and a home ``WB`` passes nothing
  on;
* the home tag is taken from the home's ``RSP_DONE`` of a ``WB`` as from its
  ``RSP_DATA``, only before the final response;
* a final ``RSP_DONE`` carries the slice's tag in ``rtag``;
* a write-back victim at the head of the completion FIFO with no place for
  its ``MEM_WR`` is parked, one flag per entry, and sends its ``MEM_WR`` later.

The release 1.4 rule at the remote slice, that a probe passes a forwarded
``WB`` while it waits for the home's ``RSP_DONE``, stays as it is: the home
now sends no probe of the sector between serving a ``WB`` and its
acknowledgement, so every probe that finds the ``WB`` still waiting was sent
before the home served it.

Tests
-----

The testbench and its reference model were brought to the new rules, written
from the interface apart from the RTL: the sockets and boards of the bench
acknowledge the ``RSP_DONE`` of their ``WB``, answer probes from the victim
buffer until that acknowledgement has gone, and the model checks the
``rtag``, the onward ``RSP_DONE`` and the waits of the acknowledgement phase.
Two directed runs were added to the last entry of ``design.json``:

* ``served_write_back_flush`` replays both histories of the fault, at a remote
  slice and at the home. On the RTL of ``v1.4`` it fails with 24 errors,
  among them:

  .. code-block:: text

     RSP_DONE to socket 8 has rtag 0, not the slice's tag 32
     no RSP_DONE to home 7 with the home's rtag after socket 8's acknowledgement
     RSP_ACK to home 7 is dirty, so the old copy of X from socket 8's victim buffer went back to the home
     the memory controller's PRB_INV was answered before board 7's acknowledgement
     MEM_WR wrote the old copy of X' from board 7's victim buffer

  On release 1.5 the flush comes after the acknowledgement and is answered
  clean, and no ``MEM_WR`` follows.
* ``parked_victim`` covers R5-1: with the forward request credits withheld, a
  dirty eviction completes ahead of the home's ``RSP_DONE`` of a forwarded
  ``WB``. With the release 1.4 completion scheduler (a scratch copy of the
  release 1.5 RTL with only the parking taken out) both ``RSP_DONE`` messages
  wait for the credits and the run fails with 2 errors; on release 1.5 they
  leave at once and the ``MEM_WR`` follows when the credits return.

``squash_free_wake`` now also holds the acknowledgement of its ``WB``. All
twelve bench entries pass in the simulator, in sign-off's ``bench`` check and
at 48 and 64 pending entries (``make bench-sizes``, 24 of 24). On the RTL of
``v1.4`` eight of the twelve entries fail: seven on the missing ``rtag`` and
acknowledgement, and ``full,errors`` on ``VERSION``. Branch coverage fell from 97.8% to 97.5%: with every request
acknowledged, no squashing request entry is freed within two cycles of its
lookup, so the branch that makes a squashed operation ready at once is no
longer reached by the bench (``doc/verification.rst``).

Base layout
-----------

``make final gds`` builds the new RTL on release 1.4's outline, frozen pins,
bump map, macro places and clock entry. The release 1.4 VIA12 keep-out named
a cell that the new synthesis places elsewhere, and the route stage stopped
on its check. Without a keep-out the route had no router violation, but
sign-off's default drc draw found one ``V0.M1.AUX.3`` marker at (139.62,
116.23): two VIA12s and an M1 jog on pin A1 of ``_090396_`` across the V0
inside the cell, as on release 1.4. The keep-out now lies on that pin
(commit ``f96d0df``), and the same draw passed (``signoff run ... --only drc``,
87 of 435 windows).

======================================== =========================== ===========================
Figure                                   Release 1.4                 Release 1.5
======================================== =========================== ===========================
standard cells at synthesis              56,954                      58,017
placed standard cells, spares aside      65,976                      66,602
spare cells                              867 in 51 groups            867 in 51 groups
cell area with the spares (sign-off)     9,890.7 um2                 9,903.5 um2
utilization of the frozen core           54.24% (54.41% with spares) 54.49% (54.66% with spares)
SLVT share                               21.3% (14,028 cells)        8.5% (5,635 cells)
worst setup at SS, 4 modes, 3 corners    +37.7 ps                    +32.2 ps
worst hold at FF                         +5.9 ps                     +5.6 ps
power, memory test over its march        95.67 mW                    95.87 mW
static IR drop, VDD and VSS              1.70% and 1.08%             1.68% and 1.08%
clock insertion and skew at SS           296.0 and 66.1 ps           281.1 and 69.1 ps
clock insertion and skew at FF           204.2 and 51.2 ps           188.4 and 46.3 ps
scan chains                              16 of 748 and 749 flops,    16 of 750 and 751 flops,
                                         3 lockup latches            3 lockup latches
wire length                              803,438 um                  794,293 um
BIST on the final netlist                5,522 cycles                5,522 cycles
hand-off models against the block        +0.2 / -1.0 ps              +1.4 / -1.0 ps
coverage, main bench                     99.0% and 97.8%             98.9% and 97.5%
mutants, main bench                      28 of 30, 18 of 20          30 of 30 (2 more proved
                                                                     equivalent), 18 of 20
======================================== =========================== ===========================

The flow's own figures at the final stage were +10.7 ps of setup and +5.7 ps
of hold. The change added 32 flops (the parked flags), 1,063 cells at synthesis and 626 placed cells. The
timing repair of this layout met the clock with far fewer low-threshold cells
than release 1.4's did, so the SLVT share fell to 8.5%; nothing in the flow
changed to cause that, and the worst setup path (an ``xb_lreq_data`` input to
its queue's count) is a port path, as before. Mutants 94 and 98 survive in
control; 94 is the flag that carries a free from S2 to S4, whose branch the
bench no longer reaches (section Tests). The figures are from the local
recording run and the release runs below, which read the same layout.

Release runs
------------

Two runs of ``make signoff THREADS=8 SIGNOFF_RELEASE=1`` were made on a
clean clone with an empty ``HOME``, each beside the project's own steps. The
figures of ``runs/signoff.csv`` had been recorded before them (commit
``2f333f6``) by a whole local run with ``--record`` on a build whose final
DEF has the same SHA-256 as the release runs':

.. code-block:: text

   39158d5687db797a790fcbe4d1276942c2685165bb2b3cc5e9b3a8a703aa8fef  build/flow/final/dir_slice.def

================ ============================== ===================================================
Commit           Build                          Outcome
================ ============================== ===================================================
``2f333f6``      empty build folder, 50 min     ``SIGNOFF PASS``; 27 of 28 project steps passed.
                                                ``make check-xprop`` failed, since its bench still
                                                expected ``VERSION`` 0x0001_0400
``9bf6267``      the build of the run before,   all 28 project steps and the sign-off step passed
                 17 min                         (``28 passed, 0 failed``), and ``SIGNOFF PASS``
================ ============================== ===================================================

Commit ``9bf6267`` corrects the ``VERSION`` value of the unknown-output check,
which changes no layout input, so the second run, in the clone of the first,
redid no layout stage and made every project step and the sign-off run again,
with ``SIGNOFF_JOBS=12``. Excerpt of ``build/signoff/verdict.out``, notes and
the not-applicable checks left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  lvs          7 of 7 items passed, 251 s
   PASS  crossings    12 of 12 items passed, 340 s
   PASS  gatesim      24 of 24 items passed, 453 s
   PASS  parasitics   3 of 3 items passed, 453 s
   PASS  electrical   25 of 25 items passed, 455 s
   PASS  slack        96 of 96 items passed, 455 s
   PASS  corners      17 of 17 items passed, 455 s
   PASS  macros       15 of 15 items passed, 460 s
   PASS  power        4 of 4 items passed, 461 s
   PASS  drc          3 of 3 items passed, 502 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  mutants      2 of 2 items passed, 599 s
   PASS  rtl          7 of 7 items passed, 621 s
   PASS  constrained  33 of 33 items passed, 860 s
   PASS  exceptions   3 of 3 items passed, 860 s
   PASS  clocks       44 of 44 items passed, 860 s
   PASS  sdc          39 of 39 items passed, 861 s
   PASS  routing      6 of 6 items passed, 975 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, lev

The release is the layout that both runs read, signed off by the run of
``9bf6267``. Release 1.5 is tagged ``v1.5`` on the commit that adds this
record.
