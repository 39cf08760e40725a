Verification of dir_slice
=========================

The top-level testbench ``tb/dir_slice_tb.sv`` checks ``dir_slice`` against
the interface specification alone and never looks inside the design. It plays
every party on the other side of the ports: the crossbar, the remote boards,
the two local sockets, the memory controller, the AXI4-Lite master and the TAP
controller. A reference model of the slice (``tb/ds_ref_pkg.sv``) predicts
every message that the slice sends. The bench builds with
``verilator --binary --timing`` and also runs in the four-state simulator.
The macros use the project's models in ``rtl/models/``, whose fakerams behave
as the kit's models with a write that overwrites the word, and can be told by
plusargs to read one word wrong (section Failing memory).

Each run is selected with ``+test=NAME`` and, for random traffic,
``+seed=N``. Several names joined by commas run one after the other in one
simulation, each from its own power-on, and the bench prints the errors of
each. Sign-off takes at most twelve runs, so ``design.json`` joins ``full``
and ``errors`` in one entry, ``resets`` and ``late_response`` in another, four
of the reset and BIST runs of release 1.3 in a third, and the six runs of
release 1.4 with ``deferred_install_probe``, ``bist_drain_parked`` and the
release 1.5 runs ``served_write_back_flush`` and ``parked_victim`` in a
fourth. ``test=bist_fault``
has an entry of its own, which carries the plusargs of the failing memory.
``+period_ns`` sets the
``core_clk`` period (default 1.111 ns). ``ctrl_phase`` toggles every core cycle
and ``tap_tck`` runs at 20 ns, asynchronous to the core clock. Every run
applies all three resets at its start, keeps ``scan_en``, ``test_mode`` and
``scan_in`` low, ends with ``BENCH PASS`` when no check failed, and is stopped
by a watchdog after 400,000 core cycles.

The bench's parameter ``PENDING_ENTRIES`` (default 32) sizes the reference
model's table and tag epoch, and must equal the slice's parameter of the same
name (section Pending-table sizes).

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
                    responses at once, to build up pending work. Only the
                    memory controller's responses of a transaction, or only
                    its acknowledgement, can also be held. A socket or board
                    that has sent a ``WB`` answers probes of the line, and
                    flushes of the sector, with ``dirty`` set until its
                    acknowledgement of the ``WB`` has been delivered, as its
                    victim buffer would.
acknowledgements    Every socket and board that receives ``RSP_DATA``, or the
                    ``RSP_DONE`` of its ``WB``, returns ``RSP_DONE`` with the
                    received ``rtag`` as ``tid``, after the same random delay
                    as other responses. The remote homes put a tag of their
                    own in the ``rtag`` of their ``RSP_DATA`` and of their
                    ``RSP_DONE`` of a forwarded ``WB``. The memory controller
                    uses tags from 64 up, which no slice tag can equal.
AXI4-Lite master    Runs on the control clock edges, whose parity it learns
                    from the first output that changes. One access at a time.
TAP driver          Drives TMS and TDI on the falling edge of ``tap_tck`` and
                    samples TDO on the rising edge.
reference model     Directory and RDC tag state per line, set occupancy, open
                    transactions by tag, and event counts for the counters.
reset window        During a core reset the crossbar inputs can carry messages,
                    unknown values and credit pulses from the second edge after
                    ``core_rst_n`` falls to the third after it rises, and a
                    message can be placed at the first edge on either side of
                    that window.
output credit caps  The output credits granted since a core reset can be capped
                    per channel, and the messages sent on each are counted.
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
* An ``RSP_DONE`` to a home or to the memory controller is matched to the
  transaction whose requester has acknowledged its data or its ``WB``'s
  ``RSP_DONE``, by the home's ``rtag`` or, for the memory controller, by the
  slice's tag or the memory controller's ``rtag``. The specification can be
  read either way for the memory controller.
* A flush to boards with a new ``tid`` opens an eviction.
* Any other message must fit the oldest unexecuted input message on its line.
  A lookup that was answered at once may still have its response queued behind
  response credits, so such a lookup is executed first when a later one on its
  line shows up.
* Executing a lookup first executes every older message on the same probe
  input, and every older request to the same sector on the same request input,
  because those were looked up earlier. An older probe that may be waiting on
  a request of its sector is left alone, because it is looked up only when
  that request completes and later probes of other sectors may pass it. Its
  head may also wait much longer for space in its output queues, so the model
  keeps the request until the probe has been looked up.
* A probe of the same sector on the same input is looked up after every older
  one, so a probe's answer at once executes the older probes of its sector
  first. The older probe's own probes may still wait for forward credits.

The specification leaves the order free between a request and a probe to the
same line on different inputs when both are queued. Random traffic therefore
sends a probe to a sector only when no request to it is still unexecuted, and
the reverse. A memory-controller probe is sent only when no board request in
its set is unexecuted. The memory data of the board reads of its sector that
still wait for it are held until the probe has been looked up, while their
other responses and acknowledgements flow. The set ``K`` of boards whose read
still waits for memory data is then known exactly, and so are the reads that
the probe must wait on.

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
  grant for an RDC miss, and never from the memory controller's), and that
  every owed response had been delivered before it.

For every ``RSP_DATA`` and every final ``RSP_DONE`` of a ``WB`` the model
also checks that ``rtag`` holds the transaction's tag (for an RDC hit or a
``WB`` that writes nothing, a tag below 64 that no open transaction holds),
and that every other message, the passed-on ``RSP_DONE`` included, has
``rtag`` zero. After the requester's acknowledgement it expects exactly one
``RSP_DONE``: to the home with the home's ``rtag`` for an RDC miss and for a
forwarded ``WB``, and to the memory controller for every directory read, since
every read sends ``MEM_RD`` or ``MEM_RDX``. None may leave before the
acknowledgement, and a home ``WB`` passes nothing on. The entry of a read or
``WB``, and its tag, stay in use until the acknowledgement has arrived.

An eviction whose flush responses include a dirty one must send one
``MEM_WR`` to the memory controller with the eviction's tag and the victim's
sector address, whatever memory-controller probes wait on it, and stays
pending until its ``RSP_DONE``.

Exactly one final response must arrive for every accepted request and probe,
and no message may arrive for a dropped one. At the end of every phase the
bench waits until the slice is quiet and then checks that every transaction
closed, every input credit came back and no directory set holds more ways
than it has.

Ordering
~~~~~~~~

The following orders are fixed by the specification and checked:

* A request may produce no message while an older request to its sector, or
  an eviction of its sector, is still pending. A read or ``WB`` is pending
  until its acknowledgement has arrived, and an eviction until its
  ``MEM_WR`` has been answered. A request answered at once shows its lookup
  only by its final response, which can wait for response credits, so it is
  not checked against an eviction whose flush appeared after it issued.
* A probe may produce no message while a request of its sector that was looked
  up before the probe arrived, and had its data by then, is still pending. For
  a memory-controller probe the data is the memory controller's, and a ``WB``
  counts as having it, so the probe waits for the board's acknowledgement. For
  a probe from a remote home it is the home's ``RSP_DATA`` or ``RSP_DONE``, so
  a forwarded ``WB`` still owed its ``RSP_DONE`` is passed, and one that has it
  is waited on until the socket's acknowledgement. A probe must not wait on a
  read that still waits for its sender's data: in random traffic that data is
  held until the probe's lookup, so such a wait never ends and the run times
  out.
* Final responses leave in the order in which their transactions collected
  their last response, acknowledgements not counted. Two final responses
  whose transactions completed in the same or adjacent cycles may leave in
  either order.
* A flush never names a sector with a transaction in flight, and is sent only
  when the set has no free way for the read that caused it.
* A memory-controller probe that meets an eviction of its sector sends nothing
  until the eviction's ``MEM_WR`` has been answered. It is then looked up, and
  its ``dirty`` flag comes from its own lookup and probes alone.
* A memory-controller probe that meets a board read of its line that still
  waits for memory data keeps the directory state, and ``PRB_INV`` leaves
  exactly the boards of those reads (``K``) in ``P``. The probe answers only
  after that read has every board response, with ``dirty`` set when any of
  them was dirty, and the read's final response then carries the ``dirty`` flag
  of the memory data alone. A second probe that passes the same read may
  report those responses or not.
* A ``WB`` that writes nothing sends its ``RSP_DONE`` only after its board has
  answered every memory-controller probe of the sector that still waited for
  that board at the ``WB``'s lookup, and it stays pending until then. A probe
  is known to have been looked up first when its first message left before
  the ``WB`` issued. Later probes are not checked against the ``WB``.
* An eviction may pass over an invalid way that a transaction still holds
  until its final response has left, also when a later request has given that
  way's sector a new way.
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
  later read of its set, because the way is never rewritten;
* whether a request waits behind a pending probe of its sector;
* whether a memory-controller probe that is answered at once, with no change
  of state, was looked up ahead of a request of its sector that replays after
  the probe's arrival on another input;
* whether the slice's ``RSP_DONE`` to the memory controller carries the
  slice's tag or the memory controller's ``rtag``;
* the line of an eviction's ``MEM_WR`` within the victim sector, and the
  address and flags of a passed-on ``RSP_DONE``, which are not checked.

Counters and registers
~~~~~~~~~~~~~~~~~~~~~~

The sixteen counters are read after a quiet period and compared with the
model's counts since the last clear:

======================= ========================================================
Counter                 Check
======================= ========================================================
6, 7, 8                 equal to the probes, requests and responses seen on the
                        outputs, with the evictions' ``MEM_WR`` among the
                        requests and the passed-on ``RSP_DONE`` among the
                        responses
12, 13, 14              equal to the injected corrected and uncorrectable errors
                        and the responses dropped as ``RESP``
9                       between the valid responses delivered, acknowledgements
                        included, and all messages sent on the response input
11                      between the requests and probes that certainly waited
                        and those that may have waited, where the issue time
                        of each is taken from its credit return. For the upper
                        bound an entry may stay in use until its final
                        response and any passed-on ``RSP_DONE`` have left, and
                        each entry that an operation may have waited on counts
                        once, since an operation can wait again after its
                        replay. A request that issued ahead of a probe of
                        its sector counts toward the probe's upper bound even
                        when its first output follows the probe's arrival. A
                        ``WB`` is taken as free at its acknowledgement, as a
                        read is.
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

================================== ===================================================== ======================
Run                                Contents                                              Review cases
================================== ===================================================== ======================
``test=workload``                  Lone misses and simultaneous pairs on an idle slice,  DR-14
                                   2,400 back-to-back directory and RDC requests, then
                                   1,300 responses at one per cycle from probes and RDC
                                   misses. Prints the figures below.
``test=sector``                    Back-to-back requests to one line and to one set. A   DR-1, DR-2, DR-5,
                                   request to the victim line 1 to 10 cycles behind the  DR-11, DR-14
                                   miss, with the history repeated after a core reset
                                   so the victim is known. A flush of a sector held by
                                   two boards, then a request to each line. A
                                   completion swept over 13 cycles around the lookup of
                                   a request to its line. Eight busy RDC ways and a
                                   ninth miss, whose forward must leave within 8
                                   cycles. The three pipeline cases below, and the
                                   pseudo-LRU, replacement-bypass and wait-target
                                   cases.
``test=protocol``                  Every row of the directory, memory-probe and RDC      DR-3, R2-1, R2-2,
                                   tables. A remote fetch in which the home probes the   R2-4
                                   requesting board. A memory-controller probe that
                                   meets a directory eviction. A local write's probe
                                   that meets a pending remote read, with a later probe
                                   to check the kept presence bit. Requests that wait
                                   behind an eviction. A waiting request whose line is
                                   evicted before its replay, swept over 13 arrival
                                   times. A change of ``BOARD_ID`` and ``HOME_SHIFT``.
                                   Two probes of one sector while the first waits for
                                   its answers, and two probes that waited on one read,
                                   which must both be looked up within 100 cycles of
                                   its acknowledgement, on both sides of the slice.
                                   The eight protocol cases below.                       M-1, M-2, M-4 to M-8
``test=full``                      The local and home classes filled with held           DR-4, DR-12, R2-3
                                   requests, then probes from a remote home, which must
                                   complete. All classes full and ``STATUS`` read. The
                                   request channel of the forward output without
                                   credits while probes flow on the other two, a
                                   message beyond the credits held, one credit at a
                                   time, and the response output without credits. Ten
                                   RDC misses completed in a shuffled order while the
                                   response output has no credit, then with one and
                                   with plenty. A nearly full table with evicting
                                   misses. The case ``memory_probe_class_full`` and
                                   the forward round-robin case.                         M-3
``test=errors``                    Register map, ``VERSION`` 0x0001_0500 among it, and a DR-10
                                   read held behind a pending write response (below).
                                   Every kind of message that breaks the
                                   accepted-message table, one at a time, back to back
                                   and three in one cycle. Responses to a free entry, to
                                   a tag beyond the table and from a unit that is not
                                   owed, an acknowledgement from another board and a
                                   second one from the reader. Corrected and
                                   uncorrectable errors in the directory, the RDC tags
                                   and the replacement words, with counts, log, address
                                   and interrupt. A full directory set with a lost way,
                                   found by memory probes, then misses in that set,
                                   which probe every other board and wait until a probe
                                   frees a way.
``test=resets``                    Random traffic with a control reset, a TAP reset and  DR-8
                                   a core reset, each alone. An access in the first
                                   cycle after each one ends. Late responses after the
                                   core reset, which must be dropped and logged. A core
                                   reset in the middle of each kind of transaction (a
                                   read waiting for memory data, for probe responses
                                   and for its acknowledgement, a write back, an RDC
                                   miss waiting for the home and for its
                                   acknowledgement, an RDC hit, a home probe, a memory
                                   probe waiting for boards and on a read, an eviction
                                   waiting for its flush and for ``MEM_WR``, an install
                                   waiting for a way, and full output queues), each
                                   followed by a request and a probe of each side.
``test=late_response``             Release 1.2 only (``eco/tb.patch``). A core reset     E-1, E-2, E-5,
                                   alone in mid-traffic while the memory controller's    E-6, E-9, E-10
                                   ``RSP_DATA`` of a read is held, then a new read on
                                   the same entry, and the held response delivered
                                   ahead of the new one: it must be dropped, counted
                                   and logged as ``RESP``, and the new read must
                                   complete on its own data. Responses to that entry
                                   in the other epochs. The same with a board's
                                   ``RSP_ACK`` to a memory-controller probe. A control
                                   reset alone at a nonzero epoch with a read held
                                   across it, back-to-back core resets until the epoch
                                   wraps, both resets together, and a response in the
                                   first cycle after a core reset ends (``PROTO``).
``test=bist``                      IDCODE, IR capture and BYPASS, and scans that pause   DR-9, R3-1
                                   in Pause-IR and Pause-DR, leave Exit2-DR to Update-DR
                                   and go from Select-IR to Test-Logic-Reset. A BIST run
                                   from the TAP with its cycle count. A run started with
                                   transactions in flight: probes sent while it waits
                                   for the drain are answered, both request queues fill
                                   during the wait and both probe queues once the march
                                   has begun, no credit returns during the run, and one
                                   message more on each without a credit must be dropped
                                   as ``PROTO``. A TAP reset during a run, then a full
                                   run.
``test=core_reset_ports``          A core reset alone with four transactions open, once  E-14, R3-2, R3-4,
                                   with the third edge after the release on a control    R3-12
                                   edge and once between two. A message at the last edge
                                   before the reset stage acts, then messages, unknown
                                   values and credit pulses on every input to the end of
                                   the window, with the outputs low from the second
                                   edge. A message without a credit at the first edge
                                   after the reset (``PROTO``) and an output credit
                                   pulse there, which counts. The AXI readies rise at
                                   the first control edge after the third edge, where a
                                   ``CONFIG`` write held up during the reset is taken
                                   and then read back. Counters unchanged across the
                                   reset, exactly 4, 4, 4, 4 and 8 input credits,
                                   exactly 3, 2, 1 and 6 output credits with as many
                                   sends, a request queue filled to its depth and one
                                   message more (``PROTO``), and the responses held
                                   across the reset delivered with the old epoch
                                   (``RESP``).
``test=bist_tap_reset``            A TAP reset while a run waits for the drain behind a  E-14, R3-1, R3-3, R3-7
                                   held read, with requests queued and a home probe
                                   answered during the wait. The requests complete, the
                                   read completes on its own data, and reads of lines
                                   held in M still probe their owners. A TAP reset in
                                   the march and in the zeroing, after which the
                                   directory is empty. A TAP reset just before and just
                                   after the first core edge after the TCK edge that
                                   leaves the Update-DR of ``BIST_CTRL``, and just
                                   before the fourth: no run starts and the directory is
                                   kept. Each TAP reset is followed by a ``BIST_STATUS``
                                   scan from the first TCK cycle after it.
``test=bist_core_reset``           A core reset while a run waits for the drain, in the  E-14, R3-3, R3-5, R3-6
                                   march, in the zeroing, with a start taken during it,
                                   after ``done``, with a TAP reset inside it, and of
                                   both ports in the march. ``STATUS`` is read at
                                   the first control edge at which the AXI port is
                                   ready, and ``BIST_STATUS`` is captured at the first
                                   TCK edge after the reset: BIST running with ``done``
                                   0 where a run starts again, the result kept after
                                   ``done``, and no run after a TAP reset or a reset of
                                   both ports. Requests sent with the first credits, and
                                   probes once the march has begun, stay queued until
                                   the new run has passed with no failure recorded, then
                                   complete.
``test=bist_drain_probe``          BIST started while a board's ``RD_EX`` waits for the  R3-1
                                   memory controller's data, which the controller sends
                                   only once its own ``PRB_INV`` of the line has been
                                   answered. The probe is answered during the drain
                                   wait, the read completes, the run passes, and
                                   requests queued during the wait complete after it.
``test=bist_fault``                Bit 1 of word 0x24 read inverted in every 256-word    R3-3
                                   macro for 11 reads. A run with every read of the
                                   word failing: ``done`` 1, ``pass`` 0, macros 0 to 8
                                   flagged, each first at 0x24. Then a core reset in
                                   the march of a second run after its one faulty
                                   read, after which the restarted run passes with
                                   nothing recorded, and lookups in set 0x24 with no
                                   error (section Failing memory).
``test=probe_passes_write_back``   At a remote slice, socket 8's ``WB`` of a line it
                                   holds E, forwarded to the home, whose ``RSP_DONE`` is
                                   held. A home ``PRB_INV``, ``PRB_SH`` and
                                   ``PRB_FLUSH`` of the line (one each, after a
                                   power-on) must reach both sockets and be answered
                                   with ``RSP_ACK`` dirty within 300 cycles, before
                                   the ``WB`` completes. The case
                                   ``probe_passes_forwarded_write_back`` below.
``test=memory_probe_read_dirty``   At the home, board 4's ``RD_SH`` of a line M at board  R4-1
                                   2 waits for memory data. A memory ``PRB_INV`` or
                                   ``PRB_SH`` arrives with board 2's dirty answer to the
                                   read delivered before the probe's lookup, after it,
                                   or after the probe's own boards answered (six cases).
                                   The ``RSP_ACK`` must have ``dirty`` set and must not
                                   leave before board 2's answer, and board 4's
                                   ``RSP_DATA`` must be clean. Board 2's answer is then
                                   placed at each cycle from 4 before the probe's
                                   arrival to 12 after it, under ``PRB_INV`` and
                                   ``PRB_SH`` (34 cases), with the same checks. The same
                                   sweep under ``PRB_INV`` for board 1's ``RD_EX`` of a
                                   line S at board 2 (17 cases), where the
                                   ``RSP_ACK`` must follow board 2's clean answer and
                                   come before board 1's ``RSP_DATA``, so the local
                                   socket never holds the line beside another board.
                                   The cases ``memory_probe_waits_for_read_boards``
                                   and ``memory_probe_takes_read_dirty`` below.
``test=directory_grant``           ``RD_SH`` and ``RD_EX`` of uncached home lines with
                                   the memory controller's ``RSP_DATA`` at each of the
                                   four values of ``shared`` and ``excl``. The final
                                   ``RSP_DATA`` must have shared 1 excl 0 for ``RD_SH``
                                   and shared 0 excl 1 for ``RD_EX``.
``test=squash_free_wake``          Board 3's ``RD_SH`` of line 1 of a sector waits for
                                   its acknowledgement, with board 1's ``WB`` of line 0,
                                   which writes nothing, and board 2's ``RD_EX`` of line
                                   1 behind it. A memory ``PRB_SH`` of line 1 arrives 0
                                   to 14 cycles after the acknowledgement, while board
                                   2's memory data is held. The probe must be answered
                                   within 300 cycles, and the ``RD_EX`` must then
                                   complete. The same with board 1's acknowledgement
                                   of the ``WB`` held and the probe placed 0 to 14
                                   cycles after it, since the ``WB`` is freed there.
``test=eviction_other_line``       Line 0 of eight sectors of one set is M at board 1,
                                   and a ninth read evicts one. Board 1's flush answer
                                   is dirty, and a memory ``PRB_INV`` or ``PRB_SH`` of
                                   the victim's line 1 arrives from 8 cycles before it
                                   to 4 after (26 cases). ``MEM_WR`` must be sent, the
                                   probe must wait for its ``RSP_DONE``, and its
                                   ``RSP_ACK`` must be clean. The case
                                   ``eviction_dirty_other_line`` below.
``test=axi_ready_edges``           A write and a read of ``IRQ_ENABLE`` presented by the R4-4
                                   master, with ``core_rst_n`` falling 0.05 to 1.66 ns
                                   after the valid, before the control edge that takes
                                   the access (eight points each). Three of the falls
                                   follow a control edge and five follow a core edge
                                   between control edges. The run prints which, and
                                   fails unless both kinds and an access taken at the
                                   first control edge after the fall occur. The
                                   readies must be low after that edge, and no access
                                   may be taken at a later edge of the reset. An
                                   access that the master saw taken must be answered
                                   after the reset, and one taken at that edge no
                                   earlier than the fourth core edge after
                                   ``core_rst_n`` rises. The write must reach the
                                   register and the read must return it. The same
                                   with both reset ports falling, where the master is
                                   reset too and the port must work afterwards. The
                                   readies must move only at control edges.
``test=deferred_install_probe``    At a remote slice, eight held RDC misses take every
                                   way of one set, and a ninth miss gets the home's
                                   ``RSP_DATA`` while its install waits for a way. A
                                   home ``PRB_INV`` or ``PRB_FLUSH`` of its sector
                                   (one each, after a power-on) must send nothing while
                                   the install waits and while socket 9's
                                   acknowledgement is held. It must then reach socket
                                   9 and be answered after that ``RSP_DONE``, and a new
                                   read of the line must go to the home.
``test=bist_drain_parked``         BIST started from the TAP while a board's ``RD_EX``
                                   waits for the memory controller's data and another
                                   board's ``RD_SH`` of the sector's other line has
                                   issued and waits in the table behind it. For 200
                                   cycles ``STATUS`` must show the run, the read must
                                   not complete and the second request must send
                                   nothing. Once the data is released both must
                                   complete, the run must end at least 5,120 cycles
                                   (the march) after the second one's ``RSP_DATA``
                                   and pass, and the counters must match.
``test=served_write_back_flush``   The two histories of the release 1.5 fault, each
                                   after a power-on and a core reset alone, so that
                                   every tag of the slice is nonzero. At a remote
                                   slice, a ``WB`` served by the home while the
                                   socket's acknowledgement is held, and the home's
                                   ``PRB_FLUSH`` of the sector sent after the
                                   ``RSP_DONE`` to the home or during the hold. At the
                                   home, a ``WB`` with ``MEM_WR`` whose board holds its
                                   acknowledgement, then a memory ``PRB_INV`` of the
                                   line and the eviction of the sector, or the set
                                   filled during the hold (section Cases of release
                                   1.5).
``test=parked_victim``             At board 0, a dirty eviction of a home sector         R5-1
                                   completes while the forward request queue is full
                                   and gets no request credit, and socket 8's ``WB``
                                   of a line homed at board 7 completes behind it
                                   (section Cases of release 1.5).
``test=random +seed=1`` to         5,000 random requests, probes and unexpected          all
``+seed=3``                        responses on three home sets with more sectors than
                                   ways and four RDC sets, random output credits and
                                   response delays, and a different ``BOARD_ID`` and
                                   ``HOME_SHIFT`` per seed. Counters checked at the end.
================================== ===================================================== ======================

Directed cases
~~~~~~~~~~~~~~

Each counterexample of the protocol and pipeline models in ``tests/cases/``
is replayed through the ports at the start of its run, each after a core
reset, on board 0 (board 2 for ``probe_passes_data_response``) with
``HOME_SHIFT`` 40 and the case's addresses, which have slice bits 0. A run
prints ``scenario NAME`` before each one. The reference model checks every message as in random traffic, and each
case adds the checks of its expected outcome:

============================================== ========= ==========================================================
Case                                           Run       Expected outcome checked
============================================== ========= ==========================================================
``probe_passes_data_response``                 protocol  A home ``PRB_INV`` that arrives while socket 8's
                                                         acknowledgement is held sends nothing for 40 cycles, and
                                                         reaches both sockets only after it. ``RSP_DONE`` goes on
                                                         to the home.
``read_shared_without_data``                   protocol  ``RD_SH`` in M sends ``PRB_SH`` to the owner and
                                                         ``MEM_RD``, with a clean owner and with a dirty one.
``memory_probe_passes_read``                   protocol  A ``PRB_SH`` from memory waits on a read that has its
                                                         memory data until board 1's acknowledgement, then probes
                                                         board 1.
``memory_probe_passes_write_back``             protocol  A ``PRB_SH`` from memory is answered only after the
                                                         ``WB``'s ``MEM_WR`` has been answered.
``memory_probe_meets_pending_read_exclusive``  protocol  ``PRB_SH`` meeting a pending ``RD_EX`` probes board 1 and
                                                         keeps M, so a later ``PRB_SH`` probes board 1 again.
                                                         ``PRB_INV`` meeting one leaves M with only the reader.
``install_pending_invisible``                  protocol  With every way busy, a ``PRB_INV`` from memory sent before
                                                         the read's memory data probes board 2 from the waiting
                                                         install, and so does a ``PRB_SH`` for a waiting ``RD_EX``
                                                         of board 3. A ``PRB_INV`` sent after the data waits for
                                                         the install and the acknowledgement, then probes board 2.
                                                         The read's ``RSP_DATA`` waits for its install.
``eviction_flush_data_lost``                   protocol  A dirty flush with no memory probe waiting sends
                                                         ``MEM_WR``. Memory probes of both lines sent before its
                                                         ``RSP_DONE`` wait on the eviction and then miss clean,
                                                         and so does one sent afterwards.
``write_back_after_probe``                     protocol  A ``WB`` from board 2 after a ``PRB_INV`` from memory has
                                                         taken its data finds X in I, sends no ``MEM_WR`` and is
                                                         answered with ``RSP_DONE``. A ``WB`` sent while board 2's
                                                         answer to such a probe is held sends nothing for 40
                                                         cycles, and its ``RSP_DONE`` leaves only after the
                                                         answer, again with no ``MEM_WR``.
``memory_probe_class_full``                    full      With the home class full of held reads, a ``PRB_SH`` from
                                                         memory is answered while the memory data is still held.
``pipeline_bypass``                            sector    Y is read 0 to 3 cycles behind X in the same set, and a
                                                         later ``PRB_INV`` of X still probes board 1.
``pipeline_completion_mask``                   sector    The memory data, and then the acknowledgement, of a read
                                                         swept from 3 cycles before to 9 after the arrival of a
                                                         second read of the line, which must send ``MEM_RD``.
``pipeline_victim_compare``                    sector    A read of the victim 1 to 3 cycles behind the miss that
                                                         evicts it sends nothing until the flush is answered, then
                                                         misses. The victim is learnt from the same history first.
============================================== ========= ==========================================================

Cases of release 1.4
~~~~~~~~~~~~~~~~~~~~

The four counterexamples that the protocol model found with a rule of release
1.4 switched off are replayed at the end of the run of their fault, each after
a power-on, on board 0 (board 2 for ``probe_passes_forwarded_write_back``)
with ``HOME_SHIFT`` 40 and the case's addresses. The responses that the case
orders are held and released in its order, and the checks follow the outcome
that the case expects with the rule.

======================================= ======================= ==============================================
Case                                    Run                     Expected outcome checked
======================================= ======================= ==============================================
``probe_passes_forwarded_write_back``   probe_passes_write_back Socket 8's ``RD_EX`` and ``WB`` (tids 5 and 6)
                                                                go to home 0, whose ``RSP_DONE`` of the ``WB``
                                                                is held. The home's ``PRB_SH`` must reach both
                                                                sockets. Socket 8 answers dirty and socket 9
                                                                clean, and the ``RSP_ACK`` to the home must be
                                                                dirty and come before the ``RSP_DONE`` with
                                                                tid 6 to socket 8, which follows the home's.
``memory_probe_waits_for_read_boards``  memory_probe_read_dirty X in S at board 2, then board 1's ``RD_EX``
                                                                with board 2's answer and the memory data
                                                                held. The memory ``PRB_INV`` must probe board
                                                                1 alone and send no ``RSP_ACK`` for 40 cycles.
                                                                The ``RSP_ACK`` must be clean and follow board
                                                                2's answer, and board 1's ``RSP_DATA`` must be
                                                                exclusive and come after it.
``memory_probe_takes_read_dirty``       memory_probe_read_dirty X in M at board 1, then board 2's ``RD_EX``
                                                                with board 1's answer and the memory data
                                                                held. The memory ``PRB_SH`` must probe board 2
                                                                alone and wait for board 1's dirty answer. Its
                                                                ``RSP_ACK`` must be dirty, and board 2's
                                                                ``RSP_DATA`` must be exclusive and clean.
``eviction_dirty_other_line``           eviction_other_line     X is M at board 1 and seven sectors of board 3
                                                                fill set 0, then board 2's ``RD_SH`` of Y
                                                                evicts X's sector, which the flush must name.
                                                                A memory ``PRB_INV`` of X1 sent while the
                                                                flush answer is held must wait for it,
                                                                ``MEM_WR`` must follow the dirty answer, and
                                                                the ``RSP_ACK`` must be clean and wait for the
                                                                ``MEM_WR``'s ``RSP_DONE``.
======================================= ======================= ==============================================

Cases of release 1.5
~~~~~~~~~~~~~~~~~~~~

``test=served_write_back_flush`` replays the two histories of the plan of
release 1.5 at the ports, with this board 5 and ``HOME_SHIFT`` 40. X and Y are
the two lines of one sector homed at board 7, and X' and Y' those of one sector
homed here. Each acknowledgement that the case holds is held for 40 cycles.

=========================================== ==========================================================
Case                                        Expected outcome checked
=========================================== ==========================================================
remote slice, ``PRB_FLUSH`` after the       Socket 8's ``RD_EX`` of X and socket 9's ``RD_SH`` of Y go
``RSP_DONE`` to the home                    to home 7 and complete. Socket 8's ``WB`` of X is
                                            forwarded, and the home's ``RSP_DONE`` must reach socket 8
                                            with the slice's tag in ``rtag``. No ``RSP_DONE`` may go
                                            to home 7 while socket 8's acknowledgement is held, and
                                            after it one must go with the home's ``rtag`` in ``tid``.
                                            The home's ``PRB_FLUSH`` of the sector must then reach
                                            both sockets, and its ``RSP_ACK`` must be clean.
remote slice, ``PRB_FLUSH`` while socket    The same, with the ``PRB_FLUSH`` sent while socket 8's
8's ``RSP_DONE`` is held                    acknowledgement is held. It must send nothing until that
                                            acknowledgement, and then be answered clean, since socket
                                            8 has dropped its victim buffer.
home, memory ``PRB_INV`` and eviction       Board 7's ``RD_EX`` of X' and ``RD_SH`` of Y' complete, and
                                            its ``WB`` of X' sends ``MEM_WR``. The ``RSP_DONE`` to
                                            board 7 must carry the slice's tag in ``rtag``. A memory
                                            ``PRB_INV`` of X' must not be answered while board 7's
                                            acknowledgement is held, and afterwards within 20 cycles
                                            with no probe. Board 6 then reads eight other sectors of
                                            the set, and the last read must flush the sector of X' and
                                            Y' to board 7 alone, after its acknowledgement, with no
                                            ``MEM_WR``.
home, set filled while board 7's            The same ``WB``, then board 6's eight reads while board 7's
``RSP_DONE`` is held                        acknowledgement is held. The eighth read must evict
                                            another sector, and no ``MEM_WR`` of the sector of X' may
                                            follow.
=========================================== ==========================================================

On the release 1.4 RTL every case fails. The ``RSP_DONE`` of a ``WB`` has
``rtag`` zero, no ``RSP_DONE`` goes on to home 7, and the ``PRB_FLUSH`` sent
during the hold reaches socket 8, which answers dirty from its victim buffer.
At the home the memory ``PRB_INV`` is answered before board 7's
acknowledgement, and the set filled during the hold evicts the sector of X'
and Y', whose dirty flush answer from board 7's victim buffer is written to
memory with ``MEM_WR``.

``test=parked_victim`` covers the parked write-back victim (review case R5-1)
at board 0 with ``HOME_SHIFT`` 40, after a power-on and a core reset alone.
Board 1 holds all eight sectors of directory set 0 in M, and socket 8 holds
a line X of home 7 exclusive and writes it back, with the home's ``RSP_DONE``
held. Board 2's ``RD_SH`` of a ninth sector of the set then evicts one of
board 1's sectors, whose flush answer is held as well. The request credits
are withheld, the credits that the slice still holds are spent on RDC misses,
and four more misses are left in the request queue. Board 1 then answers the
flush dirty, and 20 cycles later the home's ``RSP_DONE`` is delivered. While
the credits are still withheld, the ``RSP_DONE`` to socket 8 must leave
within 200 cycles with the slice's tag in ``rtag``, and after socket 8's
acknowledgement the ``RSP_DONE`` to home 7 must follow with the home's
``rtag``. No ``MEM_WR`` may leave before the credits return. Once they are
granted again, the victim's ``MEM_WR`` must leave behind the four misses, and
its ``RSP_DONE`` must complete the eviction.

On the release 1.5 RTL the run passes. The ``RSP_DONE`` to socket 8 leaves 5
cycles after the home's, the one to home 7 4 cycles after socket 8's
acknowledgement, and ``MEM_WR`` 7 cycles after the credits return. With the
completion scheduler of release 1.4 in the release 1.5 RTL (the ``rtag`` of a
final ``RSP_DONE`` kept), a write-back victim holds the head of the completion
FIFO until ``MEM_WR`` has a place. Both ``RSP_DONE`` messages then leave only
after the credits return, and the run fails with two errors.

On the release 1.5 RTL every case passes, and so do the twelve entries of
``design.json`` in the four-state simulator and in the sign-off bench check,
the 24 runs of ``make bench-sizes`` and 120 further random seeds (12 to 107
and 110 to 133). On the release 1.4 RTL, ``test=sector``, ``test=protocol``,
``test=resets`` and the three random seeds fail on the same rules, and so do
``probe_passes_write_back`` and ``squash_free_wake`` in the last entry.
``test=errors`` fails on ``VERSION`` alone.

Further directed cases
~~~~~~~~~~~~~~~~~~~~~~

These cases check rules of the specification that random traffic seldom
reaches. Each prints ``scenario NAME``, and all but the register case start
after a core reset as above.

============================================== ========= ==========================================================
Case                                           Run       Expected outcome checked
============================================== ========= ==========================================================
``read_behind_write_response``                 errors    A write (to an unmapped address, then to ``IRQ_ENABLE``)
                                                         whose response is held with ``axi_bready`` low, and a
                                                         read presented with the write or once the response is
                                                         up. No read data may appear for 32 control cycles, and
                                                         ``axi_rvalid`` and ``axi_bvalid`` are never high
                                                         together. After the response is accepted the read
                                                         returns the register's value with OKAY.
``plru_skip_busy_half``                        sector    The pseudo-LRU victim when the pointed half of a node has
                                                         no allowed way, at the root, the middle and the leaf
                                                         level on both sides of the tree (six cases). The flush
                                                         must name the predicted sector.
``pipeline_bypass_replacement``                sector    A read of the line at tree position 0 in a full, idle
                                                         set, and 2 to 5 cycles behind it a read of position 4,
                                                         or an RDC read of the same set (eight cases). Both
                                                         lookups must count for the pseudo-LRU, whichever array
                                                         the second reads, so the flush of the next miss must
                                                         name position 2, or position 4 after the RDC read. A
                                                         second lookup that read the replacement word from the
                                                         macro, without the S4 write of the first, would leave
                                                         position 0.
``wait_target_kept``                           sector    A read that waits behind a held read of its sector, while
                                                         a memory ``PRB_SH`` arrives 1 to 4 cycles behind a held
                                                         ``WB`` of another sector. Held home probes, 0 to 24 of
                                                         them, come first and move the reads through the table.
                                                         The waiting read sends nothing while the first read is
                                                         pending. When the first read is released first, the
                                                         waiting read must be looked up within 300 cycles, with
                                                         the ``WB`` still held and the probe unanswered. When the
                                                         ``WB`` is released first, the probe must be answered and
                                                         the waiting read must send nothing for 40 more cycles.
``forward_round_robin``                        full      Four messages queued on each forward channel (RDC misses,
                                                         home probes and memory probes) with no forward credit,
                                                         then credits on all three at once. The first twelve
                                                         forwards must take the channels in a fixed rotation,
                                                         each once in every three.
============================================== ========= ==========================================================

The two pseudo-LRU cases cannot know which way each line took when the set
was filled, because the order among invalid ways is free. They therefore follow
the fill with eight misses on an idle, full set. Such a run of misses takes
every way once, and the victim of the k-th miss sits at the tree position of
k with its three bits reversed, so the tree then points at the line of the
first miss. Reads of chosen lines, held or completed, then set the busy ways
and the pointers, and a last miss gives the victim.

The wait of a blocked entry is held per entry, so ``wait_target_kept`` repeats
its reads behind more and more held home probes until the waiting read has
held most of the table's tags (2 to 26 with 32 entries, as the run prints).
With 25 or more probes held, the ``WB`` would find no home-side entry free.

The case ``memory_probe_class_full`` expects the probe to be answered at once,
but by the memory-probe table a ``PRB_SH`` that finds X in M sends ``PRB_SH``
to board 1 first, which answers clean. The bench follows the table. In
``install_pending_invisible`` the case writes state I into the waiting
install, while the table keeps the state and ``P = K`` when the read still
waits for its memory data, and the bench follows the table there too.

Checks that hold in every run: no output message without a credit, no input
credit granted twice or during reset and array initialization, no message,
credit or unknown value on the crossbar control outputs from the second core
edge of a core reset, AXI readies that move only in the time step of a control
edge, AXI readies low after the control edge at which either register group
takes its reset (the first control edge from the second core edge after
``core_rst_n`` falls, and the second control edge after ``ctrl_rst_n`` falls)
and up to the third core edge after ``core_rst_n`` rises, AXI outputs and
``irq`` changing only at control clock edges, and no unknown value on any
control output after reset. The ready check runs on every change of a ready,
not once a cycle, because a fall between control edges reaches a master
behind its output delay as a taken transfer.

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
``lookup_start_ns``              simulation time of the 101st of the 2,400
                                 back-to-back request credit returns
``lookup_end_ns``                simulation time of the 2,300th
``march_start_ns``               simulation time of the data of the first
                                 ``STATUS`` read that shows the first BIST run
                                 of ``test=bist`` going
``march_end_ns``                 simulation time of the request of the last
                                 such read
================================ ============================================== =======

A request's credit returns when it issues into the pipeline, so the credit
pulses give the lookup rate without the jitter of the output queues.

Power windows
~~~~~~~~~~~~~

Sign-off takes power from the activity of one bench run on the final netlist,
and judges static IR drop at that power. Two runs sustain the highest
activity. The lookup workload (``test=workload``, mode ``func``) issues a
lookup every two cycles, the full rate, with both request queues full. The
memory test (``test=bist``, mode ``bist``) marches through all twelve macros at
once. Each run prints the start and end of that phase, and power is taken over
this window alone, so the lone requests, the pairs, the response phase, the TAP
scans and the quiet waits are left out.

==================== ===================================== ======================
Run                  Window                                Length
==================== ===================================== ======================
``test=workload``    ``lookup_start_ns`` to                2,200 issues, about
                     ``lookup_end_ns``                     4,400 core cycles
``test=bist``        ``march_start_ns`` to                 about 5,370 core
                     ``march_end_ns``                      cycles
==================== ===================================== ======================

The lookup window leaves out the first and last 100 requests, while the queues
fill and drain, and the run fails if two lookups inside it issue more than two
cycles apart. A ``STATUS`` read is sampled between its request and its data,
so the march window lies inside the BIST run. It covers the march and the
final zeroing of the arrays, less the few cycles between the start and the
first read.

``[vars]`` in ``signoff/dir_slice.toml`` name the run, mode and window that
``[power]`` uses (``power_test``, ``power_mode`` and ``power_window``), and
``from_ns`` and ``to_ns`` name the two figures. Sign-off reads them from its
own run on the final netlist, so the window always belongs to the run that
gives the activity. ``make check-power-workloads`` runs the sign-off power
check for each workload with ``-D``, and passes only when the run that
``[power]`` names draws the higher power (``doc/test.rst``). The
configuration names the memory test, which drew 0.3% more than the lookups on
the layout of ``runs/signoff_fourth.rst`` (``runs/power_windows.rst``). If the
lookups are the heavier on a later layout, ``[vars]`` must name ``workload``
in mode ``func`` with the ``lookup`` window, so that IR drop is judged at the
heavier run.

Pending-table sizes
-------------------

The slice's parameter ``PENDING_ENTRIES`` sets the table size, 32 in the
layout, and the tag epoch takes the ``E = 8 - I`` bits above the entry index
(3 bits at 32 entries, 2 at 48 and 64). The bench reads neither, because
sign-off also runs it on netlists, where the parameter no longer exists. Its
own parameter of the same name sizes the model, and ``test=full`` checks that
the table holds that many entries, or one fewer, with every class full.

``make bench-sizes`` runs every run of ``design.json`` in the four-state
simulator at 48 and 64 entries, 24 runs in all, and fails if any fails. It
sets the bench's parameter and hands the same value to the slice through a
configuration written in ``build/bench-sizes/``, so the bench itself never
sets the slice's parameters. A run passes when the simulator exits cleanly,
the bench reports the size asked for, and its last verdict is ``BENCH PASS``.
Logs are kept in ``build/bench-sizes/SIZE/runN.log``, in the order of
``design.json``, and a failing one is left as ``runN.log.new``. The runs take
one simulation thread each (``SIM_THREADS``), which keeps each near two cores,
and ``make bench-sizes`` takes about a minute (35 seconds with ``-j 2``).

Failing memory
--------------

The two 256-word macro models (``rtl/models/fakeram_256x128.v`` and
``rtl/models/fakeram7_256x32.v``) pass every read unless a bench asks for a
fault. Without one they behave as the kit's models do once sign-off has
corrected their write, including the unknown array after an unknown enable or
address. A fault is asked for in one of two ways.

A bench that defines ``FAKERAM_STUCK_ADDRESS`` keeps bit 21 of that word at
one. The second bench of the same top, ``tb/dir_slice_bist_fail_tb.sv``, is
listed as ``[[extra_bench]]`` in ``signoff/dir_slice.toml`` and defines it as
0xA5. The bench resets the slice, reads ``IDCODE``, starts a run through
``BIST_CTRL`` and polls ``BIST_STATUS`` until ``done``. It passes only when
``done`` is set, ``pass`` is clear, the nine 256-word macros (0 to 8) are
flagged and the three register files are not, and each flagged macro's first
failing address is 0xA5. The first read of that word, in the ascending r0 of
the solid background, fails, so no earlier address can be recorded. Bit 1 of
0xA5 is clear, so a recorded address bit stuck at one shows in every slot.
Sign-off counts the bench for coverage and mutants, but not at a release,
where the mutant bars rest on the main bench alone.

The main bench therefore uses a fault that the models read from plusargs at
time zero:

=========================== ====================================================
Plusarg                     Effect
=========================== ====================================================
``+read_fault_address=A``   word A (hexadecimal) reads wrong. Without it the
                            model has no fault.
``+read_fault_bit=B``       bit B of that word is read inverted (default 0)
``+read_fault_reads=N``     only the first N reads of the word fail, and later
                            reads are right. 0, the default, makes every read
                            fail.
=========================== ====================================================

A read is a cycle with ``ce_in`` high and ``we_in`` low. Every instance of the
two models applies the fault and counts its own reads, so the nine 256-word
macros fail alike. The register files have no fault. The models name nothing
in the design, so the same plusargs work when sign-off runs the bench on the
synthesized and final netlists, and the testbench reaches nothing inside the
design.

``test=bist_fault`` runs with ``+read_fault_address=24 +read_fault_bit=1
+read_fault_reads=11``. March C- reads each word five times in each background
and zeroes the arrays afterwards without reading them, so a run reads word
``w`` ten times. Counted from the start of the march, the reads fall at the
following cycles of each 2,560-cycle background:

============= ============== ==============
Element       Order          Read of ``w``
============= ============== ==============
r0 w1         ascending      256 + 2w
r1 w0         ascending      768 + 2w
r0 w1         descending     1280 + 2(255 - w)
r1 w0         descending     1792 + 2(255 - w)
r0            ascending      2304 + w
============= ============== ==============

The first BIST run takes ten faulty reads of 0x24 in each macro. It must end
with ``done`` set, ``pass`` clear, macros 0 to 8 flagged with 0x24 as their
first failing address, and macros 9 to 11 clear. Bit 1 of 0x24 is clear, so a
recorded address bit stuck at one shows, and a compare stuck at equal in a
wrapper leaves its macro unflagged. The eleventh read is the first of the
second run's march (cycle 328), and a core reset falls halfway between it and
the next read (cycle 840). The run that restarts after the reset reads the
word right, and it must pass with every fail bit and address zero. The bench
places the reset from the length of the first run, and it fails unless
``+read_fault_reads`` is 11 to 20, so that the second run takes at least one
faulty read and the reset falls in its march. Lookups stay out of set 0x24
until the fault is used up, because each would take a faulty read and count a
corrected error. Afterwards, requests in that set of the directory and the
RDC must complete with no error counted.

The run fails without the plusargs, where every macro passes and no first
failing address is 0x24, and with ``+read_fault_address=26``, where every
macro first fails at 0x26.

Mutants
-------

The sign-off mutation check plants 30 mutants over all modules and 20 more in
control logic. In the run of ``signoff run signoff/dir_slice.toml --only
mutants,coverage`` on the RTL and testbench of release 1.5, the main bench
catches 18 of the 20 in control logic and every one of the 30 that the check
does not prove equivalent. The check proves mutant 12 (bit 101 of the output
queue's head stuck at zero) and mutant 30 equivalent, and mutant 20 (the core
reset stage stuck in reset) is caught by ``test=full,errors``, whose first
power-on gets no input credit. Release 1.4 gave the same survivors, with
mutant 30 among them. The main bench covers 98.9% of lines and 97.5% of
branches, against 99.0% and 97.8% on release 1.4. The difference is the wake
of an operation squashed behind an entry freed in its S2 or S3 cycle
(``rtl/ds_pending.sv``, the squash branches of the S4 update and of the wait
index). An operation is squashed behind a request or an eviction looked up
in the last two cycles. An eviction waits for its flush answers, and a request
is now freed no earlier than its acknowledgement, which follows its final
response, so neither free can fall inside that window. These survive:

======== ================================================ =====================================
Mutant   Change                                           Why it survives
======== ================================================ =====================================
94       the flag that carries a free of the squashing    Not caught. Inverted, it makes a
         entry from S2 to S4 inverted                     squashed operation replay once more
                                                          (which the interface allows), and
                                                          hangs it only when the entry is
                                                          freed exactly in its S2 cycle, which
                                                          no run reaches, and which the
                                                          acknowledged ``WB`` of release 1.5
                                                          leaves out of reach.
98       the replay flag stuck at 0 where S0 writes an    Equivalent: a replay writes back the
         entry's operation                                operation it read from the same
                                                          entry, which cannot change while the
                                                          entry is ready or in flight.
======== ================================================ =====================================

The equivalence of 98 rests on an invariant of the reachable states, argued
from the RTL, which the check's bounded proof from reset does not establish.
Release 1.3 numbered it 97.

Beyond the check's draw, a fault that never sets the replacement word's
bypass register (``repl_bypass`` in ``rtl/ds_lookup.sv``, which then stays at
its reset value) is caught by ``pipeline_bypass_replacement`` alone. With that
one line removed from the RTL, the sign-off bench check (``--only
design,bench``) passes 15 of its 16 items and fails ``test=sector``, where the
case fails in five of its eight cases: the directory read offered 2 to 4
cycles behind the first read, and the RDC read offered 3 and 4 cycles behind
it, each flushing position 0. ``test=sector`` in the four-state simulator
fails with the same five errors; the other entries were not run there. On the
unchanged RTL both pass.
