Protocol and pipeline models
============================

The board-to-board protocol of ``dir_slice`` and its lookup pipeline are
model-checked in Murphi with rumur. ``model/protocol.m`` is a message model of
the coherence protocol as the interface document defines it, and
``model/pipeline.m`` is a cycle-by-cycle model of one slice's lookup pipeline
and pending table as the specification defines them. ``make model`` builds
the protocol model, its sector-pair and write-back settings
(``protocol_sector``, ``protocol_write_back``) and the pipeline model into
``build/model/``, runs each with four checker threads,
prints the states explored and fails when a model fails or runs past five
minutes. ``make model-negative`` builds broken variants of both models, each
with one switch off, and passes only when rumur finds the expected violation
in each. The checker comes from the Debian package ``rumur``,
and its C output is compiled with ``cc -O2 -mcx16``.

Both models are checked for their invariants and for deadlock (rumur's
stuttering check). The pipeline model is also checked for the liveness property
``all done``: from every reachable state, a state with no transaction in flight
can still be reached, which catches a stuck entry even while other work goes
on.

Protocol model
--------------

Contents
~~~~~~~~

Board 0 is the home of two lines, which map to one set of the directory with
one way, so that a read of one line evicts the other. Boards 1 and 2 are remote
boards. Each has a slice with RDC tags and one socket cache. The home board's
local sockets are one cache, and its memory controller serializes transactions
per line.

================================ =============================================
Agent                            Model
================================ =============================================
remote socket (one per board)    MOESI cache per line: read, read exclusive,
                                 write, silent drop of a clean line, write back
remote slice                     RDC state per line, one local-request entry
                                 and one probe entry, tables of the interface
home slice                       directory way, 3 home-class entries and 1
                                 memory-probe entry, wait chains with tail
                                 flags, victim entries, install-pending entries
home sockets                     one cache (I, S, E, M), accessed through the
                                 memory controller
memory controller                one local transaction per line at a time: it
                                 probes the slice, waits for ``RSP_ACK``, then
                                 serves the local socket
================================ =============================================

To keep the run under five minutes the agents are restricted. Board 1 only
reads line 0 exclusive and never writes it back. Board 2 uses both lines, but
reads line 1 shared only and keeps it until a flush takes it. The home sockets
use line 0, and line 1 serves to evict line 0 and to make its install pending.

With ``SECTOR_PAIR`` set, the model has a third line. Line 2 is the second line
of line 0's sector, so a request, victim or memory-controller probe of either
line matches the sector. The directory way holds one sector, with the state
and presence of each of its lines, and evicting it sends one ``PRB_FLUSH`` of
the sector to the union of both presence vectors. A socket that receives the
flush gives up both lines, and a dirty answer names the line whose data it
carries, which ``MEM_WR`` then writes. The home sockets read, write and write
back lines 0 and 2, board 1 reads line 0 exclusive and board 2 only reads line
1 shared, which leaves the sector with a single remote owner. ``make model``
runs this setting as ``protocol_sector`` (``model/protocol.m`` with the
constant changed), with every switch on.

With ``SECTOR_WRITE_BACK`` set as well, the roles of the boards change so that
one board holds both lines of the sector. Board 2 reads line 0 exclusive,
writes it and writes it back, and reads line 2 shared. Board 1 reads line 1
shared, which evicts the sector, and the home sockets only read line 0
exclusive, write it and write it back. ``make model`` runs this setting as
``protocol_write_back``, with every switch on.

Every channel of the interface is present. The request and probe inputs of
each slice are queues of depth 1, and each response input holds one message
(responses always drain, so the depth adds no deadlock). An operation issues
only when each queue that it may send to has room, which stands for the output
reservation in stage P. A message that its receiver does not expect in its
state stops the run with an error. Data values are 0 and 1, every write flips
the value, and a cache that holds a copy older than the last write is seen at
once.

======================== ====================================================
Property                 Check
======================== ====================================================
single writer            a cache in E or M excludes every other copy, and at
                         most one socket holds O
data value               every cache that holds a line has the last value
                         written to it
directory inclusion      a remote board whose socket or RDC holds a line is
                         in the presence vector, is owed a probe response, or
                         has a request for the line in flight
deadlock                 rumur's check, as no agent is ever idle for good
======================== ====================================================

Decisions
~~~~~~~~~

The documents leave some behaviour of the agents around the slice open. The
model takes the following, and the specification should state each of them.

* A socket that has sent ``WB`` keeps the data in its victim buffer until
  ``RSP_DONE``, and answers a probe in that time with ``dirty`` set and the
  data. It drops the buffer on ``PRB_INV`` or ``PRB_FLUSH``. With
  ``WRITE_BACK_ACK`` it acknowledges the ``RSP_DONE`` once the buffer is
  dropped.
* A probe ``PRB_SH`` turns M into O and E into S at a socket, as in MOESI.
* A socket takes M when the final ``RSP_DATA`` of its ``RD_EX`` has ``dirty``
  set, since memory does not hold that data.
* The memory controller takes ``MEM_WR`` at once, also while a local
  transaction of the line waits for the slice. It serves ``MEM_RD`` and
  ``MEM_RDX`` only when no local transaction holds the line.
* An install-pending entry keeps the entry that it claimed for a victim until
  it installs, and the install evicts a valid sector with ``PRB_FLUSH`` as a
  miss does. The specification does not say whether the install may evict.
* The dirty data of an ``RSP_ACK`` overrides the memory data in the final
  response.

Findings
~~~~~~~~

With the tables and rules of the interface document as they stand, the model
fails in eight ways. Each is corrected by a switch at the top of
``protocol.m``, all of which are on in the checked model, and each has a
directed case in ``tests/cases/``.

``COMPLETION_ACK`` (case ``probe_passes_data_response``)
  A probe can overtake the data response of the transaction before it, since
  they travel on different channels. The socket then answers the probe clean
  and installs stale data afterwards. The fix is a completion acknowledgement,
  as in coherent HyperTransport: after ``RSP_DATA`` the socket returns
  ``RSP_DONE`` to the remote slice's tag, the remote slice passes it on to the
  home's tag (``RSP_DATA`` from the home must then also carry the home's tag,
  which fits in the reserved field), and the home slice sends ``RSP_DONE`` to
  the memory controller after each ``RSP_DATA`` from it. A transaction
  completes only on the acknowledgement, and the memory controller holds the
  line until then.

``PROBE_ORDER`` (cases ``probe_passes_data_response``, ``memory_probe_passes_read``, ``memory_probe_passes_write_back``)
  "Probes never wait on requests" is too strong. A probe must wait for a
  pending request of its sector whose data its own sender has already supplied
  (at the remote slice, a request that no longer owes the home a response, and
  at the home slice, a request that no longer owes the memory controller one),
  and for a pending ``WB`` whose ``MEM_WR`` has not been answered. Each of
  these waits ends on responses from boards or sockets only, so it cannot
  deadlock. A request that still owes the memory controller its data must not
  be waited on, because the memory controller serves it only after the probe
  (review case DR-3). When such a request has already collected dirty data
  from a probe, the memory-controller probe returns that data with ``dirty``
  set, and the request takes the memory data instead. The switches
  ``PASS_WAITS_FOR_BOARDS`` and ``PASS_TAKES_DIRTY`` below complete this rule.

``MEMORY_PROBE_CLASS`` (case ``memory_probe_class_full``)
  When remote requests fill the home class, a memory-controller probe cannot
  get an entry, the memory controller's local transaction cannot finish, and
  the ``MEM_RD`` or ``MEM_RDX`` that the requests wait for stays behind it.
  Memory-controller probes need entries of their own (one is enough in the
  model).

``READ_MEMORY`` (case ``read_shared_without_data``)
  ``RD_SH`` in O or M sends ``MEM_RD`` only when ``P - b`` is empty. When the
  boards probed are all clean (a socket that held E and never wrote), no data
  reaches the home. ``RD_SH`` in O and M must also send ``MEM_RD``, and a
  dirty ``RSP_ACK`` overrides its data.

``PENDING_KEEPS_STATE`` (case ``memory_probe_meets_pending_read_exclusive``)
  A memory-controller probe that meets a request still waiting for memory data
  sets the state to S (``PRB_SH``) or S with ``P = K`` (``PRB_INV``). When that
  request is ``RD_EX``, its board then holds the line exclusive while the
  directory says S, and a later local read is answered at once. The probe must
  keep the state that the request's lookup wrote, and ``PRB_INV`` must keep
  only the presence bits of such requests.

``INSTALL_VISIBLE`` (case ``install_pending_invisible``)
  A line whose install is pending is in no directory way, so a
  memory-controller probe misses and is answered at once while a board holds
  the line. A memory-controller probe that misses must look up the contents of
  an install-pending entry of its sector, probe its ``P`` and write its new
  state there.

``FLUSH_WRITE`` (case ``eviction_flush_data_lost``)
  The dirty data that ``PRB_FLUSH`` returns has no way back to memory unless a
  memory-controller probe waits on the victim. A victim entry that completes
  dirty with no such probe must send ``MEM_WR`` and complete on ``RSP_DONE``.
  ``FLUSH_ALWAYS_WRITES`` below replaces the exception for a waiting probe.

``WRITE_BACK_DROP`` (case ``write_back_after_probe``)
  ``WB`` in a state other than O or M with the board present sends ``MEM_WR``
  with data that a probe has already taken from the socket's victim buffer,
  and overwrites a newer value in memory. Such a ``WB`` must send no
  ``MEM_WR``. Dropping it alone loses data when a memory-controller probe is
  still on its way to the writing board, because ``RSP_DONE`` frees the
  victim buffer before the probe reaches it. The ``WB`` must therefore first
  wait for every memory-controller probe of its sector that still owes its
  board a response.

The remaining interface rules held: sector serialization at the home and the
victim wait of requests and memory probes. The dirty flag passed from a victim
to a waiting memory probe (review case R2-1) is safe only while a sector has
one line (``FLUSH_ALWAYS_WRITES`` below).

The interface rules of release 1.3 fail in three more ways, and those of
release 1.4 in one, which the switches below correct. With each switch off the model follows release 1.3,
and ``make model-negative`` checks that rumur finds the violation listed.
With every switch on, both settings of the model pass.

``WRITE_BACK_PASS`` (case ``probe_passes_forwarded_write_back``, deadlock)
  At a remote slice a probe waits on a pending request of its line unless the
  request waits for the home's ``RSP_DATA``. A forwarded ``WB`` waits for the
  home's ``RSP_DONE``, and the home serves it only after its own earlier
  transaction of the sector, which waits for this board's probe response. The
  probe must also pass a request that waits for the home's ``RSP_DONE``. It
  then reaches the socket that sent the ``WB``, which answers from its victim
  buffer with ``dirty`` set, and the ``WB`` later finds the board no longer
  present and writes nothing. The deadlock found has a memory-controller probe
  for a local read. A copy of the model with the home sockets idle deadlocks
  the same way on the ``PRB_INV`` of another board's ``RD_EX``.

``PASS_WAITS_FOR_BOARDS`` (case ``memory_probe_waits_for_read_boards``, single writer)
  A memory-controller probe that passes a read waiting for ``MEM_RDX`` probes
  only ``K`` and can answer before the read's own ``PRB_INV`` has reached a
  sharer, so the local socket takes the line exclusive beside a shared copy.
  The probe must answer only after the read has every board response.

``PASS_TAKES_DIRTY`` (case ``memory_probe_takes_read_dirty``, data value)
  With that wait alone, the owner's dirty response can still reach the read
  after the probe's lookup. The probe then answers clean, the local socket
  reads the old value from memory, and the read later hands the old owner's
  data to its board. Every dirty board response of a passed read must go to
  the probe, and the read completes with the memory data. Taking the dirty
  data requires the wait, so this switch has no effect with
  ``PASS_WAITS_FOR_BOARDS`` off.

``FLUSH_ALWAYS_WRITES`` (case ``eviction_dirty_other_line``, data value, sector pair)
  A flush response's ``dirty`` covers the sector, while a memory-controller
  probe names one line. When the probe waits on an eviction for the other
  line of the sector, the eviction sends no ``MEM_WR`` and the probe's
  ``RSP_ACK`` carries the evicted line's data under its own address. An
  eviction that returned dirty data must always send ``MEM_WR`` and complete
  on ``RSP_DONE``, and a probe that waited on it takes none of its data. The
  one-line model cannot show this, since there the probe's line is the
  evicted line.

``WRITE_BACK_ACK`` (case ``flush_takes_served_write_back``, data value, write-back setting)
  The home's ``RSP_DONE`` of a ``WB`` travels on the response channel and its
  later probes on the board probe channel. After the home has served board
  2's ``WB`` of line 0, the memory controller's ``PRB_INV`` for a local write
  is answered at once and the local socket writes the line. Board 1's read of
  line 1 then evicts the sector, and its flush reaches board 2 (present for
  line 2) before the ``RSP_DONE``. The flush passes the ``WB``, which still
  waits for the home, the socket answers from its victim buffer, and the
  eviction's ``MEM_WR`` writes the old copy over the local write. The fix
  acknowledges the ``RSP_DONE`` of a ``WB``: the home's carries its tag, the
  remote slice answers the socket with ``RSP_DONE``, waits for the socket's
  acknowledgement and passes it on to the home, and the home's ``WB`` entry
  stays pending until then. The same race between the remote slice's
  ``RSP_DONE`` and its later probe to the socket is closed by the socket's
  acknowledgement. The sector-pair setting cannot show the fault, since its
  remote board never writes back.

Left out
~~~~~~~~

The model has one socket per remote board, because an RDC hit sends no probe
to the other socket of the board. Coherence between the two sockets of one
board is therefore outside what the slice guarantees, and the specification
should say who keeps it. In the sector-pair setting the sector has one
remote owner and a second line that no board caches. In the write-back setting
one board holds both lines, but only line 0 modified, so a flush never returns
modified data of both lines (the socket's flush answer asserts this), and the
home sockets do not use line 2. The write-back setting with the home sockets
also reading line 0 shared and using line 2 was stopped at 66 million states
after 300 s with eight checker threads, without having ended. Besides the
restrictions of the agents above, errors and resets are left out,
and the RDC never evicts (it is clean, so an eviction sends no message). The
liveness property was dropped from this model to stay within five minutes, so
a transaction stuck while other agents keep working is caught only when the
whole system stops.

The tag epoch of release 1.2 and the core reset are left out of this model.
Its messages carry a tag (``tag`` and ``reply``), the index of a home slot,
with no epoch, and it has no reset, so every response is of the current epoch.
A core reset of one slice drops transactions whose requesters and memory
controller must give them up or retry them, which the interface leaves to the
system, and the model has no room left under five minutes. The epoch and late
responses after a core reset are in the pipeline model (section Resets and
the tag epoch below) and in the testbench (``test=late_response``).

Pipeline model
--------------

Contents
~~~~~~~~

The pipeline model holds one set of two ways, three sectors that compete for
it, a tree pseudo-LRU of one bit, and a pending table of 4 home-class entries.
Each cycle is one rule. Stage P arbitrates (replays before requests), reserves
two entries for a new request and one for a request replay, and registers the
grant. S0 writes the entry and does the sector match, S2 reads the set (with
the write-back bypass from S4), the busy-way mask and the victim compare, S3
updates the state, chooses the victim way, enters the victim entry with the
tail rule and checks, and S4 writes the set. An operation issues only when S1
and S3 will be empty in its S0 cycle, so it issues every second cycle when the
pipeline is busy and in any cycle when it is idle. Requests arrive in any
cycle, responses arrive at any time after S3, and the completion scheduler
frees one complete entry per cycle and wakes its waiters. Every lookup changes
the sector's state, so a lookup that reads stale data is seen.

================================ =============================================
Check                            Failure it shows
================================ =============================================
order at S3                      a request reaches its lookup while a victim,
                                 an older request that has looked up, or an
                                 older blocked request of its sector is
                                 pending
victim way                       an eviction picks a way that an entry holds
issue order                      the set written in S3 differs from the set
                                 that the operations give when applied one by
                                 one in issue order
deadlock, ``all done``           an entry is never woken (lost wakeup)
================================ =============================================

Resets and the tag epoch
~~~~~~~~~~~~~~~~~~~~~~~~

The model has the core reset alone (``core_rst_n``) and the tag epoch of
release 1.2 (interface, sections Transactions, Tag epoch and Resets and
initialization). Each entry records the epoch of the tag that it sent, which
its response echoes, and the response check counts a response only when its
epoch equals the current one and its index names a valid entry that owes a
response. The widths and bounds are reduced to keep the run under five
minutes:

=============================== ===========================================
Parameter                       Model
=============================== ===========================================
epoch width ``E``               1 bit (``EPOCHS`` = ``2**E`` = 2), so the
                                epoch repeats after 2 core resets alone
                                (8 at 32 entries, 4 at 33 to 64)
entry index ``I``               2 bits, the 4 home-class entries; an index
                                of ``PENDING_ENTRIES`` or more cannot occur
core resets alone               at most 2 (``CORE_RESETS``): the first in
                                the start state, one more at any time
alias bound checked             a response is not counted while fewer than
                                2 core resets alone have passed since it was
                                sent, i.e. after 1; after 2 it aliases
=============================== ===========================================

================================ =============================================
Agent                            Model
================================ =============================================
power-on                         both resets: the epoch is 0 and the arrays,
                                 queues and table are empty. The first core
                                 reset alone follows before any traffic
                                 (traffic before it would only add late
                                 responses, which may name any entry anyway)
core reset alone                 one rule, at any cycle, also back to back and
                                 with entries in every stage: it records the
                                 epoch that it ends, advances the epoch by one
                                 modulo ``2**E``, and empties both input
                                 queues, the pipeline, the grant, the
                                 reservations and the pending table, and
                                 zeroes the set (the 256 cycles of
                                 initialization are part of the rule, as no
                                 response can arrive then for want of credit)
message builders                 S3 stamps the current epoch into the tag of
                                 a request that owes a response and of a
                                 victim entry (``PRB_FLUSH``)
live responses                   as before, any time after S3; each must be
                                 counted
late responses                   every generation that a core reset ended
                                 keeps responses on the link with its epoch,
                                 to any entry index, any number of them and
                                 at any time after the reset, so the links are
                                 never quiet
================================ =============================================

A late response that the check drops changes no modelled state (the ``RESP``
count and log are not modelled), so instead of a rule for each arrival, every
reachable state is checked for a late response that the response check would
count. The number of core resets alone since a late response was sent is
ghost state (``resets`` and the epoch of each ended generation, ``ended``):

============================== ==============================================
Check                          Failure it shows
============================== ==============================================
late responses (invariant)     ``no late response counted within the alias
                               bound``: a response sent before a core reset,
                               with fewer than ``2**E`` core resets alone
                               since, would complete or contribute to the
                               transaction of an entry that owes a response
live response (assertion)      ``response of an open transaction dropped``:
                               the epoch check drops a response of the
                               current epoch
vacuity (cover)                ``late response meets an entry that owes a
                               response`` is not hit: no late response within
                               the bound ever names an entry that owes one
alias bound (cover)            ``late response outliving the alias bound
                               counted`` is not hit: a response that outlives
                               ``2**E`` core resets alone would not be
                               counted, so the bound is not the one that the
                               interface states
============================== ==============================================

Both covers are hit (10,180,032 and 5,090,016 states), so the invariant meets
live entries of the same index and the alias bound is exact: after the second
core reset alone, a response from before the first carries the current epoch
again and would be counted.

The liveness property ``all done`` is true in every state from which a core
reset is still allowed, since the reset reaches a quiet state at once, and the
model states it so (``Quiet() | resets < CORE_RESETS``) to save the final
liveness pass the work. After the last core reset the pipeline starts empty as
at power-on and reaches every state of the model without resets, so ``all
done`` and the deadlock check are made there in full, with the same lost-wakeup
coverage as before.

Findings
~~~~~~~~

With the specification's rules the model passes. Each of the three mechanisms
that the review added was removed in turn to confirm that the model needs it,
and the two parts of the tag epoch the same way:

=================== ========================================= ==============================
Switch off          Result                                    Case
=================== ========================================= ==============================
``VICTIM_COMPARE``  a request for the evicted sector looks up ``pipeline_victim_compare``
                    while its victim entry is pending (DR-1)
``COMPLETION_MASK`` an entry written behind an entry that     ``pipeline_completion_mask``
                    completes in its S0 cycle is never woken
                    (DR-5)
``BYPASS``          the operation in S2 reads the set before  ``pipeline_bypass``
                    the S4 write and computes a wrong state
``EPOCH_ADVANCE``   the epoch is kept on a core reset, and a  none (``make model-negative``)
                    late response sent one core reset before
                    would complete the new transaction of
                    its entry index
``EPOCH_COMPARE``   the response check ignores the epoch,     none (``make model-negative``)
                    with the same result
=================== ========================================= ==============================

``make model-negative`` writes ``build/model/pipeline_no_epoch_advance.m`` and
``build/model/pipeline_no_epoch_compare.m`` (``model/pipeline.m`` with that
switch false), runs each and passes only when rumur reports ``invariant "no
late response counted within the alias bound" failed``. It prints the error
with the length of the trace. In both traces the second core reset alone
comes first, then a request looks up and owes a response with the tag of entry
0, and a late response sent before that reset (one core reset ago, within the
bound) names entry 0 and would be counted: with ``EPOCH_ADVANCE`` off it
carries the current epoch, with ``EPOCH_COMPARE`` off its epoch is not looked
at. The threads search in parallel, so the trace and the states explored
before it differ from run to run.

The writer had to decide two points that the specification should state. A
request written blocked in S0 leaves the pipeline there and releases the entry
it claimed for a victim, and its replay claims one again in P. The wakeup of a
completing entry uses the waiters as they were before the S0 write of the same
cycle, which is why the completion mask is needed at all.

With three home-class entries, two new requests can never be one slot apart,
since a request holds its own entry and a claim until S3. The table has four
so that back-to-back requests, the bypass and the victim compare are reached.

Left out
~~~~~~~~

Memory-controller probes and their entry class are not in the pipeline model.
Setting ``PROBE_ENTRIES`` to 1 brings them in, but the state space then passed
60 million states before the liveness check, over five minutes. Their rules (they match only victim entries) are checked in
the protocol model. Output-queue reservation, ECC, unusable ways and the
two lines of a sector are also left out.

For resets and the epoch, the model leaves out the following.

* The epoch is 1 bit wide, not 3 (32 entries) or 2 (33 to 64). The check is
  the same compare at any width. ``EPOCHS`` 4 with ``CORE_RESETS`` 4 (``E`` =
  2, ages 1 to 3 checked and the alias at 4) passes with both covers hit and
  35,494,432 states in 307 s (a copy of the model with those two constants
  changed, on the same loaded machine), over five minutes, so it is not the
  setting that ``make model`` runs.
* At most two core resets alone, and no traffic before the first. A run with
  more resets adds a copy of the pipeline's state space per reset.
* A reset of both ports is only the power-on of the start state. The interface
  asks for quiet links then, which makes it the start state again; a reset of
  both ports with responses still on the links, which would be counted at
  epoch 0, is outside the interface and not modelled. ``ctrl_rst_n`` alone and
  ``tap_trst_n`` keep the epoch and the transactions and are not modelled,
  nor scan shift (which loads the epoch) and BIST.
* Late responses are over-approximated: each ended generation may answer any
  entry, not only those that owed a response when the reset came, and always
  from the unit that the entry expects, so only the epoch can drop it. A
  response that arrives during the reset or the initialization (dropped as
  ``PROTO`` for want of credit), credits, and the ``RESP`` count, log and
  interrupt are not modelled.
* Past the alias bound, the model only shows that a late response would be
  counted; the duplicate that the real response then becomes is not modelled.
* The requesters and memory controller that must give up or retry the
  dropped transactions are outside this model, as are the other slices.

Results
-------

======================================= ============ ========== ================================
Model                                   States       Run time   Result
======================================= ============ ========== ================================
protocol                                18,085,750   109 s      pass, with every correction on
protocol_sector                         7,736,680    64 s       pass, with every correction on
protocol_write_back                     1,336,582    9 s        pass, with every correction on
pipeline                                17,747,216   77 s       pass, with the core reset and
                                                                the tag epoch; both covers hit
pipeline_no_epoch_advance               107          0 s        fails as expected: the epoch
                                                                invariant, trace of 9 steps
pipeline_no_epoch_compare               106          0 s        fails as expected: the epoch
                                                                invariant, trace of 8 steps
protocol_no_write_back_pass             75,727       0 s        fails as expected: deadlock,
                                                                trace of 22 steps
protocol_no_pass_waits_for_boards       137,244      1 s        fails as expected: single
                                                                writer, trace of 32 steps
protocol_no_pass_takes_dirty            355,829      2 s        fails as expected: data value,
                                                                trace of 33 steps
protocol_sector_no_flush_always_writes  258,997      1 s        fails as expected: data value,
                                                                trace of 35 steps
protocol_write_back_no_write_back_ack   900,621      6 s        fails as expected: data value,
                                                                trace of 116 steps
======================================= ============ ========== ================================

The rows come from ``make model`` and then ``make model-negative``, both with
the default four checker threads on an empty ``build/model/``, while the
machine ran testbench simulations beside them. The state counts do not depend
on the thread count or the load, and the run times do. Compiling the
generated C adds about 20 s per model. The acknowledgement of a ``WB`` added
1.4 million states to the one-line setting, and the way's second line left
the sector-pair setting's count unchanged, since no board caches that line
there. With several checker threads a counterexample need not be the
shortest: a run of ``protocol_write_back_no_write_back_ack`` with six threads
gave a trace of 60 steps.
