Verification of dir_slice
=========================

The top-level testbench ``tb/dir_slice_tb.sv`` checks ``dir_slice`` against
the interface specification alone. It never looks inside the design. It plays
every party on the other side of the ports: the crossbar, the remote boards,
the two local sockets, the memory controller, the AXI4-Lite master and the TAP
controller. A reference model of the slice (``tb/ds_ref_pkg.sv``) predicts
every message that the slice sends. The bench builds with
``verilator --binary --timing`` and also runs in the four-state simulator,
with the kit's fakeram models corrected to overwrite on a write.

Each run is selected with ``+test=NAME`` and, for random traffic,
``+seed=N``. ``+period_ns`` sets the ``core_clk`` period (default 1.111 ns).
``ctrl_phase`` toggles every core cycle and ``tap_tck`` runs at 20 ns,
asynchronous to the core clock. Every run applies all three resets at its
start, keeps ``scan_en``, ``test_mode`` and ``scan_in`` low, ends with
``BENCH PASS`` when no check failed, and is stopped by a watchdog after
400,000 core cycles. All ten runs together take a few seconds.

Bench structure
---------------

All crossbar inputs are driven, and all outputs sampled, at the falling edge of
``core_clk``, so no race with the design's registers can occur. A message sent
in one falling-edge slot is sampled by the slice at the next rising edge.

=================== ============================================================
Part                Function
=================== ============================================================
input links         One queue per input channel (local request, local probe,
                    remote request, remote probe, response). A message leaves
                    only while the bench holds a credit for its channel, and is
                    sent in the first cycle that a credit is back. Probes go
                    ahead of requests on a shared port.
output credits      A target of outstanding credits per output channel (0 to
                    15). One pulse per cycle per channel tops the count up.
responder           Every forward or probe is answered by every unit in its
                    destination, with the slice's tag as ``tid``. Delays,
                    the dirty flag and the home's grant are drawn at random
                    per run. A response can be held per transaction, or all
                    responses at once, to build up pending work.
AXI4-Lite master    Runs on the control clock edges, whose parity it learns
                    from the first output that changes. One access at a time.
TAP driver          Drives TMS and TDI on the falling edge of ``tap_tck`` and
                    samples TDO on the rising edge.
reference model     Directory and RDC tag state per line, set occupancy, open
                    transactions by tag, and event counts for the counters.
=================== ============================================================

Reference model
---------------

Lookup order
~~~~~~~~~~~~

The slice's lookup order is not visible at the ports, so the model executes a
lookup when the first message that it causes appears: a forward, a probe or the
final response. Input messages are matched to lookups as follows.

* A message with a ``tid`` that belongs to an open transaction is checked
  against that transaction's remaining expected messages.
* A flush to boards with a new ``tid`` opens an eviction.
* Any other message must fit the oldest unexecuted input message on its line.
  A lookup that was answered at once may still have its response queued behind
  response credits, so such a lookup is executed first when a later one on its
  line shows up.
* Executing a lookup first executes every older message on the same probe
  input, and every older request to the same sector on the same request input,
  because those were looked up earlier.

The specification leaves the order free between a request and a probe to the
same line on different inputs when both are queued. Random traffic therefore
sends a probe to a sector only when no request to it is still unexecuted, and
the reverse. A memory-controller probe is sent only when no board request in
its set is unexecuted, and the responses of the board requests pending on its
sector are held until the probe has been looked up. The set of boards ``K``
that keep their presence bit is then known exactly.

Messages
~~~~~~~~

Each lookup is evaluated against the directory and RDC tables of the
specification. The model checks, for every message that the slice sends:

* command, channel (``vc``), source (this board's number), reserved bits and
  the address of the line (bits [51:6], or [51:9] for a flush);
* destination, against the presence vector or the home board. A destination
  may be split over several messages with the same command and tag, but no unit
  may be named twice;
* a tag below 64 that no open transaction still owns;
* a credit held for the channel, counting a credit pulse as usable from the
  cycle after it was sampled;
* for the final response, the requester as destination, the requester's
  ``tid``, the command, ``dirty`` as the OR of every collected response,
  ``shared``, ``excl`` and ``hit`` as the tables give them (from the home's
  grant for an RDC miss), and that every owed response had been delivered
  before it.

Exactly one final response must arrive for every accepted request and probe,
and no message may arrive for a dropped one. At the end of every phase the
bench waits until the slice is quiet and then checks that every transaction
closed, every input credit came back and no directory set holds more ways
than it has.

Ordering
~~~~~~~~

The following orders are fixed by the specification and checked:

* A request may produce no message while an older request to its sector, or
  an eviction of its sector, still owes responses.
* Final responses leave in the order in which their transactions collected
  their last response. Responses reach the slice at most one per cycle, so this
  order is total.
* A flush never names a sector with a transaction in flight, and is sent only
  when the set has no free way for the read that caused it.
* A memory-controller probe that meets an eviction of its sector answers only
  after the flush responses, with their merged ``dirty`` flag.
* A read that found every way busy, or that missed in a set with an unusable
  way, answers only after its install. Such a transaction is left out of the
  completion-order check. A set with an unusable way is never evicted from, so
  a miss there with no invalid way must wait until a probe frees one.
* A flush carries the victim's sector address with bit 8 clear and bits [7:6]
  of the request that caused it. Every bench address carries the same slice
  number in bits [7:6] (2), so the check can fail.

Choices that the specification leaves open are accepted in any form:

* the victim way (any valid way that is neither busy nor unusable);
* the way that an RDC miss overwrites without a message, and the one that an
  uncorrectable tag error invalidates. The model marks the candidate sectors
  as unknown and settles each one from the first lookup that reaches it;
* an invalid way that a transaction still in flight holds may be passed over
  for a victim;
* whether an uncorrectable directory error is counted once or again on each
  later read of its set, because the way is never rewritten.

Counters and registers
~~~~~~~~~~~~~~~~~~~~~~

The sixteen counters are read after a quiet period and compared with the
model's counts since the last clear:

======================= ========================================================
Counter                 Check
======================= ========================================================
6, 7, 8                 equal to the probes, requests and responses seen on the
                        outputs
12, 13, 14              equal to the injected corrected and uncorrectable errors
                        and the responses dropped as ``RESP``
9                       between the valid responses delivered and all messages
                        sent on the response input
11                      between the requests that certainly waited and those
                        that may have waited, where the issue time of each
                        request is taken from its credit return
0, 3, 5, 10             no lower than the model's lookups, served RDC hits,
                        flushes and certain waits
15                      nonzero with a class of the table full
======================= ========================================================

``ERR_COUNT``, ``ERR_INFO``, ``ERR_ADDR``, ``IRQ_STATUS`` and ``irq`` are
checked after each injected error and each dropped message. Register
read-back, field widths, unmapped addresses and the OKAY response are checked
in ``test=errors``.

Runs
----

============================ ===================================================== ======================
Run                          Contents                                              Review cases
============================ ===================================================== ======================
``test=workload``            Lone misses and simultaneous pairs on an idle slice,  DR-14
                             1,200 back-to-back directory and RDC requests, then
                             1,300 responses at one per cycle from probes and RDC
                             misses. Prints the figures below.
``test=sector``              Back-to-back requests to one line and to one set. A   DR-1, DR-2, DR-5,
                             request to the victim line 1 to 10 cycles behind the  DR-11, DR-14
                             miss, with the history repeated after a core reset
                             so the victim is known. A flush of a sector held by
                             two boards, then a request to each line. A
                             completion swept over 13 cycles around the lookup of
                             a request to its line. Eight busy RDC ways and a
                             ninth miss, whose forward must leave within 8
                             cycles.
``test=protocol``            Every row of the directory, memory-probe and RDC      DR-3, R2-1, R2-2,
                             tables. A remote fetch in which the home probes the   R2-4
                             requesting board. A memory-controller probe that
                             meets a directory eviction. A local write's probe
                             that meets a pending remote read, with a later probe
                             to check the kept presence bit. Requests that wait
                             behind an eviction. A waiting request whose line is
                             evicted before its replay, swept over 13 arrival
                             times. A change of ``BOARD_ID`` and ``HOME_SHIFT``.
``test=full``                The local and home classes filled with held           DR-4, DR-12, R2-3
                             requests, then probes from a remote home, which must
                             complete. All classes full and ``STATUS`` read. The
                             request channel of the forward output without
                             credits while probes flow on the other two, a
                             message beyond the credits held, one credit at a
                             time, and the response output without credits. Ten
                             RDC misses completed in a shuffled order while the
                             response output has no credit, then with one and
                             with plenty. A nearly full table with evicting
                             misses.
``test=errors``              Register map. Every kind of message that breaks the   DR-10
                             accepted-message table, one at a time, back to back
                             and three in one cycle. Responses to a free entry,
                             to a tag beyond the table and from a unit that is
                             not owed. Corrected and uncorrectable
                             errors in the directory, the RDC tags and the
                             replacement words, with counts, log, address and
                             interrupt. A full directory set with a lost way,
                             found by memory probes, then misses in that set,
                             which probe every other board and wait until a
                             probe frees a way.
``test=resets``              Random traffic with a control reset, a TAP reset and  DR-8
                             a core reset, each alone. An access in the first
                             cycle after each one ends. Late responses after the
                             core reset, which must be dropped and logged.
``test=bist``                IDCODE, IR capture and BYPASS. A BIST run from the    DR-9
                             TAP with its cycle count. A run started with
                             transactions in flight and messages queued, whose
                             credits must not return during the run. A TAP reset
                             during a run, then a full run.
``test=random +seed=1`` to   5,000 random requests, probes and unexpected          all
``+seed=3``                  responses on three home sets with more sectors than
                             ways and four RDC sets, random output credits and
                             response delays, and a different ``BOARD_ID`` and
                             ``HOME_SHIFT`` per seed. Counters checked at the end.
============================ ===================================================== ======================

Checks that hold in every run: no output message without a credit, no input
credit granted twice or during reset and array initialization, no message sent
during a core reset, AXI ready low during either reset, AXI outputs and
``irq`` changing only at control clock edges, and no unknown value on any
control output after reset.

Figures
-------

================================ ============================================== =======
Figure                           Measured as                                    Limit
================================ ============================================== =======
``cycles_per_kreq``              cycles between the 100th and 1,100th request   2,000
                                 credit returns with both request queues full
``cycles_per_kresp``             cycles in which a response was ready to send,  1,000
                                 over 1,000 deliveries
``miss_latency_max``             cycles from a request's input valid to its     8
                                 first forward or probe, for lone requests and
                                 pairs on an idle slice
``bist_cycles``                  core cycles from the Update-DR that starts the 40,000
                                 run to ``STATUS`` showing it done
================================ ============================================== =======

A request's credit returns when it issues into the pipeline, so the credit
pulses give the lookup rate without the jitter of the output queues.
