Interface of dir_slice
======================

``dir_slice`` is one of the four coherence slices of the node controller. It
owns the lines whose address bits [7:6] equal its slice number. For lines whose
home is this board it keeps a sparse directory of the other boards that cache
them. For lines homed elsewhere it keeps the tags of the remote data cache
(RDC), whose clean data lives in board DRAM. Everything that a testbench can see
at the ports and registers is specified here. The organization follows
"HORUS: Large Scale SMP Using AMD Opteron Processors" (sections Directory,
Remote Data Cache and Pipelined Protocol Engines).

Ports
-----

All crossbar and scan ports are sampled and driven on the rising edge of
``core_clk``. The AXI4-Lite port and ``irq`` are on ``ctrl_clk``, which is
``core_clk`` gated every other cycle. Port outputs are driven from registers.

======================== ===== ====== ==============================================
Port                     Dir   Width  Function
======================== ===== ====== ==============================================
``core_clk``             in    1      core clock, 1.111 ns
``core_rst_n``           in    1      core reset, active low, asynchronous assert
``ctrl_rst_n``           in    1      control reset, active low, asynchronous assert
``ctrl_phase``           in    1      control clock enable, toggled every core cycle
``xb_lreq_valid``        in    1      local request input, message valid
``xb_lreq_data``         in    96     local request input, message
``xb_lreq_credit``       out   2      credit return: bit 0 request, bit 1 probe
``xb_rreq_valid``        in    1      remote request input, message valid
``xb_rreq_data``         in    96     remote request input, message
``xb_rreq_credit``       out   2      credit return: bit 0 request, bit 1 probe
``xb_prsp_valid``        in    1      response input, message valid
``xb_prsp_data``         in    96     response input, message
``xb_prsp_credit``       out   1      credit return
``xb_fwd_valid``         out   1      forward output, message valid
``xb_fwd_data``          out   96     forward output, message
``xb_fwd_credit``        in    3      credit grant: bit 0 request, bit 1 socket
                                      probe, bit 2 board probe
``xb_rsp_valid``         out   1      response output, message valid
``xb_rsp_data``          out   96     response output, message
``xb_rsp_credit``        in    1      credit grant
``axi_awvalid``          in    1      AXI4-Lite write address
``axi_awready``          out   1
``axi_awaddr``           in    16
``axi_wvalid``           in    1      AXI4-Lite write data
``axi_wready``           out   1
``axi_wdata``            in    32
``axi_wstrb``            in    4
``axi_bvalid``           out   1      AXI4-Lite write response
``axi_bready``           in    1
``axi_bresp``            out   2
``axi_arvalid``          in    1      AXI4-Lite read address
``axi_arready``          out   1
``axi_araddr``           in    16
``axi_rvalid``           out   1      AXI4-Lite read data
``axi_rready``           in    1
``axi_rdata``            out   32
``axi_rresp``            out   2
``irq``                  out   1      interrupt, level, on ``ctrl_clk``
``tap_tck``              in    1      IEEE 1149.1 test clock, 20 ns
``tap_tms``              in    1
``tap_tdi``              in    1
``tap_tdo``              out   1      driven on the falling edge of ``tap_tck``
``tap_trst_n``           in    1      TAP reset, active low
``scan_in``              in    16     scan chain inputs
``scan_out``             out   16     scan chain outputs
``scan_en``              in    1      scan shift enable
``test_mode``            in    1      scan test mode, passes ``core_rst_n`` and
                                      ``ctrl_rst_n`` around their synchronizers
======================== ===== ====== ==============================================

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held low, and
``scan_out`` has no meaning.

The forward output carries three virtual channels: requests, probes to the
local sockets and probes to other boards. Probes to other boards have their own
channel so that a probe from a remote home, which depends only on the local
sockets, never waits behind probes that wait for other boards (review case R2-3
in the design review table).

Units and messages
------------------

Every message is 96 bits. Units are numbered as follows, and a destination is a
mask with one bit per unit.

====== ================================================
Unit   Meaning
====== ================================================
0 to 7 node controller of board 0 to 7
8      local socket 0
9      local socket 1
10     local memory controller
====== ================================================

========= ============ ===================================================
Bits      Field        Meaning
========= ============ ===================================================
[95:92]   ``cmd``      command, table below
[91:88]   ``src``      sending unit
[87:80]   ``tid``      transaction ID of the sender; in a response to the
                       slice, the slice's tag (epoch and entry index)
[79:69]   ``dst``      destination mask (outputs only; zero on inputs)
[68:17]   ``addr``     physical address [51:0]; bits [5:0] are ignored
[16]      ``dirty``    the responder held the line modified
[15]      ``shared``   the line is granted shared
[14]      ``excl``     the line is granted exclusive
[13]      ``hit``      the request was served from the remote data cache
[12:11]   ``vc``       output channel: 0 request, 1 socket probe,
                       2 board probe, 3 response (outputs only)
[10:8]    reserved     zero
[7:0]     ``rtag``     in ``RSP_DATA`` and in the ``RSP_DONE`` of a ``WB``,
                       the sender's own tag, to which the receiver
                       returns ``RSP_DONE``; zero otherwise
========= ============ ===================================================

===== ============== ========= ================================================
Code  Name           Class     Use
===== ============== ========= ================================================
0     ``RD_SH``      request   read shared
1     ``RD_EX``      request   read exclusive, or upgrade from shared
2     ``WB``         request   write back a modified line
3     ``MEM_RD``     request   slice to memory controller: read
4     ``MEM_RDX``    request   slice to memory controller: read and invalidate
                               the local sockets
5     ``MEM_WR``     request   slice to memory controller: write back
8     ``PRB_SH``     probe     downgrade to shared, return modified data
9     ``PRB_INV``    probe     invalidate, return modified data
10    ``PRB_FLUSH``  probe     directory eviction: invalidate, return modified
                               data
12    ``RSP_ACK``    response  probe response, ``dirty`` set when data returned
13    ``RSP_DATA``   response  data response to a read
14    ``RSP_DONE``   response  write-back complete
===== ============== ========= ================================================

Bit 3 of ``cmd`` selects the virtual channel of a request input: 0 is the
request channel, 1 the probe channel. Data moves on the crossbar's data path,
which is outside this block.

Addresses
~~~~~~~~~

A line is 64 bytes. Bit 8 selects the line within a sector, bits [16:9] are the
set and bits [51:17] the tag. The home board of a line is the 3-bit field
``addr[HOME_SHIFT+2:HOME_SHIFT]``, where ``HOME_SHIFT`` is a configuration
field (``CONFIG``). Bits of the field above address bit 51 read as zero. A line whose home equals ``BOARD_ID`` is a home line and is
tracked in the directory. Any other line is a remote line and is tracked in the
RDC tags.

Accepted messages
~~~~~~~~~~~~~~~~~

================= ============= ================ ==============================
Input and channel Commands      Sender           Line
================= ============= ================ ==============================
lreq request      0, 1, 2       socket (8, 9)    remote
lreq probe        8, 9          memory (10)      home
rreq request      0, 1, 2       board (0 to 7)   home
rreq probe        8, 9, 10      home board       remote
prsp              12, 13, 14    any              (tag names the transaction)
================= ============= ================ ==============================

A message that breaks this table (wrong command, sender or kind of line, or a
reserved code) is dropped. Its credit is returned, error class ``PROTO`` is
logged, and no other output follows from it. Fields that the table does not
name are ignored on inputs.

Credits
-------

Each input queue returns one credit pulse, on its bit of ``*_credit``, for each
entry that leaves it. Entries leave an input queue when their operation issues
into the pipeline, or when they are dropped. A sender may send on a channel
only while it holds a credit for it. The queue depths are fixed:

============================= =======
Queue                         Entries
============================= =======
lreq request, lreq probe      4 each
rreq request, rreq probe      4 each
prsp                          8
============================= =======

After a core reset, once the arrays are initialized, the slice grants each
input channel its full depth once, one pulse per cycle on each credit bit. The
crossbar end of each link is reset with ``core_rst_n`` and holds no credit
until then.

The output channels work the same way in the other direction. The slice's
output credit counts are zero when a core reset ends, and it counts each pulse
on ``xb_fwd_credit`` and ``xb_rsp_credit`` from the first core edge after the
reset. A pulse given while the reset is in effect is lost and would leave the
link a credit short, so the crossbar end of an output link must grant its
credits no earlier than that edge. A crossbar end that leaves its own reset
through two synchronizer stages and a reset stage, as the slice does, meets
this. The slice spends one credit for each message that it sends on a channel,
and counts up to 15 credits per channel. A crossbar end never has more than 15
credits of a channel granted and not yet used. A message is sent on the forward
output when its channel has a credit. The request channel, the socket probe
channel and the board probe channel each have their own queue, and the forward
port is shared among them in round-robin order.

A message received with no credit held for it is dropped and logged as
``PROTO``, and no credit is returned for it. This includes a message that
arrives after a core reset and before the credits are granted. A message that
arrives while the core reset is in effect is ignored altogether (section Resets
and initialization). A credit pulse follows the cycle in which its entry leaves
the queue. Every output queue holds 4 messages.

Transactions
------------

Every accepted request and probe allocates a pending entry. The slice's tag is
the entry's index in its low ``I`` bits and the tag epoch in the ``E = 8 - I``
bits above them (see Tag epoch). It is carried in the ``tid`` field of every
message that the slice sends for the transaction (forwards of ``RD_SH``,
``RD_EX`` and ``WB``, ``MEM_RD``, ``MEM_RDX``, ``MEM_WR``, probes and
``PRB_FLUSH``, and the home's ``RSP_DONE`` to the memory controller) and in the
``rtag`` of every ``RSP_DATA`` and of every ``RSP_DONE`` of a ``WB``. All eight bits are expected back in the ``tid``
of every response to it. The entry records which units still owe a response.
The final response to the sender carries the sender's own ``tid``, its ``src``
as the destination, and the ``dirty`` flag merged (ORed) from every response
that was collected. An entry is freed when its final response enters the
response output queue, an acknowledged one when its acknowledgement has
arrived and any onward ``RSP_DONE`` has entered that queue, and an eviction
when it needs no ``MEM_WR`` or the ``RSP_DONE`` of its ``MEM_WR`` has
arrived.

Tag epoch
~~~~~~~~~

The epoch tells a response to a transaction of the current epoch from a late
response to one that a core reset dropped. It changes only with the resets.

=================================== ==============================================
Reset                               Epoch
=================================== ==============================================
``core_rst_n`` alone                advanced by one, modulo ``2**E``, at the first
                                    core edge of the reset
``ctrl_rst_n`` alone                kept
``tap_trst_n`` alone                kept
``core_rst_n`` and ``ctrl_rst_n``   cleared to zero at every core edge at which
                                    both are in effect, and not advanced when
                                    they end
=================================== ==============================================

Both are in effect at a core edge that lies, for each of the two ports,
between the second core edge after it falls and the third after it rises.

Every assertion of ``core_rst_n`` that reaches the reset stage advances the
epoch once, also during array initialization. BIST, scan capture with the
resets held high and register writes leave the epoch alone; scan shift loads
it with shift data like any other register.

=================== ===== ===== ===================================
``PENDING_ENTRIES`` ``I`` ``E`` epoch repeats after
=================== ===== ===== ===================================
32                  5     3     8 core resets alone
33 to 64            6     2     4 core resets alone
=================== ===== ===== ===================================

A response is taken as stale when its epoch differs from the current one. A
response that outlives ``2**E`` core resets alone, or a reset of both ports
that leaves the epoch at the value it had, carries the current epoch again and
is counted like a live one. Integration must see that no response reaches the
slice after that many core resets, and must treat a reset of both ports as a
power-on reset, with the links quiet.

Requests to the same sector (address bits [51:9]) are served one at a time in
arrival order. A later request to a sector waits, without any output, until the
entry of the transaction ahead of it is freed. Requests never wait on probes,
except a board's ``WB`` at the home. When it issues, and again each time it is
replayed, the ``WB`` waits on a memory-controller probe of its sector that has
issued or been replayed and is neither looked up nor waiting again, and on one
that is looked up and still owed a response by that board. It is woken when
that probe is looked up or freed. Its lookup, and so its ``RSP_DONE``,
therefore come after that board has answered every such probe, and probes that
issue while it waits may be looked up before it. The wait ends on the board's
own responses, which it gives from its victim buffer while the ``WB`` is
pending (section Units around the slice), so it cannot deadlock. A
memory-controller probe of the sector that is waiting, or woken and not yet
replayed, when the ``WB`` issues or is replayed is not waited on, and the order
between the two is free. The order between a probe held for want of output
space and later requests is free too.

A probe waits for the transaction of a request of its sector that has been
looked up before it and is still pending, unless that request still waits for
the probe's own sender to serve it: at the home a read that waits for the
memory controller's ``RSP_DATA``, at a remote slice any request that waits for
the home's ``RSP_DATA`` or ``RSP_DONE``, a forwarded ``WB`` included. The
memory controller and the home serve a request only after their own probe has
been answered, so waiting on such a request would deadlock (review case
DR-3). At the home a ``WB`` whose ``MEM_WR`` waits for its ``RSP_DONE`` is
waited on, since the memory controller takes ``MEM_WR`` at any time. A probe
that passes a forwarded ``WB`` is sent to both sockets, and the socket that
sent the ``WB`` answers from its victim buffer. The home then serves the
``WB`` as its directory stands at that lookup. Such a probe was always sent
before the home served the ``WB``, because the home sends no probe of the
sector from serving a ``WB`` until its acknowledgement (section Completion
acknowledgement), so the victim buffer then holds the newest data. Once the
home's ``RSP_DONE`` has arrived, a probe of the sector waits on the ``WB``. A memory-controller probe that
passes a read takes that read's dirty board responses (section Directory). A
probe that waits on nothing is looked up at once. A probe also waits behind an earlier probe of
its sector that has not been looked up yet, so probes of one sector are
looked up in arrival order.

Completion acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~

A data response can overtake a later probe of the same line, because the two
travel on different channels, and so can the ``RSP_DONE`` that completes a
``WB``. Every ``RSP_DATA``, and every ``RSP_DONE`` of a ``WB``, is therefore
acknowledged. The slice sends it with its own tag in ``rtag``, and the
receiver returns ``RSP_DONE`` with that tag in ``tid`` once the data is
installed or, after a ``WB``, once its victim buffer is dropped. The
transaction stays pending until then, so a probe of its sector waits.

* At a remote slice, an ``RSP_DATA`` to a socket (RDC hit or miss) waits for
  the socket's ``RSP_DONE``. For an RDC miss the slice then sends
  ``RSP_DONE`` to the home, with the home's ``rtag`` of its ``RSP_DATA`` in
  ``tid``, and completes.
* At a remote slice, the home's ``RSP_DONE`` of a forwarded ``WB`` is answered
  with ``RSP_DONE`` to the socket, which waits for the socket's ``RSP_DONE``.
  The slice then sends ``RSP_DONE`` to the home, with the home's ``rtag`` of
  its ``RSP_DONE`` in ``tid``, and completes.
* At the home, the ``RSP_DATA`` to board ``b`` waits for ``b``'s ``RSP_DONE``.
  When the transaction sent ``MEM_RD`` or ``MEM_RDX``, the slice then sends
  ``RSP_DONE`` to the memory controller with the slice's own tag in ``tid``,
  as in its ``MEM_RD``, since the memory controller holds the line until
  then, and completes.
* At the home, the ``RSP_DONE`` of board ``b``'s ``WB`` waits for ``b``'s
  ``RSP_DONE``, and the ``WB`` then completes.

These ``RSP_DONE`` messages leave on the response output, with the address
of the request and no flags set. Probes, the memory controller's responses
and the acknowledgements themselves are not acknowledged.

While a home ``WB`` waits for its acknowledgement, later requests of its sector
wait behind it, memory-controller probes of the sector wait on it and its way
stays busy, so the home sends no probe of the sector to any board. The
acknowledgement leaves the remote slice only after the socket has dropped its
victim buffer, so a probe that the home sends afterwards finds no copy of the
``WB``'s data.

Directory (home lines)
~~~~~~~~~~~~~~~~~~~~~~

A directory sector holds a state (I, S, O or M) and an 8-bit presence vector
``P`` of boards. In M and O one of the boards in ``P`` may hold the line
modified, and the slice does not record which. The requester is board ``b``.

=================== ============ =========================================== ============= =============================
Request             State        Messages sent at lookup                     New state     Final response
=================== ============ =========================================== ============= =============================
``RD_SH`` from b    I, S, miss   ``MEM_RD`` to memory                        S, P + b      ``RSP_DATA`` shared
``RD_SH`` from b    O, M         ``PRB_SH`` to P - b (if any), ``MEM_RD``    O, P + b      ``RSP_DATA`` shared
``RD_EX`` from b    I, miss      ``MEM_RDX`` to memory                       M, {b}        ``RSP_DATA`` exclusive
``RD_EX`` from b    S, O, M      ``PRB_INV`` to P - b (if any), ``MEM_RDX``  M, {b}        ``RSP_DATA`` exclusive
``WB`` from b       O, M, b in P ``MEM_WR`` to memory                        S, P - b      ``RSP_DONE``
                                                                             (I if empty)
``WB`` from b       other        none                                        unchanged     ``RSP_DONE``
=================== ============ =========================================== ============= =============================

A remote request only ever adds its own board to ``P`` (review case R2-2).

A ``WB`` from a board that the directory does not hold as a possible owner
carries data that a probe has already taken or that memory already holds, so
it writes nothing, since a late ``MEM_WR`` could overwrite a newer value.
Section Tag epoch gives the memory-controller probes of its sector that a
``WB`` waits on before its lookup.

The final response is sent when every unit named at lookup has responded. A
dirty ``RSP_ACK`` supplies the data in place of the memory controller's.

A memory-controller probe is answered at once when no remote copy can exist,
and otherwise after the boards that may hold one have answered:

=================== ============ =========================================== ============= ==========================
Probe from memory   State        Messages sent at lookup                     New state     Final response
=================== ============ =========================================== ============= ==========================
``PRB_SH``          miss, I, S   none                                        unchanged     ``RSP_ACK`` at once
``PRB_SH``          O, M         ``PRB_SH`` to P                             S, P (kept    ``RSP_ACK``
                                                                             if K)
``PRB_INV``         miss, I      none                                        unchanged     ``RSP_ACK`` at once
``PRB_INV``         S, O, M      ``PRB_INV`` to P                            I, empty P    ``RSP_ACK``
                                                                             (state kept
                                                                             and P = K if
                                                                             K)
=================== ============ =========================================== ============= ==========================

``K`` is the set of boards whose request for the same line is pending and
still waits for the memory controller's data when the probe is looked up, not
counting an entry that completes in that cycle. The probe waits on any other
pending request of its sector. When ``K`` is not empty the probe keeps the
state that those requests' lookups wrote, and ``PRB_INV`` keeps exactly their
boards in ``P``. Those boards have no copy yet and answer clean, and their data
is still on the way to them (review case R2-2).

At most one read of a line is looked up and pending at a time, so a
memory-controller probe passes at most one read, the one that gives ``K``. The
probe's ``RSP_ACK`` waits until that read has every board response that it
waits for, and never for the memory controller's data. Every dirty board
response that the read has received, or receives before the probe answers, is
handed to the probe: the probe's ``RSP_ACK`` has ``dirty`` set, and the read's
own ``dirty`` flag is cleared, so its final response carries only the
``dirty`` flag of the memory controller's ``RSP_DATA``.

A memory-controller probe that misses in the array while a read of its sector
waits to install (below) and still waits for the memory controller's data
takes that entry's new contents as the array's: it
probes their ``P`` and writes its new state into the entry, which the install
then writes.

A directory miss for a read allocates a way of the set: an invalid way that is
not busy first, else the pseudo-LRU choice among the ways that are neither busy
nor unusable. A way whose two lines are both invalid is an invalid way, and its
tag matches nothing. Of several invalid ways that are not busy, the
lowest-numbered is taken. Every lookup that finds its sector or takes a way, of
any kind, install writes included, is an access to that way for the pseudo-LRU.
A way is busy from the lookup that finds or takes it until that entry is freed.
Evicting a way with a valid sector sends one ``PRB_FLUSH`` per valid sector to
that sector's ``P``, in one message to the union of both, and the eviction
stays pending until every board named has answered. An eviction whose flush
returned dirty data sends ``MEM_WR`` to the memory controller (request
channel, the eviction's tag in ``tid``) and completes on its ``RSP_DONE``. The
``MEM_WR`` carries the sector address as the ``PRB_FLUSH`` does and writes
both lines of the sector with the data that the flush returned. A request or
memory-controller probe to a sector that is being evicted waits for the
eviction to complete, so a memory-controller probe is looked up after memory
has taken the evicted data (review case R2-1). It takes none of that data,
and its ``RSP_ACK`` carries only what its own lookup and probes collect.

When every way of the set is busy or unusable, the read still sends its
messages at once and the entry keeps the new way's contents. It writes them to
the array later, in the first array slot after some other transaction
completes and a way is free (review case DR-11). Its final response is sent
only after that write. When every way of the set is unusable, no write is
attempted. A way whose sectors have empty presence vectors is overwritten with
no flush.

A ``PRB_FLUSH`` carries the evicted sector's address with bit 8 clear and
bits [7:6] of the request that caused the eviction.

The final response of a directory request carries ``shared`` or ``excl``
exactly as the table gives, whatever the flags of the memory controller's
``RSP_DATA``. That of an RDC miss carries the grant of the home's
``RSP_DATA``, and that of an RDC hit has ``hit`` set with the grant that the
RDC state gives.

Remote data cache tags (remote lines)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An RDC sector holds I, S or E. The requester is local socket ``s`` and the
line's home board is ``h``.

================ ======== ============================================ ========= ==============================
Request          State    Messages sent at lookup                      New state Final response
================ ======== ============================================ ========= ==============================
``RD_SH`` from s S, E     none                                         unchanged ``RSP_DATA`` hit, shared, at once
``RD_SH`` from s I, miss  ``RD_SH`` to h                               S         ``RSP_DATA`` as h grants
``RD_EX`` from s E        none                                         unchanged ``RSP_DATA`` hit, excl, at once
``RD_EX`` from s S, I,    ``RD_EX`` to h                               E         ``RSP_DATA`` as h grants
                 miss
``WB`` from s    any      ``WB`` to h                                  I         ``RSP_DONE``
================ ======== ============================================ ========= ==============================

An RDC miss allocates a way as the directory does. RDC data is clean, so a
victim is overwritten with no message.

A probe from home ``h`` is always sent on to both local sockets as the same
command, and answered with ``RSP_ACK`` to ``h`` once both have answered:

============== ============ ===========================
Probe from h   RDC state    New state
============== ============ ===========================
``PRB_SH``     E            S
``PRB_SH``     other        unchanged
``PRB_INV``    any          I
``PRB_FLUSH``  any          I, both lines of the sector
============== ============ ===========================

Responses
~~~~~~~~~

The response input absorbs one message per cycle. The low ``I`` bits of its
``tid`` name the pending entry, its upper ``E`` bits the epoch, and its ``src``
the responder. A response of another epoch, to an index of ``PENDING_ENTRIES``
or more, to a free entry, or from a unit that the entry does not expect, is
dropped, counted and logged as ``RESP``.
Otherwise the responder is crossed off and its ``dirty`` bit merged, except
where a memory-controller probe takes it (section Directory). For an RDC miss
the ``shared`` and ``excl`` bits of the home's data response are kept for the
final response.

Ordering
~~~~~~~~

* Requests to one sector are looked up and completed in the order in which they
  left their input queues. Requests on different inputs reach the pipeline in
  the arbiter's order (probes first, then replays, then requests, round robin
  between the two request queues), which is the order that a testbench must
  allow for when two arrive in one cycle.
* Probes of one sector are looked up in arrival order. A probe that waits
  holds back no later probe of another sector. Probes wait on requests only as
  the transaction rules say, and see every lookup that issued before them.
* Final responses of different transactions leave in completion order, which is
  free with respect to arrival order. A transaction completes in the cycle in
  which the last response that it waits for arrives (a completion
  acknowledgement does not count), or at its lookup when it waits for none.
  A read that waits to install completes at its install write, and two such
  reads of one set install in entry order.
  The order of two that complete in one cycle is free.
* Responses on the response input for different entries may arrive in any
  order.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

* One request or probe is looked up every two cycles when requests are queued.
* One response is absorbed every cycle.
* A request that waits on no pending entry sends its forward or probe at most
  8 cycles after its valid on the input port, also when two arrive together on
  an idle slice.
* An operation woken from a wait is ready to replay 2 cycles after the free
  that wakes it, and then issues in the arbiter's order once its output queues
  have room.

Pending entries
~~~~~~~~~~~~~~~

The table has ``PENDING_ENTRIES`` entries. At least 4 are kept for probes from
remote homes, at least 4 for memory-controller probes and at least 4 for
home-side requests (remote requests and their evictions). Local requests use
the rest. Any class may also take a free entry that no other class needs for
the entries kept for it. Memory-controller probes have a class of their own
because remote requests wait for the memory controller, which waits for its
probe. An input queue's head waits while its class has no free entry, or while
an output queue that its operation may use has no space.

Registers
---------

The register block is an AXI4-Lite slave on ``ctrl_clk`` with 32-bit data.
Reads of an unmapped address return zero, writes to one are ignored, and every
response is OKAY. An address whose bits [1:0] are not zero is unmapped. Write
strobes select the bytes written. One transaction is served at a time.

======= ============== ====== =================================================
Offset  Name           Access Contents
======= ============== ====== =================================================
0x000   ``VERSION``    RO     release, 0x0001_0500 (table below)
0x004   ``CONFIG``     RW     [2:0] ``BOARD_ID``, [13:8] ``HOME_SHIFT``
                              (reset 40)
0x008   ``STATUS``     RO     [0] initialized, [1] BIST running (section TAP
                              and memory BIST), [15:8] pending entries in use
0x00C   ``IRQ_STATUS`` RW1C   one bit per error class, table below
0x010   ``IRQ_ENABLE`` RW     same bits
0x014   ``ERR_INJECT`` RW     [0] arm, [2:1] array (0 directory, 1 RDC tags,
                              2 replacement), [5:3] way, [12:6] check-bit mask
0x018   ``ERR_ADDR``   RO     set [7:0] and way [10:8] of the first error,
                              way 0 for a replacement word
0x01C   ``ERR_INFO``   RO     [3:0] class of the first error, [31] valid
0x020   ``ERR_COUNT``  RO     [15:0] corrected errors, [31:16] other errors,
                              each field stops at 0xFFFF
0x024   ``ERR_CLEAR``  WO     writing 1 to bit 0 clears ``ERR_*`` and
                              ``ERR_COUNT``, reads zero
0x080   ``COUNT_CTRL`` WO     writing 1 to bit 0 clears every counter, reads
                              zero
0x0C0   ``COUNT0`` to  RO     event counters, 32 bits, stop at the maximum
to      ``COUNT15``
0x0FC
======= ============== ====== =================================================

======= ====================================================== ===========
Bits    ``VERSION`` field                                      Release 1.5
======= ====================================================== ===========
[31:16] major release                                          1
[15:8]  minor release                                          5
[7:0]   revision, raised by a change of the metal layers alone 0
======= ====================================================== ===========

Releases 1.0 to 1.2 read 0x0001_0000, release 1.3 reads 0x0001_0300 and
release 1.4 reads 0x0001_0400.

``CONFIG`` is held in core-domain registers, so a control reset alone keeps it.
It may be written only while the slice is idle. ``HOME_SHIFT`` is 6 or more.

``ERR_INJECT`` with arm set flips the masked check bits of the chosen way in the
next write of the chosen array, then clears arm. For the replacement array the
way field is ignored and bits [11:6] of the mask are used. One masked bit gives
a corrected error on the next read of that set, two give an uncorrectable one.
Array code 3 injects nothing and leaves arm set.

=== =========== ===========================================================
Bit Class       Event
=== =========== ===========================================================
0   ``DIR_CE``  corrected error in a directory way
1   ``DIR_UE``  uncorrectable error in a directory way
2   ``TAG_CE``  corrected error in an RDC tag way
3   ``TAG_UE``  uncorrectable error in an RDC tag way
4   ``REP_CE``  corrected error in a replacement word
5   ``REP_UE``  uncorrectable error in a replacement word
6   ``RESP``    unexpected response dropped
7   ``PROTO``   message dropped for breaking the accepted-message table
=== =========== ===========================================================

The class code in ``ERR_INFO`` is the bit number. ``irq`` is high while any bit
of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is set in both.

===== ==========================================
Count Event
===== ==========================================
0     lookups
1     directory hits
2     directory misses
3     RDC hits
4     RDC misses
5     evictions
6     probes sent
7     forwards sent
8     responses sent
9     responses received, dropped ones included
10    replays
11    requests that waited on a pending entry
12    corrected errors
13    uncorrectable errors
14    responses dropped
15    cycles in which any class has no entry for
      another operation, claimed entries counted
      as used
===== ==========================================

Lookups include install writes, which count neither as hits nor as misses. A
hit needs the line's own state to be valid. Count 11 counts every operation
that waits on a pending entry, memory-controller probes included, and those
stopped in S2 behind an eviction. An uncorrectable error is counted on every
read that finds it, so a directory way that is never rewritten counts again
at each lookup of its set. An install write counts as a lookup and as a
replay. An operation that is stopped or held and issued again, or a
memory-controller probe that takes a waiting install's contents, may count
once or twice in counts 0 to 4 and 10.

Errors
------

A corrected error is counted, logged and written back corrected. An
uncorrectable error in a directory way makes that way unusable until the next
core reset: it is never rewritten or chosen for a new line, and a read or a
memory-controller probe that misses in the other ways of the set is treated as
cached on every other board, so it probes them all. Every other board means
every board but this one and the requester. Such a read ends in state O with
all those boards and the requester present, and it may take only an invalid
way of the set, else it waits for an install as a busy set does. A ``WB``
that misses in the other ways writes nothing, as for any board that is not an
owner, so a modified line whose way became unusable is lost, and only the
logged error tells of it. An uncorrectable error in
an RDC tag way reads as invalid and is written back as zero. An uncorrectable error in a replacement word
resets that set's pseudo-LRU bits, and the lookup that finds it chooses its
victim from the reset bits.

Units around the slice
----------------------

The protocol holds only if the other units behave as follows, as the
protocol model assumes.

* A socket that has sent ``WB`` answers probes from its victim buffer, with
  ``dirty`` set, until its ``RSP_DONE`` arrives. It then drops the buffer and
  returns ``RSP_DONE`` with the received ``rtag`` in ``tid``.
* A socket takes the line modified when the ``RSP_DATA`` of its ``RD_EX`` has
  ``dirty`` set, and otherwise exclusive.
* The memory controller takes ``MEM_WR`` at any time, and serves ``MEM_RD`` and
  ``MEM_RDX`` only when no local transaction holds the line. It has one local
  transaction of a line open at a time, probes the slice once per local
  transaction and holds the line until the slice's ``RSP_DONE``.
* The memory controller takes the data of a dirty ``RSP_ACK`` before it
  carries out the local transaction that sent the probe. Its later
  ``RSP_DATA`` for a read that the probe passed carries memory's data then,
  with ``dirty`` clear.
* A socket that receives ``PRB_FLUSH`` gives up both lines of the sector that
  it names.
* The two sockets of one board keep coherence between themselves through the
  board's own protocol, since an RDC hit probes neither of them.
* Every unit returns all eight bits of the ``tid`` that it received in the
  ``tid`` of its response, and all eight bits of an ``rtag`` in the ``tid`` of
  the ``RSP_DONE`` that acknowledges it.

Resets and initialization
-------------------------

================================= =============================================
Reset                             Effect
================================= =============================================
``core_rst_n``                    empties every queue and the pending table,
                                  drops every transaction, advances the tag
                                  epoch, clears the output credit counts and
                                  ``CONFIG``, and zeroes all three arrays (256
                                  cycles) before the input credits are granted.
                                  A BIST run is stopped and starts again after
                                  the initialization. Counters, error logs,
                                  interrupt state and the BIST results are kept.
``ctrl_rst_n``                    resets the AXI4-Lite interface, counters,
                                  error logs, ``IRQ_*`` and ``ERR_INJECT``.
                                  Transactions go on.
``core_rst_n`` and ``ctrl_rst_n`` as each alone, but the tag epoch is cleared
                                  (section Tag epoch) and a stopped BIST run is
                                  not started again.
``tap_trst_n``                    resets the TAP to Test-Logic-Reset, cancels a
                                  BIST run and clears the BIST results (section
                                  TAP and memory BIST).
================================= =============================================

Each reset is asserted asynchronously and released through two flip-flops of
its own clock and a reset stage behind them. The core and control registers
take their reset at every edge of their clock from the second after the port
falls to the third after it rises, and work normally at the first edge after it
falls. The TAP leaves reset at the second ``tap_tck`` edge after
``tap_trst_n`` rises.

While the core reset is in effect, at the core edges given above, the slice
takes nothing from ``xb_lreq``, ``xb_rreq`` and ``xb_prsp``. A message
presented there is not queued, not logged, not counted and returns no credit,
whatever its ``valid`` and data, unknown values included. At the first core
edge after ``core_rst_n`` falls the slice still takes its inputs, so they must
be known up to that edge. ``xb_fwd_valid``, ``xb_rsp_valid`` and the credit
outputs are low after the second edge, and credit pulses on ``xb_fwd_credit``
and ``xb_rsp_credit`` are not counted until the reset has ended. The arrays are
then initialized, and no input credit is granted before that is done.

``axi_awready``, ``axi_wready`` and ``axi_arready`` are registers and change
only at control edges. They fall at the first control edge after
``core_rst_n`` or ``ctrl_rst_n`` falls, so the last transfer taken before a
reset is taken at that edge. It is no later than the first edge at which the
registers behind the port take the reset, and may be that edge. A write or read
taken before a core reset alone is carried out once the core registers have
left the reset, and its ``axi_bvalid`` or ``axi_rvalid`` waits until then, so
no write reaches a register in reset and no read returns one. A control reset
resets the AXI4-Lite interface itself, and a transfer taken at the first
control edge after ``ctrl_rst_n`` falls is dropped with the interface's state,
so the master must be reset with ``ctrl_rst_n``. The readies rise at the first control edge at which
neither the core nor the control registers take their reset, so the first
transfer after a reset is taken at the next control edge, and a write of
``CONFIG`` taken there reaches registers that have left reset.

While ``test_mode`` is high, ``core_rst_n`` and ``ctrl_rst_n`` act without
their synchronizers: the reset stage takes the port at each edge of its clock,
so a register takes its reset at the edge after the first one at which the
port is low, and leaves it at the edge after the first one at which the port
is high. The AXI ready registers take the port at each control edge, one edge
ahead of the other registers, and rise once the core and control registers
have left reset. The two ports are then synchronous inputs
on ``core_clk`` and must change at least two core periods (2.222 ns) before the
capture edge that samples them. ``tap_trst_n`` is synchronized in every mode.

Power-on asserts ``core_rst_n`` and ``ctrl_rst_n`` together for at least three
core cycles, with ``core_clk`` running and ``ctrl_phase`` toggling. The tag
epoch is unknown until then and zero afterwards.

A core reset alone loses directory state. It is a recovery action: the system
stops new traffic to the slice and flushes the boards' copies of its lines
first. The reset drops every open transaction of the slice without an answer,
so the requesters and probers of those transactions, and a memory controller
that holds a line for the slice, must give them up or retry them; the slice
sends nothing more for them. A home never gives up an entry that waits for
this slice's acknowledgement, so a core reset alone is taken only once
``STATUS`` bits [15:8] read zero, or together with a reset of every home that
waits. A response that arrives afterwards for a dropped
transaction carries the old epoch and is dropped, counted and logged as
``RESP``, whether or not a new transaction holds its entry, so the links need
not be quiet when the reset ends. Each such drop counts in ``ERR_COUNT`` and
may set ``IRQ_STATUS``, as any ``RESP`` does. No response is taken during the
reset or the initialization that follows, because the inputs are ignored during
the reset and no credit is held until the initialization ends. Since a core
reset clears ``CONFIG``, software must rewrite it before traffic resumes.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0101. Test-Logic-Reset selects ``IDCODE``.

==== ================= ====== ==================================================
IR   Instruction       Length Data register
==== ================= ====== ==================================================
0x1  ``IDCODE``        32     0x0D15_0001 (manufacturer field zero)
0x2  ``BIST_CTRL``     1      Update-DR with 1 starts a BIST run, a start
                              taken while a run is on is ignored, except at
                              the edge at which the run sets ``done``, where
                              it starts a new run
0x3  ``BIST_STATUS``   110    [0] done, [1] pass, [13:2] fail per macro,
                              [109:14] first failing address, 8 bits per macro
0xF  ``BYPASS``        1      bypass; every unlisted code too
==== ================= ====== ==================================================

The macro order in ``BIST_STATUS`` is directory 0 to 3, RDC tags 0 to 3,
replacement, then payload 0 to 2. The address of a macro is that of its first
failing read. ``BIST_STATUS`` captures zero unless ``done`` is set, so the
fail bits and addresses are read together with ``done``.

An Update-DR of ``BIST_CTRL`` with 1 raises a start request, which the core
takes at its third edge after the ``tap_tck`` edge that leaves Update-DR. The
run first waits for the pending table, the pipeline and the output queues to
drain. During this wait only the request channels of ``xb_lreq`` and
``xb_rreq`` are held, so requests stay in their queues and their credits are
not returned until they issue after the run. Probes on both probe channels,
responses, replays and install writes keep issuing, so every open transaction
can complete, also a home read whose data the memory controller sends only once
its probe has been answered. Open transactions that wait for a request held at another
draining slice do not complete, so BIST runs on one slice of a system at a
time, or with request traffic stopped on every board. When the slice is found empty with its arrays
initialized, issue stops altogether, and the march begins once the slice is
found empty again, at least one cycle later. On an idle slice the march begins
at the third core edge after the start is taken. From then on nothing issues
until the run ends, and every message sent with the credits held waits in its
queue.

The march is March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with
a solid and a checkerboard background, on all twelve macros at once, at
``core_clk``. The run ends by zeroing the arrays, which discards directory
state, so BIST is run at boot or with the boards' caches flushed. A run takes
about 5,400 core cycles.

``STATUS`` bit 1 is set from the edge at which the core takes the start until
``done`` is set, or until a TAP reset has ended the run, also through a core
reset during the run and the run that follows it. ``done`` and ``pass`` are cleared when the core takes a start and
by a TAP reset, and are set together when a run has zeroed the arrays, ``pass``
when no read failed. The fail bits and addresses are cleared when a run begins
to wait for the drain and by a TAP reset. A core reset keeps all of them, so
the result of a finished run can still be read after it.

A TAP reset is the TAP's Test-Logic-Reset state, entered through
``tap_trst_n`` or through ``tap_tms``. It reaches the core through two
flip-flops and acts at every core edge from the third after the TAP enters the
state to the second after it leaves it. At each of these edges a start request
is discarded, and no run begins to wait for the drain or leaves that wait. The
resets act on a run as follows.

=================================== ===========================================
Event                               Effect
=================================== ===========================================
core reset while a run waits for    the run stops and starts again, with its
the drain, marches or zeroes the    own drain wait, once the reset has ended
arrays                              and the arrays are initialized. ``done``
                                    and ``pass`` read 0 until the new run
                                    ends, and the failures recorded before the
                                    reset are cleared when it begins.
start request taken during a core   the run waits for the reset to end and the
reset                               arrays to be initialized
core reset after ``done``           none, the result is kept
TAP reset while a run waits for the the run is cancelled at the first core edge
drain                               at which the reset is seen, also when the
                                    drain completes at that edge. No array is
                                    written, the directory state is kept, and
                                    the pipeline resumes issuing at the next
                                    edge.
TAP reset in the march or the       the march stops and the arrays are zeroed
zeroing                             again. ``done`` stays 0.
TAP reset during a core reset       the stopped run is not started again
``core_rst_n`` and ``ctrl_rst_n``   the stopped run is not started again
together
=================================== ===========================================

A TAP reset that falls before the first core edge after the ``tap_tck`` edge
that leaves Update-DR discards the start request, and a later one cancels the
run as the table gives. On an idle slice, one that falls before the fourth core
edge after that ``tap_tck`` edge ends the run before its march.
