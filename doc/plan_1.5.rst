Release 1.5 RTL changes
=======================

Release 1.5 corrects one fault of release 1.4. A probe that reaches a remote
slice after its home has served a forwarded ``WB`` can still take the
socket's victim-buffer copy, and the home then writes that old copy over a
newer value. The interface rule that lets a probe pass a forwarded ``WB`` is
unsafe as written, so the protocol changes with the RTL. Outline, pins, bump
map, macro places and clock entry stay as in release 1.4, and no feature is
added.

The fault
---------

Release 1.4 lets a probe at a remote slice pass any request that waits for the
home's ``RSP_DATA`` or ``RSP_DONE``, a forwarded ``WB`` included. That is
needed when the home sends the probe before it serves the ``WB``, because the
home serves the ``WB`` only after its own earlier transaction of the sector,
and that transaction waits for the probe response (the release 1.3 hang).

The home's ``RSP_DONE`` of a ``WB`` travels on the response channel and the
home's later probes on the board probe channel, so a probe that the home sends
after it has served the ``WB`` can reach the remote slice first. The ``WB`` then
still waits for the home, the probe passes it, and the socket that sent the
``WB`` answers from its victim buffer with ``dirty`` set. By then the home has
written that data to memory, and a local write may have followed it. A
``PRB_FLUSH`` of the sector brings the old copy back, and the eviction's
``MEM_WR`` writes it over the newer value. A ``PRB_SH`` or ``PRB_INV`` of the
line hands the old copy to a requester in the same way. The remote slice sees
the same state in both cases, so no change of its own rule can tell them
apart.

The slice's ``RSP_DONE`` to the socket has the same race one level down. It
leaves on the response output and the slice's later probe on the forward
output, so the socket can take the probe first and answer from its victim
buffer after the slice has already freed the ``WB``.

Acknowledged write-backs
------------------------

The completion acknowledgement that reads already have is extended to the
``RSP_DONE`` that completes a ``WB``, at the home and at the remote slice.

* At the home, the ``RSP_DONE`` of board ``b``'s ``WB`` carries the slice's
  own tag in ``rtag``. The ``WB``'s entry stays pending until ``b`` returns
  ``RSP_DONE`` with that tag in ``tid``. A ``WB`` that writes nothing is
  acknowledged in the same way. No ``RSP_DONE`` goes to the memory controller
  after the acknowledgement, since the ``WB`` sent no ``MEM_RD``.
* At a remote slice, the home's ``RSP_DONE`` completes the forwarded ``WB``.
  The slice sends ``RSP_DONE`` to the socket with its own tag in ``rtag`` and
  waits for the socket's ``RSP_DONE``. It then sends ``RSP_DONE`` to the home
  with the home's ``rtag`` in ``tid``, and the entry is freed.
* A socket returns ``RSP_DONE`` with the received ``rtag`` in ``tid`` once it
  has dropped its victim buffer. It answers probes from the victim buffer
  until its ``RSP_DONE`` arrives, as before.

While the home's ``WB`` entry waits for the acknowledgement, later requests
of the sector wait behind it, memory-controller probes of the sector wait on
it (the probe-blocks flag of a home ``WB`` is set from its lookup on), and its
way stays busy, so no eviction can flush the sector. The home therefore sends
no probe of the sector between serving a ``WB`` and receiving its
acknowledgement, and the acknowledgement leaves the remote slice only after
the socket has dropped the victim buffer.

A probe that the home sends before it serves a ``WB`` belongs to a transaction
that is ahead of the ``WB`` at the home, and the ``WB`` waits for that
transaction's probe responses. Such a probe therefore reaches the remote slice
before the home's ``RSP_DONE`` has left the home. It passes the ``WB`` as in
release 1.4 and takes the victim-buffer copy, which is then the newest data.
Every other probe of the sector reaches the remote slice after the socket has
dropped the victim buffer. The release 1.4 rule at the remote slice is thus
kept as it stands: a probe passes a forwarded ``WB`` that still waits for the
home's ``RSP_DONE``, and from that ``RSP_DONE`` on a probe of the sector waits
on the ``WB``, as on a read whose data has arrived.

The alternative was to send the ``RSP_DONE`` of a ``WB`` on the board probe
channel, in order with the home's later probes. That puts a response into the
probe queue of a request input, which the issue path would then have to carry
in order with probes, and it leaves the race at the socket, whose response and
probe traffic leave the slice on different ports. The acknowledgement needs
no new channel, queue or command, and it closes both races.

Deadlock and cost
~~~~~~~~~~~~~~~~~

The home's acknowledgement depends on the remote slice's final ``RSP_DONE`` to
the socket, the socket's answer and the remote slice's onward ``RSP_DONE``.
The socket and the response channels always drain. The final response leaves
through the completion FIFO, whose head could so far be a write-back victim
waiting for a place in the forward request queue, which also carries forwards
to other homes. A home whose home-side class is full of this board's ``WB``
entries, each waiting for an acknowledgement, then stops taking this board's
forwards, the victim's ``MEM_WR`` never gets its place, and the
acknowledgements never leave (review case R5-1). A write-back victim at the
head of the FIFO that finds no place for its ``MEM_WR`` is therefore parked
and issues its ``MEM_WR`` later, so final responses never wait for the forward
request channel. Reads that wait for their acknowledgement had the same
dependency before this release, and it is closed for them too.

The socket answers probes while it waits for the slice's ``RSP_DONE``, as
before, so a probe that passes the ``WB`` still completes, and the release 1.3
hang stays closed.

A ``WB`` now costs two more responses: the socket's acknowledgement to the
remote slice and the remote slice's to the home. The home's entry is held for
one more round trip to the remote socket, and the remote slice's entry for a
round trip to its socket. Neither changes the issue or response rate, and the
miss latency does not involve a ``WB``.

RTL change
~~~~~~~~~~

The change is in the pending table and the completion scheduler.

* A request entry waits in the acknowledgement phase after its final response
  whatever its command, so a ``WB`` is acknowledged as a read is.
* The acknowledgement is passed on from every request of a remote slice that
  went to the home, a ``WB`` included, and from a home read that sent
  ``MEM_RD`` or ``MEM_RDX``. A home ``WB`` passes nothing on.
* The home tag is recorded from the home's ``RSP_DONE`` of a ``WB`` as from
  its ``RSP_DATA``.
* A final ``RSP_DONE`` carries the slice's tag in ``rtag``, as a final
  ``RSP_DATA`` does.
* The home tag is recorded only from the response that the entry waits for
  before its final response, never from the socket's acknowledgement, which
  has ``rtag`` zero.
* A write-back victim at the head of the completion FIFO with no place for its
  ``MEM_WR`` leaves the FIFO and is parked. A parked victim sends its
  ``MEM_WR`` when the request queue has a place, after acknowledged entries
  and before the head of the FIFO.

``VERSION`` reads 0x0001_0500.

Protocol model
--------------

The sector-pair setting of the protocol model is extended so that it can show
the case: the directory way holds a sector with the state and presence of both
lines, an eviction flushes both lines to the union of their presence vectors,
and the remote board with the write-back also reads the second line of the
sector. A switch ``WRITE_BACK_ACK`` gives the acknowledgement. With it off the
model must find the stale write (data value), and with it on both settings
must pass within five minutes. The counterexample is kept as a case in
``tests/cases/``.

Tests
-----

A directed run of the main testbench, written from the interface, replays the
two histories of the fault at the ports: at a remote slice, the forwarded
``WB``, the home's ``RSP_DONE`` and a later ``PRB_FLUSH`` of the sector, and at
the home, a ``WB`` served with ``MEM_WR``, a memory-controller ``PRB_INV`` and
a later eviction of the sector. It fails on release 1.4 and passes on
release 1.5. The reference model and the responders of the testbench follow
the rules above, and the release 1.4 run of the hang
(``test=probe_passes_write_back``) must still pass.

Changes after review
--------------------

The first draft of this plan was reviewed from the requirements, the draft
and the release 1.4 interface and specification alone, before the RTL was
committed. Cases R5-1 to R5-6 of the design review table came from that
review.

* The home's entries now wait for the remote slice's final responses, which
  could wait behind a write-back victim for the forward request channel
  (R5-1). Such a victim is now parked, as written above.
* A core reset alone of a remote slice drops the acknowledgement that a home
  waits for, and the home's entry then waits for good, as it already did for
  a read (R5-2). The interface now says that a core reset alone is taken only
  once the slice's pending table is empty.
* Two slices that drain for BIST at once can hold each other's requests
  (R5-3). The integration notes now say that BIST runs on one slice of a
  system at a time, or with request traffic stopped.
* The specification said that a way is busy until its entry completes and
  that an install is woken by completions, while the RTL and the interface use
  the free (R5-4). The specification now says free.
* The capture of the home tag is stated (R5-5), and the sentences of the
  release 1.4 documents that state the old rule are changed. Every board of a
  system must run release 1.5, since a release 1.4 slice never acknowledges
  the ``RSP_DONE`` of a ``WB`` (R5-6).
