Specification of dir_slice
==========================

``dir_slice`` is one quarter of the node controller's coherence engine. It
keeps a sparse directory of this board's lines that other boards cache and the
tags of the remote data cache (RDC) in board DRAM. Requests and probe responses
arrive from the receive crossbar, every open transaction is tracked in a
pending table, and probes, forwards and responses leave for the transmit
crossbar. The ports, messages, registers and reset behaviour are specified in
the interface document (``interface.rst``). This document gives the
organization that the RTL implements, the clocking and the floorplan. The
organization of both arrays follows "HORUS: Large Scale SMP Using AMD Opteron
Processors" (sections Directory, Remote Data Cache and Pipelined Protocol
Engines).

The design is one hardened level, implemented flat in ASAP7 at a core clock of
900 MHz (1.111 ns).

Units
-----

=============================== ================================================
Unit (module)                   Function
=============================== ================================================
input queues (``ds_in_port``)   five request-side queues and the response queue,
                                credit return
issue (``ds_issue``)            stage P: arbitration, entry and output-space
                                reservation
pending table (``ds_pending``)  ``PENDING_ENTRIES`` entries, sector match and
                                allocation in one cycle, wait chains, owed
                                responders, completion
lookup pipeline                 S1 to S4: array access, bypass, ECC, compare,
(``ds_lookup``)                 busy-way mask, state update, pseudo-LRU, victim,
                                messages
response path (``ds_resp``)     one response per cycle, by tag
completion (``ds_complete``)    completion order, final responses from the
                                payload macros, acknowledgements, memory
                                writes of dirty victims
output queues (``ds_out_port``) forward (three channels) and response output,
                                credit counts
register block (``ds_regs``)    AXI4-Lite, configuration, counters, error log,
                                interrupt
test (``ds_tap``, ``ds_bist``)  IEEE 1149.1 TAP, March C- memory BIST
=============================== ================================================

Arrays
------

Each 256x128 macro holds two ways of one set per word. A way is a (64,57)
SEC-DED codeword: 57 data bits and 7 check bits in bits [63:57].

=========== ================================================================
Array way   Data bits [56:0]
=========== ================================================================
directory   [34:0] tag (address [51:17]), [36:35] state of line 0,
            [44:37] presence of line 0, [46:45] state of line 1,
            [54:47] presence of line 1, [56:55] spare (zero)
RDC tag     [34:0] tag, [36:35] state of line 0, [38:37] state of line 1,
            [56:39] spare (zero)
=========== ================================================================

Directory states are 0 I, 1 S, 2 O and 3 M. RDC states are 0 I, 1 S and 2 E.
Line 0 of a sector has address bit 8 clear.

The replacement word holds the directory's 7-bit tree pseudo-LRU in [6:0], the
RDC's in [13:7], and 6 check bits of a (20,14) SEC-DED code in [19:14]. Bits
[31:20] are zero.

The three 64x64 payload register files hold, for each pending entry, the
message that opened it (96 bits) in words 0 and 1 and the response fields in
word 2. They are written once at allocation and read at completion.

Pseudo-LRU
~~~~~~~~~~

The tree has bit 0 at the root, bits 1 and 2 below it and bits 3 to 6 at the
leaves. A bit of 0 points to its lower half. An access to way ``w`` sets each
bit on the path to ``w`` to point away from it. The victim is found by walking
from the root along the pointed halves, except that a half with no allowed way
is never taken. Allowed ways are those that are neither busy nor unusable.

Pipeline
--------

An operation can issue every second core cycle. Each array is read in S1/S2 and
written in S4, three cycles later, so reads and writes fall on alternate edges
and the single port never conflicts. When no operation is in S1 to S4, the
next one can issue in either phase. Two operations therefore issue 2 cycles
apart, or 4 or more, never 1 or 3.

===== ===== ==================================================================
Stage Cycle Work
===== ===== ==================================================================
P     -1    arbitrate among queue heads and ready replays (probes first, then
            replays, then requests, round robin between the two request
            queues); reserve output-queue space and pending entries; register
            the grant and the free entries of the winner's class
S0    0     sector match against every pending entry, masked by the entry
            completing in this cycle; write the new entry (blocked behind the
            tail of its sector if it matched); write the payload
S1    1     drive the set index to the four macros of the selected array and to
            the replacement macro
S2    2     macro data, write-back bypass, ECC syndrome and correction per way,
            tag compare, busy-way mask, victim compare
S3    3     state update, pseudo-LRU update and victim choice, ECC encode,
            messages into the output queues, victim entry into the table
S4    4     write the set and the replacement word back
===== ===== ==================================================================

Stage P issues once the arrays are initialized, unless the BIST controller
holds it (section Memory BIST). A message that arrives at an empty input queue
takes part in the arbitration of stage P in the same cycle. Probes from a
remote home are the exception and always spend a cycle in their queue, because
their source is checked against the home field of the address, and that check
with the arbitration behind it does not fit in the part of the cycle that the
input budget leaves.

The only bypass of the array is this. When the operation in S2 reads the set
that the operation in S4 is writing, in the same array, S2 takes the S4 write
data in place of the macro output, and the replacement word likewise.

Victim entries and the other table updates of S3 are written one cycle later,
in S4, to shorten the S3 paths. The victim compare in S2 therefore checks the
operation's sector against the sectors being evicted by the operations in S4
and two cycles beyond it. On a match the operation is squashed and its
entry is blocked behind that victim entry, because it issued before the victim
entry existed (review case DR-1).

Pending table
-------------

Each entry holds the fields below.

=================== ===========================================================
Field               Contents
=================== ===========================================================
valid, kind         request (local or remote), remote-home probe, memory probe
                    or victim; the class follows from the kind
address             sector address (bits [51:9]) and line bit, command, sender
way                 the set and way that the entry holds busy, with a held flag
owed                owed-responder mask (11 bits)
flags               merged ``dirty``, ``shared`` and ``excl``, RDC hit
wait                blocked flag and the index of the entry it waits on, the
                    request tail flag and the probe tail flag of its sector,
                    ready-to-replay, install-pending
memory wait         a home read that still waits for the memory controller's
                    data
probe blocks        a looked-up request that no longer waits for upstream to
                    serve it, on which a probe of its sector waits
pass wait           a memory probe waits for the board responses of the read
                    that it passed
passed              a read passed by a memory probe, with that probe's index,
                    to which its dirty board responses go
answered            the final response has left and the entry waits for its
                    acknowledgement (``owed`` then names the receiver)
home tag            ``rtag`` of the home's ``RSP_DATA``, or of its ``RSP_DONE``
                    of a ``WB``, for the acknowledgement that a remote slice
                    passes on. It is taken only from the response that the
                    entry waits for before its final response
wide, narrowed      the waiting install holds every board, and a memory probe
                    has since cut its presence down to the requester
=================== ===========================================================

The memory-wait and probe-blocks flags are written with the lookup outcome in
S4 and updated when the upstream response arrives (the memory controller's at
the home, the home's at a remote slice). They are registers, so the probe
match in S0 is a sector compare and one flag per entry.

Matching
~~~~~~~~

Requests match on the sector address. This is stricter than a line match, and
serializes requests to the two lines of one sector, which share one way.

* A new request in S0 compares its sector with every valid request and victim
  entry. If one matches, the request is written blocked, waiting on the
  matching entry whose tail flag is set, and that entry's tail flag moves to
  the new entry.
* A replay (an entry woken from a wait) matches only victim entries. It blocks
  again behind a matching victim entry and keeps its place in its own chain
  (review case R2-4).
* A write back, new or replayed, that matches nothing else waits on a
  memory-controller probe of its sector that is ahead of it in the pipeline,
  or that is looked up and still owed a response by the write back's board.
  It is woken when that probe is looked up or freed, and matches again. Its
  lookup, and so its ``RSP_DONE``, therefore comes after every such probe has
  had its board's response (model finding M-8).
* A probe waits on the looked-up request of its sector whose probe-blocks flag
  is set, that is a request that no longer waits for the probe's sender to
  serve it. At the home that flag is clear while a read waits for memory data,
  and at a remote slice while the home owes any request a response, a
  forwarded ``WB`` included. A memory-controller probe also waits on a
  matching victim entry. Replayed probes match in the same way.
* A new probe also waits on an earlier probe of its sector that has not been
  looked up yet, found by the probe tail flag. Probes woken in the same cycle
  would otherwise replay in entry order rather than in arrival order. The
  probe is woken when the earlier probe is looked up in S4, not when it
  completes, and an earlier probe that is being looked up in that cycle is
  masked out of the match.
* The entry that completes in the same cycle is masked out of the match, so
  no wakeup is lost (review case DR-5).

A request looked up in one of the two issue slots before a probe reaches the
table too late for the probe's S0 match. Its outcome (sector, line, entry,
probe-blocks and memory-wait flags, install state) is therefore kept for S4
and two cycles beyond, as for victims. In S2 a probe compares its sector with
these two records. A record that blocks probes squashes the probe, which is
then blocked behind that entry, and a record that waits for memory data adds
its board to the probe's pending-board set ``K`` and gives the read that the
probe passes.

A record or victim stage whose entry is freed is cleared, so nothing is
squashed behind an entry freed before the compare. A free of the squashing
entry in the operation's S2 or S3 cycle is carried to S4, where the operation
is made ready to replay instead of blocked, as for a free in the S4 cycle.

A victim entry enters the table in S3. In that cycle the S0 comparators are
free (S0 is only used in the other phase while the pipeline is busy), so the
victim's sector is compared against every entry. The victim takes the tail
flag only if no entry of its sector holds one. An existing chain of that
sector then stays as it is, and its head blocks behind the victim when it
replays or reaches S2.

Every entry that is freed wakes every entry that waits on it. By construction
at most one of them is a request of the same chain, and the others are probes.
A probe queued behind an earlier probe is woken by that probe's lookup
instead.
An entry in its acknowledgement phase is still pending, so its waiters wake
only after the acknowledgement.

Entry classes and reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are four classes. At least 4 entries are kept for probes from remote
homes, at least 4 for memory-controller probes and at least 4 for home-side
requests (remote requests and their victims). Local requests take the rest.
Each class count includes the entries claimed in P, and the room of each class
is registered for stage P. A remote request claims two entries in P, its own
and one for a possible victim, and releases the second in S3 if it evicts
nothing (review case DR-12).

In P an operation also reserves one place in each forward channel that it
may use: local requests the request channel, remote requests the request and
board probe channels, memory probes the board probe channel, remote-home
probes the socket probe channel. The reservation turns into a queued message
or is released in S3. Every final response, including those sent at once,
goes through the completion scheduler, which waits for a free place in the
response queue, so the response queue needs no reservation.

Busy ways and installs
~~~~~~~~~~~~~~~~~~~~~~

A request written blocked in S0 leaves the pipeline there and releases the
entry that it claimed for a victim, and its replay claims one again in P. An
entry that waits to install keeps its claim and may evict when it installs.
The wakeup at completion uses the waiters as they were before the S0 write of
the same cycle, which is why the completion mask is needed.

An entry that reaches S3 with a way of the array records the set and way and
holds them busy until it is freed, acknowledgement phase included. In S2 the busy-way mask for the set is the
OR of every entry that holds a way of the same array and set. It matters only
when a new way is needed. A miss in a set whose every way is busy or unusable
still sends its messages at once and sets install-pending. Such an entry is
made ready to replay each time any entry is freed, and its replay repeats
only the array write (review case DR-11).

A memory-controller probe that misses in the array looks for an
install-pending read of its line that still waits for memory data. It takes
that read's new contents as the array's (S with the requester, M with the
requester, or O with every other board when the read found an unusable way).
A waiting install of the line that already has its data blocks the probe
instead. When the probe is ``PRB_INV`` and the install holds every board, the
probe sets the entry's narrowed flag, and the install then writes the
requester alone.

A memory-controller probe passes the read that gives ``K``, found by the S0
match or an S2 record, and carries its index to S4. There the probe takes the
read's ``dirty`` flag, the read's flag is cleared, the read records the
probe's index, and the probe's pass-wait flag is set when the read still owes
a board response. Both use the read's state after that cycle's response. A
later dirty board response to the read sets the probe's ``dirty`` flag instead
of the read's, and the read's last board response clears the probe's
pass-wait flag. A probe with that flag set is not complete.

Responses and completion
~~~~~~~~~~~~~~~~~~~~~~~~

The response path reads the entry named by ``tid``, checks that it is valid
and that ``src`` is owed, clears that bit and merges the flags. A data
response also records its ``rtag``. Only a local request keeps the
``shared`` and ``excl`` flags of a data response, since a directory request's
grant is written at its lookup. An entry is complete when it has been
looked up, has no install pending and owes nothing. Entries whose lookup sent
no message that needs an answer are complete from S4.

The completion scheduler keeps final responses in completion order. Every
cycle it finds the entries that became complete in the previous cycle (at most
two, one from S4 and one from the response path) and pushes their tags into a
completion FIFO of ``PENDING_ENTRIES`` places, the lower index first. A victim
is pushed with a write-back flag, which is set when its merged ``dirty`` flag
is set.

Each cycle the scheduler takes one action:

=============================== ===============================================
Action                          Effect
=============================== ===============================================
release an acknowledged entry   an answered entry that owes nothing is freed.
                                A request of a remote slice first sends
                                ``RSP_DONE`` to the home with the recorded home
                                tag, and a home read that sent ``MEM_RD`` or
                                ``MEM_RDX`` sends it to the memory controller
                                with the slice's tag
write a parked victim           a parked write-back victim sends ``MEM_WR`` and
                                waits for the memory controller's ``RSP_DONE``
send the head of the FIFO       the payload is read and the final response
                                sent. ``RSP_DATA`` and ``RSP_DONE`` carry the
                                slice's tag in ``rtag``, and a request then
                                waits in the acknowledgement phase for its
                                requester's ``RSP_DONE``. Other entries are
                                freed
finish a victim                 a clean victim at the head is freed. A
                                write-back victim at the head sends ``MEM_WR``
                                and waits for the memory controller's
                                ``RSP_DONE``, or is parked when the request
                                queue has no place for it
=============================== ===============================================

Releases go first, then parked victims. An action that sends a response waits
for a free place in the response queue. ``MEM_WR`` enters the request queue of
the forward output in a cycle in which S3 pushes nothing, and it reserves its
place only when two are free, since stage P may reserve the other in the same
cycle. A parked victim leaves the FIFO, so the final responses behind it never
wait for the forward request channel, which a home's acknowledgements depend
on through the final responses of this slice (review case R5-1). A memory
probe blocked behind a victim is woken when the victim is freed, after its
``MEM_WR`` has been answered, and takes none of its ``dirty`` flag (review
case R2-1).

Errors
~~~~~~

The error unit counts every error of a cycle (up to nine per array read, one
dropped response and three dropped messages) and passes the counts to
``ERR_COUNT`` and event counts 12 and 13. The first error of the cycle, in
the order ways, replacement word, ``RESP``, ``PROTO``, goes to the error log,
and every class seen sets its ``IRQ_STATUS`` bit.

Memory BIST
-----------

The BIST controller (``ds_bist``) runs on ``core_clk``. It takes the TAP's
start request and Test-Logic-Reset state through a two-flop synchronizer
(``ds_sync``) and returns the synchronized request as the acknowledge of a
four-phase handshake. A start is a synchronized request that has not been
acknowledged yet, taken only while the synchronized TAP reset is low. The TAP
reads the results without synchronizers, while its synchronized copy of
``done`` is high and no request or acknowledge is in flight, and they change
only between a start and ``done``.

====== ======================================= ================================
State  Work                                    Next state
====== ======================================= ================================
IDLE   none                                    DRAIN when a start is pending,
                                               ``finish`` is low and no TAP
                                               reset is seen
DRAIN  request channels held                   IDLE on a TAP reset, else SETTLE
                                               when the core is idle
SETTLE all issue held                          IDLE on a TAP reset, else MARCH
                                               when the core is idle
MARCH  March C-, solid then checkerboard       ZERO at the end of the march or
       background                              on a TAP reset
ZERO   zero written to every word              IDLE after the last word
====== ======================================= ================================

The core reset returns the state to IDLE. ``core_idle`` is registered in
``ds_core`` and is high when the arrays are initialized, the pending table has
no valid or claimed entry, the output queues are empty with no place reserved,
no operation is in S0 to S4, the completion unit is idle and no operation was
issued in that cycle. Since it shows the cycle before, an operation can still
issue in the DRAIN cycle that sees it. SETTLE therefore holds every issue and
waits until the core is seen idle again, which takes at least one cycle.

The two issue holds are registers driven from the next state. ``request_hold``
is high while the next state is not IDLE, and ``bist_hold`` while it is SETTLE,
MARCH or ZERO. Both stay high for one cycle after the zeroing, while the macros
leave BIST. ``ds_core`` masks the heads of the local and remote request queues
with ``request_hold`` and disables stage P with ``bist_hold``, so probes,
replays and install writes go on in DRAIN.

``start_pending`` holds a start until its run has finished. It is cleared at
every core edge at which the synchronized TAP reset is high, also during a
core reset, and at every edge at which the staged core reset and the core copy
of the staged control reset are both in effect. Otherwise a start sets it, and
``finish`` clears it. A core reset alone keeps it, so a run that the reset
stopped enters DRAIN again at the first edge after the reset and waits there
for the initialization. ``STATUS`` bit 1 is ``start_pending``, or a state other
than IDLE.

``finish`` is registered in the cycle after the last zeroing step of a run that
no TAP reset stopped, and sets ``done`` and ``pass`` at the next edge. A start
and a TAP reset clear ``done`` and ``pass``. The fail flags and first failing
addresses are cleared in DRAIN and by a TAP reset, and ``aborted``, which keeps
``finish`` low after a TAP reset in MARCH or ZERO, is cleared in DRAIN. None of
them takes the core reset.

Register block
--------------

Each bit of ``VERSION`` comes from its own instance of ``ds_version_bit``,
``g_version[k].u_version_bit`` in ``ds_regs``, whose parameter ``VALUE`` is
the bit's value. The wrapper holds a ``TIEHIx1_ASAP7_75t_R`` (``u_high``,
output ``H``) and a ``TIELOx1_ASAP7_75t_R`` (``u_low``, output ``L``). Its
output ``level`` is joined to the cell of ``VALUE``, and the other cell's
output is left open beside it, so that a metal change can set the bit by
moving one connection. Synthesis keeps the wrappers and both cells of each, so
the net of the driving cell (``u_regs.g_version[k].u_version_bit.level`` in
the netlist) reaches the read multiplexer in front of ``axi_rdata`` instead of
a folded constant. A placement step puts the open cell beside its partner and
fixes both. ``make check-version`` reads ``VERSION`` through the AXI port on a
netlist, then forces each wrapper's net to the other value and expects exactly
that bit to flip.

Clocking and resets
-------------------

============ =================================== ===============================
Clock        Source                              Period
============ =================================== ===============================
``core_clk`` port, south edge at the southeast   1.111 ns (10 ns in shift)
             corner
``ctrl_clk`` clock gate on ``core_clk``, enabled 2.222 ns (10 ns in shift)
             by ``ctrl_phase`` registered
``tck``      port ``tap_tck``                    20 ns, asynchronous
============ =================================== ===============================

The control clock is a branch of the core tree, so paths between the core and
control domains are ordinary synchronous paths. The gate's test enable is
``scan_en``, so in shift the control domain receives every core pulse. In SDC
the control clock is a generated clock on the gate output with edges 1, 2 and
5 of ``core_clk`` (divide by 1 in shift).

Registers use synchronous reset, because ASAP7 scan flops have no
asynchronous reset. The three resets are asserted asynchronously and released
through a two-stage synchronizer in their own domain. The synchronizers
(``ds_reset_sync``) are not scanned. Behind the core reset's synchronizer and
the two copies of the control reset, a selection and a reset stage follow. In
the scan modes ``test_mode`` selects the port in place of the second flop. The
selection is an ``INVx1`` and an ``AO22x1`` instantiated in the RTL, which
synthesis keeps, because a multiplexer left to synthesis was mapped with a
redundant term through which case analysis could not cut the port from the
registers in functional use. The reset stage is a plain flop on the domain's
clock, scanned like any other register, and the registers take their reset
from it. Seen from the port or from ``test_mode``, a reset term in a
register's enable would be untimed in functional use, and synthesis leaves
such an enable without a clock gate.

A reset therefore reaches the registers one clock after the selection. In
functional use, release takes three clock edges of the domain after the port
rises. In capture, the stage takes the port at one capture edge of its clock
and resets the registers at the next, and a capture with the port released
then releases them. The control stages are clocked by ``ctrl_clk``, so in
capture their edges are the control pulses, every core edge while
``ctrl_phase`` is held high. The AXI ready outputs are registers on
``ctrl_clk``. They take the selections of the core and control resets, one
clock ahead of the stages, and both staged resets, so they fall at the first
control edge after either port falls and rise only after the core and the
control registers have left reset. An access taken while the staged core
reset is in effect waits for it to end. The TAP reset keeps its synchronizer, without a
stage, in every mode. In shift and capture the core and control reset ports are
timed as data on ``core_clk``, in capture over two cycles (Test of dir_slice,
section Resets in scan test).

The units' assertions are disabled while their reset is asserted or unknown
(``disable iff (rst !== 1'b0)``), so that they are quiet at the first edges
after power-on, before the stages have been clocked. Each ``ds_reset_sync``
asserts in turn that its output, once known, is never unknown again at an edge
of its clock. The output becomes known when the reset is first asserted, so
from then on the units' assertions hold at every edge.

Control state keeps its reset. A datapath field has none when every read of it
is qualified by state that reset clears, a valid bit, a state bit, a write
enable or a pulse, and it is written in the cycle that sets that state. The
groups below are by unit, with their bits as declared in the RTL.

================================================= ===== ==================================
Fields without reset                              Bits  Qualified by
================================================= ===== ==================================
pending entry ``op``, ``addr``, ``cmd``,          2,528 ``valid``, and ``blocked`` for
``src``, ``way``, ``home_tag``, ``wait_on``,             ``wait_on``, ``looked_up`` for
``passer``                                              ``way``, ``passed`` for ``passer``
pending replay contents                           63    ``replay_valid``
lookup stages ``s1``, ``s2``, ``s3``              327   ``s1_valid``, ``s2_valid``,
                                                        ``s3_valid``
lookup read results ``s3_codeword``,              540   ``s3_valid``
``s3_tag_match``, ``s3_repl``, squash victim             and ``s3_squash``
lookup victim and record contents (S4 to S6)      369   ``s4_victim_insert``,
                                                        ``s5_victim_valid``,
                                                        ``s6_victim_valid``, ``s4_record``
                                                        to ``s6_record``
macro write data ``way_wdata``, ``repl_wdata``    1,056 the write enables, and zero while
                                                        ``init_active`` is high
issue stage S0 contents and payload write data    274   ``s0_valid``, ``s0_victim_valid``,
                                                        ``pay_wen``
completion contents (``free_entry``,              179   ``free_valid``, ``answer_valid``,
``answer_entry``, ``answer_owed``,                      ``request_push``, ``onward_push``,
``write_addr``, ``onward_tag``, ``onward_data``,        ``build_valid``
``build_entry``)
response register contents                        22    ``response_valid``
all                                               5,358
================================================= ===== ==================================

The tag epoch is the exception among control state (interface, section Tag
epoch). ``tag_epoch`` and ``core_reset_seen`` sit in the top level on
``core_clk``. ``core_reset_seen`` is the staged core reset of the cycle
before, without a reset. ``tag_epoch`` is cleared at a core edge at which the
staged core reset and the core copy of the staged control reset are both in
effect, and otherwise advances at the first edge of a staged core reset, so
that the same staged signal that empties the pending table moves the epoch.
The message builders of the update stage and the completion unit OR
``{tag_epoch, 0}`` into every tag that they send, and the response path
compares the upper bits of each ``tid`` with it in the cycle in which it
checks the index.

Every other register keeps its reset: valid, state and flag bits (the pending
table's per-entry flags and ``owed`` masks among them), state machines,
counters, credits, FIFO pointers, class counts and room flags, the
initialization sequence, the macros' chip and write enables, addresses and
bypass selects (so that no macro pin is unknown during initialization), the
output port registers, configuration and the masks derived from it, error and
event registers, the BIST engine and its fail flags, and the TAP. The scan
reset test reads a register of each of these groups (Test of dir_slice,
section Resets in scan test). Each group takes the reset below.

=============================================== ===============================
Registers                                       Cleared by
=============================================== ===============================
input and output queues, credits, pending       staged core reset
table, pipeline, completion, ``CONFIG`` and
its masks, initialization, error unit
registers, BIST state, issue holds, macro
selects and read compare
AXI4-Lite handshake and response registers,     staged control reset
``irq``
AXI ready registers                             staged core or control reset
``IRQ_STATUS``, ``IRQ_ENABLE``, ``ERR_INJECT``, core copy of the staged control
error log, ``ERR_COUNT``, event counters        reset
``tag_epoch``                                   staged core and control resets
                                                together
BIST start request ``start_pending``            synchronized TAP reset, or staged
                                                core and control resets together
BIST results ``done``, ``pass``, ``fail``,      synchronized TAP reset
fail addresses
TAP                                             TAP reset
=============================================== ===============================

A core reset alone therefore keeps the counters, the error log, the interrupt
state, the AXI4-Lite interface apart from its readies, the tag epoch (which it
advances), the BIST start request and results, and the TAP.

========== ========== ========= =========================================
Mode       test_mode  scan_en   Clocks
========== ========== ========= =========================================
func       0          0         core 1.111 ns, control 2.222 ns, TCK 20 ns
shift      1          1         core and control 10 ns, TCK 20 ns
capture    1          0         core 1.111 ns, control 2.222 ns
bist       0          0         as func, with the BIST engine driving the
                                macros
========== ========== ========= =========================================

Size
----

With ``PENDING_ENTRIES`` at 32, the smallest size that the organization
allows, synthesis of the release 1.1 RTL gives 55,004 standard cells and 12
macros (55,016 cells, 20,065.3 um2). The final layout of release 1.1 holds
64,889 routed standard cells, taps and fill aside, of which 635 are tie cells.
The 64,252 others are the placed count of ``make check-floorplan`` on the
final DEF, against the 50,000 of the plan, and 6,482 of them (10.1%) are SLVT.
The scan-inserted netlist fills the frozen core to 53.73%, which the
floorplan check accepts within 0.5 points of the 54% target. Its 16 scan
chains hold 733 or 734 flops each. ``runs/cell_growth.rst`` breaks the growth
down by kind and stage.

============================= =========== =========== =========== ===========
Figure                        Release 1.0 Release 1.1 Release 1.2 Release 1.3
============================= =========== =========== =========== ===========
standard cells at synthesis   57,632      55,004      55,004      56,020
standard cells routed         66,797      64,889      64,943      64,096
placed cells, floorplan check 66,163      64,252      64,327      63,418
SLVT share of placed cells    13.5%       10.1%       10.1%       10.0%
standard-cell area, routed    9,718.1 um2 9,548.4 um2 9,553.9 um2 9,517.6 um2
spare cells                   none        none        none        867
spare-cell area               none        none        none        68.4 um2
============================= =========== =========== =========== ===========

Release 1.2 is the ECO of ``runs/eco_late_response.rst`` on the release 1.1
layout: 97 standard cells added and 43 removed, none moved. Its synthesis
count is that of release 1.1, whose netlist was laid out. The patched copy,
synthesized only as the source of the changed cones, gives 55,331 cells.

Release 1.3 is built by the flow from ``rtl/``, which holds the tag epoch and
the changes of release 1.3, and synthesis keeps the 64 tie cells of
``VERSION``. Its spare cells (Floorplan, section Spare cells) are counted
apart, and every other figure of its column is the function's alone, from
``make cell-growth``, ``make cell-area`` and ``make check-floorplan`` on the
final layout. Its scan-inserted netlist fills the frozen core to 53.95%, and
the spares bring that to 54.12%, which the floorplan check reports beside the
judged figure. ``runs/spare_cells.rst`` compares a build of the release 1.2
RTL with and without spares.

Release 1.0 is the layout built from commit ``9395f47`` (its release runs
were made on commit ``a1f3a52``). Release 1.1 removed the reset of 5,145
datapath bits, put a reset stage behind the bypassed synchronizers, which
brought the clock gates back (Clocking and resets), and synthesizes the port
budgets from the registers' clock (``runs/global_place_repair.rst``).

The table gives the standard cells of each unit at synthesis of the release
1.1 RTL, from ``make cell-growth``. Registers are counted by their names.
Synthesis keeps no hierarchy for the other cells, so each is counted with the
unit that most of its loads belong to, or most of its drivers when it drives
only macros and ports. The clock gates are the 1,148 that synthesis inserts
and the control clock gate.

=================================== ========= =========== ====== ======
Unit                                Registers Clock gates Logic  Cells
=================================== ========= =========== ====== ======
pending table (``ds_pending``)      3,513     459         15,562 19,534
lookup pipeline (``ds_lookup``)     2,502     14          11,842 14,358
completion (``ds_complete``)        501       66          3,765  4,332
output queues (``ds_out_port``)     1,771     260         2,265  4,296
register block (``ds_regs``)        688       7           2,726  3,421
macro wrappers, BIST compare        12        0           2,083  2,095
issue (``ds_issue``)                285       0           1,584  1,869
input queues (``ds_in_port``)       2,220     298         925    3,443
BIST (``ds_bist``)                  163       24          496    683
TAP (``ds_tap``)                    129       21          194    344
errors (``ds_errors``)              36        0           176    212
response path (``ds_resp``)         24        0           170    194
core glue (``ds_core``)             24        0           169    193
reset synchronizers and top level   14        0           16     30
all                                 11,882    1,149       41,973 55,004
=================================== ========= =========== ====== ======

Floorplan
---------

The outline is twice as wide as tall. Its size follows from the scan-inserted
netlist at a starting utilization of 54%, counting standard cells, tap cells
and macros over the core area. For a cell area ``A_c``, a tap area ``A_t`` and
the macro area ``A_m`` of 12,289 um2 (eight 16.72 x 84 um way macros, one
8.36 x 42 um replacement macro and three 8.36 x 28 um register files), the
core is ``W = 2H`` with ``W H = (A_c + A_t + A_m) / 0.54``. The outline was
frozen with the RTL of commit ``e9ce393``: a core of 282.42 x 141.21 um (523
rows of 5,230 sites) inside a die of 286.74 x 145.53 um, which the netlist of
that commit fills to 53.97%. The floorplan stage takes these sizes from its
settings, and the floorplan check holds the core to them. A later RTL change
needs a reason from a report, a review or a failing test, given in its
commit.

The eight way macros stand in one row flush with the south edge of the core,
as four facing pairs with the west macro of each pair mirrored, so that the
pins of both face a 20 um channel. That channel holds the pair's ECC check,
compare, bypass and write-data logic. The directory pairs are in the west
half and the RDC tag pairs in the east half, with the replacement macro in
the middle of the row beside the state-update logic. The north band holds the
port flops and queues along the north edge and the pending table below them,
with the three payload register files beside the table. Every macro has a
keep-out of 1.5 um.

Crossbar ports are on the north edge. The AXI4-Lite, TAP, scan, reset and
interrupt pins are on the west edge. ``core_clk`` enters on the south edge at
the southeast corner.

Spare cells
~~~~~~~~~~~

The block carries spare gates, so that a later logic fix can be made in the
metal layers alone. They stand in groups of 17 RVT cells, and every group has
a TIEHI and a TIELO cell of its own. The inputs of the NOR2, OAI22 and OA332
cells are tied to the group's TIEHI, all other inputs to its TIELO, and every
output is open. Both constants are therefore routed in each group and can be
picked up by the change that uses a spare.

============ ===== ==========================================================
Cell         Count Use in a change
============ ===== ==========================================================
INVx1        3     inversion, and a mux select with the AO22
BUFx2, BUFx4 1, 1  repeaters on a new long net
NAND2xp5     2     AND and OR terms of either polarity, with an inverter
NOR2xp33     2     as the NAND2
AOI22xp5     1     inverting AND-OR, also AOI21 with inputs tied
OAI22xp5     1     inverting OR-AND, also OAI21 with inputs tied
AO22x1       1     AND-OR term of a read mux, a 2:1 mux with an inverter
AO32x1       1     AO32, AO31, AO22 and AO21, and AND2 or AND3 with B tied low
OA332x1      1     OA332, OA331, OA33 and OA21, unused inputs tied
XOR2xp5      1     XOR, and XNOR with an inverter
TIEHIx1      1     the group's constant one
TIELOx1      1     the group's constant zero
============ ===== ==========================================================

The kinds follow the release 1.2 ECO (``runs/eco_late_response.rst``), which
added 97 cells. Almost half were inverters, and the other gates were mainly
AO32 and OA332. The table maps each of its kinds onto the spares and gives how
many of them the 51 groups of the layout hold.

=============================== ===== ================================ ======
Kind in the release 1.2 ECO     Cells Spare that stands in             Spares
=============================== ===== ================================ ======
inverters                       45    INVx1                            153
buffers and HB3xp67             12    BUFx2, BUFx4                     102
AND2, AND3, AND4                6     NAND2 or NOR2 with INVx1, AO32x1 204
AO32, AO221, AO21               10    AO32x1, AO22x1                   102
OA332, OA331, OA21              11    OA332x1                          51
OAI21                           1     OAI22xp5                         51
XOR2, XNOR2                     3     XOR2xp5                          51
tie cells                       3     TIEHIx1, TIELOx1                 102
clock gate and scan flops       5     none                             0
=============================== ===== ================================ ======

A metal change can only use the spares within reach of the logic it mends, so
the count is set by coverage across the rows and not by the size of one
change. A production block keeps roughly 1 to 2% of its cells as spares, and
the layout is aimed at 1.2 to 1.6%. The 51 groups hold 867 cells (765 gates and
102 ties), 1.4% of the placed cells. Across the block they hold three times
the inverters and at least four times every other combinational kind of the
release 1.2 ECO.

The next planned metal change puts the 3-bit tag epoch (at 32 pending entries)
into the read data of ``STATUS``. Each bit takes one AND-OR term in the
register read mux of ``u_regs``, an AO22 or AO32 with an inverter where the
polarity needs one, and a buffer on the way from the epoch register in the top
level, so about nine cells in all. The five groups over the register block hold
five AO22, five AO32, fifteen inverters and ten buffers. Setting the value of
``VERSION`` needs no spare. Each of its bits comes from a wrapper
``g_version[K].u_version_bit`` in ``u_regs`` that holds a TIEHI (``u_high``)
and a TIELO (``u_low``), and the change moves the bit's net from one to the
other. These tie cells are kept through the flow as the spares are.

The spares hold no flip-flop. A flop added in metal would have to be clocked
from a leaf of the built tree and stitched into a scan chain, and a metal
change can neither balance that clock nor test the flop. Sequential changes are
made as a base-layer ECO, as release 1.2 was, and the next planned change
needs none.

The floorplan stage creates the groups after the power grid and the taps and
fixes them on their sites, so that placement flows around them. Their points
lie on a lattice with a pitch of 28 um across and 24 um up the core, whose rows
are staggered by a quarter pitch. Inside the boxes of the units where changes
are most likely, points half a pitch between the lattice rows are added, which
doubles the density there. Each box was taken from the registers of its unit
in a placed layout of the same RTL without spares. A group goes on the free
row sites nearest its point, within 3 um and clear of taps and macro
keep-outs, and a point inside a keep-out is dropped. The grid sets no
placement keep-out of its own.

=============================================== ======================= ======
Unit                                            Box (um, die)           Groups
=============================================== ======================= ======
register block (``u_regs``)                     0, 80 to 60, 130        5
response path (``u_core.u_resp``)               60, 118 to 95, 145      2
completion (``u_core.u_complete``)              60, 110 to 140, 145     6
pending table (``u_core.u_pending``)            85, 88 to 232, 145      15
output queues (``u_core.u_out_port``)           60, 95 to 110, 130      7
                                                130, 40 to 160, 90
                                                230, 55 to 260, 95
lattice elsewhere                                                       16
=============================================== ======================= ======

A spare is named ``spare_G_KIND_N`` (``spare_12_nand2xp5_2`` is the second
NAND2 of group 12), and the tie nets of group G are ``spare_G_low`` and
``spare_G_high``. Every stage that reads the layout sets dont_touch on the
spares, the ``u_version_bit`` tie cells and their nets, so that repair,
resizing and buffer removal leave them alone. Scan stitching never removes a
spare tie cell. The floorplan check and the size table count the spares apart
from the function's cells, and the utilization target of 54% is judged without
them, because the outline was sized for the function's netlist and the spares
only take a share of its free sites (0.17 points).

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps with M5 straps over every
macro to reach its M4 supply pins, and an M8 and M9 mesh fed from bumps on a
50 um pitch, VDD and VSS in a checkerboard (the bump map is in the
integration notes). The M8 and M9 straps are 2.0 um wide, the widest the kit
allows, in VSS and VDD pairs 1.0 um apart on a 6.25 um pitch, with a pair
centred under every bump row and column. Each 16 um bump pad therefore covers
two straps of its own rail on both layers. M6 and M8 both run east to west,
so M7 straps (0.544 um wide, one pair every 12.5 um) join them. Without
them M6 reached M8 only where two straps happened to overlap, and those
stacked vias drew M7 wider than the kit allows. Signals are routed on M1 to
M7, and the M7 straps take about a tenth of its tracks.

The payload register files draw about 6.5 mW each on 8.4 x 28 um, the
densest load of the block, and the drop map put the worst drop over them.
They have a grid of their own: M5 straps on a 1.08 um pitch, M6 straps
0.576 um wide on a 2.16 um pitch, and M7 straps on a 3.0 um pitch that join
them to the M8 mesh (``runs/ir_bump_feed.rst``).

Static drop scales with current, so the limit of 3% per rail at 1.25 times the
heavier workload is a limit of 2.4% at the workload's own power.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the south edge in the gap east of the macro row, and
the far northwest registers lie about 405 um from it. The tree builder makes
one balanced tree from the pin to every register of the core and control
clocks. Its trunk runs from the entry toward the middle of the core before it
splits, and the control clock gate is one of its branches, balanced with the
free and the other gated branches. Trunk nets, those that drive only clock
buffers and span more than 50 um (``trunk_span``), are routed on M6 and M7.
Clock buffers and clock gates are SLVT, and RVT and LVT clock gates are
barred from the tree stage on. Trunks split at the entry toward the macro row
and the north band were tried and came out unbalanced against each other
(``runs/clock_tree_structure.rst``).

The builder is bounded by the setting ``clock_max_skew`` of 30 ps in
``flow/settings.tcl``, because without a bound it spends skew on timing. This
bound and the 40 ps advance of the way macros together stay inside the 80 ps
of skew that the tree may have. Insertion is limited to 350 ps.

The macros' clock pins (``clk``, and ``rclk`` and ``wclk`` of the payload
register files, 15 pins) are disconnected before the tree is built, because
the builder would give the macros a tree of their own, clocked far from the
registers. Afterwards each pin gets a buffer of its own, placed beside the pin
outside the keep-out and joined to a net of the register tree:

* The target latency of a pin is the mean late arrival at the slow corner of
  the registers within 30 um of it (``macro_neighbourhood``), less 40 ps
  (``way_clock_advance``) for the way macros and nothing for the others.
* The driving net is chosen among the tree's buffers within 60 um, first for a
  buffer delay of 25 ps and then twice for the delay measured behind the last
  choice. The buffer's size (``macro_clock_sizes``) then trims the remainder.
* The buffers are kept from the later repairs, and the whole tree is then
  taken as built, so that the repairs can still move its leaves a little.

The way macros are clocked early because the S2 read path needs the time,
and the S1 address and S4 write paths have it to spare. At the tree stage of
the release 1.1 layout the way macros' arrivals came within 7.0 ps before and
3.8 ps after their targets by the placement estimate (the ``cts:`` lines of
the stage's log). The payload pins came 5.4 to 8.7 ps before their targets and
the replacement pin 7.9 ps after.

The figures below are late arrivals of the rising edge on the extracted final
layouts, from ``make check-clock``. Release 1.0 is the layout built from
commit ``9395f47``, release 1.1 the one built from commit ``548fb79``.

=================================== ================================== ==================================
Figure                              Release 1.1                        Release 1.0
=================================== ================================== ==================================
insertion at SS                     296.2 ps                           285.4 ps
latest register at SS               ``u_core.u_issue.pay_wdata[138]``  ``u_core.u_complete.order[25][4]``
skew at SS, registers and macros    78.2 ps                            70.0 ps
earliest macro pin at SS            ``u_tag2`` clk, 218.0 ps           ``u_dir1`` clk, 215.4 ps
registers at SS                     245.5 to 296.2 ps, mean 268.0 ps   245.9 to 285.4 ps, mean 266.3 ps
way macros at SS                    39.2 to 50.0 ps before the mean    41.6 to 50.9 ps before the mean
replacement macro at SS             8.5 ps after the mean              5.0 ps before the mean
payload register files at SS        13.9 to 15.9 ps before the mean    5.9 to 14.9 ps before the mean
insertion at FF                     198.4 ps                           189.7 ps
skew at FF                          55.2 ps                            45.8 ps
=================================== ================================== ==================================

The registers alone span 50.7 ps at SS in release 1.1, against 39.5 ps in
release 1.0, because synthesis now puts 1,148 clock gates in the tree instead
of 667. The skew is set by the way macros and the latest register, and it
stays 1.8 ps inside its limit of 80 ps.

Budgets
~~~~~~~

============================================== ===================================
Path                                           Budget at SS, 0.63 V, 100 C
============================================== ===================================
S2: macro clock to output (218 ps + 10%),      about 740 ps of logic and wire
bypass, ECC and compare, macro clock 40 ps
early
S0: registered grant and free entries, sector  about 880 ps of logic and wire
match, tail select, entry write
port to first flop, last flop to port          500 ps outside the block
AXI4-Lite                                      1,000 ps outside of 2.222 ns
============================================== ===================================

Each path also carries 30 ps of setup uncertainty and the 5% derate.
