Release 1.4 RTL changes
=======================

Release 1.4 corrects six faults of release 1.3: two hangs, two ways in which a
modified line is lost, a wrong grant in the final response of a directory
read, and AXI4-Lite ready outputs that change between control edges. Three of
them follow from interface rules that are unsafe as written, so the protocol
changes with the RTL. Outline, pins, bump map, macro places and clock entry
stay as in release 1.3, and no feature is added.

Probes and forwarded write-backs
--------------------------------

A probe waits for a looked-up pending request of its sector unless that
request still waits for the probe's sender to serve it. At the home that is a
read that waits for the memory controller's ``RSP_DATA``. At a remote slice it
is any request that waits for the home's ``RSP_DATA`` or ``RSP_DONE``, a
forwarded ``WB`` included. The home serves a sector's requests one at a time
in arrival order, so a ``WB`` that reaches it behind the home's own
transaction of the sector is served only after that transaction has its
probe responses. A probe that waits on the ``WB`` therefore deadlocks.

A probe that passes a ``WB`` goes to both sockets at once. The socket that
sent the ``WB`` answers from its victim buffer with ``dirty`` set, and the home
takes the data with the probe response. The ``WB`` is then served as the
directory stands when it is looked up: after an invalidating probe the board
is no longer a possible owner and the ``WB`` writes nothing, while after
``PRB_SH`` it still is and the ``WB`` sends ``MEM_WR`` as the table gives.

At the home a ``WB`` whose ``MEM_WR`` waits for its ``RSP_DONE`` is still
waited on, because the memory controller takes ``MEM_WR`` at any time.

The RTL change is in the lookup stage: the probe-blocks flag of a remote
slice's request, in the entry and in the S4 to S6 records, stays clear while
any board is owed a response, whatever the command.

Memory-controller probes that pass a read
-----------------------------------------

A memory-controller probe passes a read of its line that waits for the memory
controller's data (the read's board is in ``K``). Such a read may already have
collected dirty data from the owner, or may still collect it, since responses
for different entries arrive in any order. The memory controller serves the
read only after its probe has been answered, and its local transaction must
see that data. The rule becomes:

* The probe answers only after the read has every board response that it
  waits for. It never waits for the memory controller's data.
* Every dirty board response that the read has collected, or collects before
  the probe answers, is handed to the probe. The probe's ``RSP_ACK`` then has
  ``dirty`` set, and the read's dirty flag is cleared.
* The read completes with the memory controller's data, and its final
  response carries the ``dirty`` flag of that data alone.

At most one read of a line is looked up and pending at a time, so a probe
passes at most one. The RTL change is in the pending table. A probe looked up
with a passed read keeps that read's index and a wait flag. The read keeps the
probe's index. At the probe's lookup the read's dirty flag moves to the probe.
A later dirty board response to the read sets the probe's flag instead, and
the read's last board response clears the probe's wait flag. The probe's S4
takes the read's dirty flag and owed mask as they stand after that cycle's
response, so a board response in any cycle from the probe's S0 on is counted
once. The S0 match and
the S2 records give the passed read's index along with ``K``.

Grant of a directory read
-------------------------

The final response of a directory request carries ``shared`` or ``excl``
exactly as the table gives, whatever the memory controller's ``RSP_DATA``
says. Only the final response of an RDC miss takes the grant of a data
response (the home's). The RTL change is in the response path of the pending
table, which keeps the grant bits of a data response only for a local
request.

Wake-up after a squash
----------------------

An operation stopped in S2 by a record or a victim compare is written blocked
on that entry in S4. The records and victim stages outlive a free of their
entry by up to two cycles, and a free between the compare and S4 was seen only
in the S4 cycle. The fix has two parts:

* A record or victim stage whose entry is freed is cleared, so an operation
  never stops on an entry freed before its compare.
* A free of the squashing entry in the S2 or S3 cycle of the operation is
  carried to S4, where the operation is then made ready instead of blocked, as
  for a free in the S4 cycle.

This changes no interface rule. A probe that waits on nothing is looked up at
once.

Dirty evictions
---------------

A flush response's ``dirty`` bit covers the sector, while a memory-controller
probe names one line, so a probe that took an eviction's dirty flag could not
hand over the other line's data. The rule becomes:

* An eviction whose flush returned dirty data always sends ``MEM_WR`` and
  completes on its ``RSP_DONE``. One ``MEM_WR`` serves both lines.
* A memory-controller probe that waits on an eviction is looked up after the
  eviction completes, so after memory has taken the ``MEM_WR``. It takes none
  of the eviction's data, and its ``RSP_ACK`` reports only what its own lookup
  and probes collect.

Memory therefore takes every evicted modified line before the probe is
answered, and so before the local transaction that sent the probe. The
memory controller takes ``MEM_WR`` at any time, so the wait cannot deadlock.
The probe-waiter flag of a victim entry, the eviction-wait flag of a probe and
the dirty hand-over between them are removed from the pending table.

AXI4-Lite ready outputs
-----------------------

``axi_awready``, ``axi_wready`` and ``axi_arready`` become plain registers on
``ctrl_clk`` in every mode. The asynchronous gating behind ``u_axi_reset_sync``
is removed with that synchronizer. The ready registers take the staged core
reset and the staged control reset, as today, so they are low after every
control edge at which either register group takes its reset and rise at the
first control edge after both have left it.

The ready registers take each reset from the selection of its synchronizer,
one clock ahead of the reset stage that the other registers take it from. A
transfer is taken at a control edge at which its valid and ready are high.
The last taken before a reset is at the first control edge after the port
falls, which is no later than the first edge at which the registers behind the
port take the reset, and may be that edge. The first after a reset is at the
second control edge at which neither the core nor the control registers take
their reset. A write or read taken before a core reset alone is carried out
only once the core registers have left the reset, with its response held
until then, so no write reaches a register in reset and no read returns one.
The control reset resets the AXI4-Lite interface, and the master must be
reset with it.

Tests
-----

Each fault gets a directed run in the main testbench, written from the
interface, which fails on release 1.3 and passes on release 1.4. The runs of
faults 1, 2 and 5 follow the protocol model's counterexamples, which are kept
as cases in ``tests/cases/``. The ready run drops ``core_rst_n`` between
control edges and checks that the readies change only at control edges and
that every transfer that the master sees taken is answered. The reference
model of the testbench follows the rules above.

Changes after review
--------------------

The first draft of this plan was reviewed from the requirements, the draft
and the release 1.3 interface and specification alone, before any RTL or
testbench change was committed. Cases R4-1 to R4-7 of the design review table
came from that review.

* A board response to the passed read in the probe's S4 cycle would have set
  the read's flag and left the probe waiting for good (R4-1). S4 now uses the
  read's state after that cycle's response, as written above.
* Two memory-controller probes of one line could pass the same read (R4-3).
  The memory controller has one local transaction of a line open at a time,
  as the protocol model assumes, and the interface now says so.
* The ready registers took the core reset one control edge after the core
  registers could (R4-4). They now take the selection, as written above.
* The sentence on the ``WB`` after a probe passes it was wrong for ``PRB_SH``
  (R4-6), and the interface gaps of R4-7 are closed in the interface.

Two cases stay open. A ``PRB_FLUSH`` that passes a forwarded ``WB`` whose
``RSP_DONE`` is still on its way can take a stale copy from the socket's
victim buffer and write it over a newer value (R4-2). It needs the home's
``RSP_DONE`` of a ``WB`` to travel in order with the home's later probes, a
change of the channels that this release does not make. ``MEM_WR`` and the
forwards to remote homes share the request channel of the forward output, so
two homes whose home-side classes are full of each other's reads can stop each
other's memory traffic (R4-5). That case is older than this release and needs
a channel of its own for memory traffic.
