Protocol and pipeline models
============================

The board-to-board protocol of ``dir_slice`` and its lookup pipeline are
model-checked in Murphi with rumur. ``model/protocol.m`` is a message model of
the coherence protocol as the interface document defines it, and
``model/pipeline.m`` is a cycle-by-cycle model of one slice's lookup pipeline
and pending table as the specification defines them. ``make model`` builds
both into ``build/model/``, runs them with four checker threads, prints the
states explored and fails when either model fails or runs past five minutes.
The checker comes from the Debian package ``rumur``, and its C output is
compiled with ``cc -O2 -mcx16``.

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
  data. It drops the buffer on ``PRB_INV`` or ``PRB_FLUSH``.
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
  for a request that still owes board probe responses, and for a pending
  ``WB`` whose ``MEM_WR`` has not been answered. Each of these waits ends on
  responses from boards or sockets only, so it cannot deadlock. A request that
  still owes the memory controller its data must not be waited on, because the
  memory controller serves it only after the probe (review case DR-3). When
  such a request has already collected dirty data from a probe, the
  memory-controller probe returns that data with ``dirty`` set, and the
  request takes the memory data instead.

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
  A memory-controller probe that arrives in that time waits on the victim and
  returns its data with ``dirty`` set.

``WRITE_BACK_DROP`` (case ``write_back_after_probe``)
  ``WB`` in a state other than O or M with the board present sends ``MEM_WR``
  with data that a probe has already taken from the socket's victim buffer,
  and overwrites a newer value in memory. Such a ``WB`` must send no
  ``MEM_WR``. Dropping it alone loses data when a memory-controller probe is
  still on its way to the writing board, because ``RSP_DONE`` frees the
  victim buffer before the probe reaches it. The ``WB`` must therefore first
  wait for every memory-controller probe of its sector that still owes its
  board a response.

The remaining interface rules held: sector serialization at the home, the
victim wait of requests and memory probes, and the dirty flag passed from a
victim to a waiting memory probe (review case R2-1).

Left out
~~~~~~~~

The model has one socket per remote board, because an RDC hit sends no probe
to the other socket of the board. Coherence between the two sockets of one
board is therefore outside what the slice guarantees, and the specification
should say who keeps it. Directory sectors hold one line, so the two-line
sector and the flush of both lines (review case DR-2) are not modelled.
Besides the restrictions of the agents above, errors and resets are left out,
and the RDC never evicts (it is clean, so an eviction sends no message). The
liveness property was dropped from this model to stay within five minutes, so
a transaction stuck while other agents keep working is caught only when the
whole system stops.

The tag epoch of release 1.2 is left out of both models. The protocol model's
messages carry a tag (``tag`` and ``reply``), the index of a home slot, and the
pipeline model has no tags. Neither model has a reset, so every response would
be of the current epoch and the epoch check would never drop one. The epoch
and late responses after a core reset are tested in the testbench
(``test=late_response``).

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

Findings
~~~~~~~~

With the specification's rules the model passes. Each of the three mechanisms
that the review added was removed in turn to confirm that the model needs it:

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
=================== ========================================= ==============================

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

Results
-------

============ ============ ========== ================================
Model        States       Run time   Result
============ ============ ========== ================================
protocol     16,651,580   220 s      pass, with every correction on
pipeline     8,873,608    112 s      pass
============ ============ ========== ================================

The run times are for four checker threads on an otherwise idle machine, and
compiling the generated C adds about 40 s per model.
