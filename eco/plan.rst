Plan of change 1.2: tag epoch
=============================

Release 1.2 is release 1.1 with one functional change, made as an ECO on the
signed-off layout of release 1.1. The RTL and the testbench of release 1.1
stay as they are; ``eco/rtl.patch`` and ``eco/tb.patch`` hold the change and
its test, and make applies them to a copy under ``build/eco/``.

What is wrong in release 1.1
----------------------------

The slice's tag is the index of a pending entry. After a core reset alone the
pending table is empty, but a unit that received a message of a dropped
transaction may still answer it. The interface notes (``doc/interface.rst``,
Resets and initialization) drop such a response only when its entry is free
or its responder is not expected. When a new transaction has taken the same
entry and expects the same unit, the late response is counted for the new
transaction: the entry crosses the unit off, takes its data and flags, and can
complete before its own response arrives. Release 1.1 asks integration to
quiesce the links before the core reset ends. A node controller resets one
slice while the boards keep running, so the rule cannot be kept there.

The change
----------

The eight-bit ``tid`` field holds the entry index in its low
``I = log2(PENDING_ENTRIES)`` bits (rounded up). The ``E = 8 - I`` bits above
it, which release 1.1 sends as zero, carry a tag epoch: three bits at 32
entries, two at 48 and at 64.

Tag
  ``{epoch, index}``. The slice sends its tag, with the current epoch, in the
  ``tid`` of every message that it sends for its own transaction: ``MEM_RD``,
  ``MEM_RDX``, ``RD_SH`` and ``RD_EX`` forwards, ``MEM_WR``, socket and board
  probes, ``PRB_FLUSH`` and the ``RSP_DONE`` that the home sends to the memory
  controller. It sends it in the ``rtag`` of every ``RSP_DATA``.

Responders
  A responder echoes all eight bits of the ``tid`` that it received, and the
  receiver of an ``RSP_DATA`` returns all eight bits of its ``rtag`` in the
  ``tid`` of its ``RSP_DONE``. Messages that the slice sends on behalf of
  another unit are unchanged: a final response carries the requester's own
  ``tid``, and a remote slice's ``RSP_DONE`` to the home carries the home's
  ``rtag``, both as received.

Response check
  A response is counted only if its upper ``E`` bits equal the current epoch,
  its index is below ``PENDING_ENTRIES``, its entry is in use and its
  responder is expected. Any other response is dropped, counted and logged as
  ``RESP``, as release 1.1 does for a free entry. The check is made where the
  response leaves the response queue, in the same cycle as release 1.1's
  range check, so throughput and latency are unchanged.

Epoch state
  ``tag_epoch`` (``E`` flip-flops) and ``core_reset_seen`` (one flip-flop) in
  the top level, on ``core_clk``. ``core_reset_seen`` is the core reset of the
  cycle before, without a reset of its own.

  =================================== =========================================
  Reset                               Effect on the epoch
  =================================== =========================================
  ``core_rst_n`` alone                advances by one, modulo ``2**E``, in the
                                      first core cycle of the reset
  ``ctrl_rst_n`` alone                none
  ``tap_trst_n`` alone                none
  ``core_rst_n`` and ``ctrl_rst_n``   cleared to zero while both are in effect,
  together (power-on)                 and not advanced when they end
  =================================== =========================================

  BIST, scan shift and configuration writes leave it alone. In scan capture
  the resets act through their bypass like any other register's; the epoch
  and ``core_reset_seen`` are ordinary scan flip-flops.

Aliasing
  The epoch repeats after ``2**E`` core resets alone: 8 at 32 entries, 4 at 48
  and 64. A response that arrives after that many core resets, for an entry
  that a new transaction holds and from a unit that it expects, is still
  counted. A reset of both ports clears the epoch, so a response from before
  it that was sent in epoch zero is counted too: a reset of both ports is a
  power-on reset and needs quiet links, as before. Integration must see that
  no response is older than ``2**E - 1`` core resets alone.

At 64 entries
  Two epoch bits and six index bits; the same rules with ``2**E = 4``.

Power-on state
  In four-state simulation ``tag_epoch`` and ``core_reset_seen`` are unknown
  until the first edge at which both resets are in effect; the epoch is zero
  from then on. Power-on must assert both resets for at least three core
  cycles, as the release 1.1 integration notes already ask.

Cost
  Four flip-flops at 32 entries, an incrementer, an ``E``-bit comparator in the
  response path and an OR of the epoch into the tag bits of the message
  builders; the output queues and the pending table already hold all eight
  ``tid`` bits. No macro, port or clock changes.

The ECO
-------

A scripted stage, ``make eco``, on the routed database of release 1.1 as make
builds it from the committed scripts:

1. synthesize the patched copy with release 1.1's synthesis script;
2. bring the changed cones into the database by register name, keeping the
   scan and clock-tree cells and their connections, and remove the logic that
   they leave dead;
3. place the new cells in the free sites nearest their drivers and loads,
   with every start cell held in place (fill is removed where a new cell
   goes);
4. stitch the new flip-flops into the scan chain of the nearest flip-flop of
   their clock, keeping 16 chains with the longest within 2% of the shortest,
   with a lockup latch where a chain passes between core and control clocks;
5. connect the new flip-flops to the nearest leaf of their clock's tree;
6. repair setup, hold, slew and capacitance on the changed nets, with resized
   or new cells only;
7. reroute the changed nets incrementally, fill, and write the final database,
   netlist, DEF and GDS, at a pinned thread count.

Goals for the ECO, fixed before its first run
---------------------------------------------

Figures of sign-off's ``frozen`` check against the release 1.1 final layout,
counted in standard cells other than fill:

=================== ====== =====================================================
Figure              Bound  From
=================== ====== =====================================================
``cells_added``     200    4 flip-flops, a clock gate, about 50 gates of the
                           change, scan and repair buffers
``cells_removed``   100    gates of the old tag and range logic
``cells_moved``     0      every start cell is held
``nets_rerouted``   1000   the changed cones, their clock and scan nets, and
                           neighbours that the router must move
=================== ====== =====================================================

Fill cells that the new cells replace are listed under ``except`` with that
reason, since the sites they leave are the ECO's room.
