Release 1.3 RTL changes
=======================

Release 1.3 is a new base layout built from ``rtl/``, which now carries the
tag epoch of release 1.2. The RTL changes below close the three reset cases
that release 1.2 left unspecified (review case E-14), make ``VERSION`` tell
the releases apart, and remove the assertion failures that the four-state
simulator reports before reset. Outline, pins, bump map, macro places and clock
entry stay as in release 1.2.

Input ports during a core reset
-------------------------------

While the core reset is in effect, from the first core edge at which the
reset stage asserts it to the third core edge after ``core_rst_n`` rises, the
slice takes nothing from its crossbar inputs. A message presented on
``xb_lreq``, ``xb_rreq`` or ``xb_prsp`` is not queued, not logged, not counted
and returns no credit, whatever its ``valid`` and data (unknown values
included). The three outputs hold ``valid`` low. Pulses on ``xb_fwd_credit``
and ``xb_rsp_credit`` are not counted.

The RTL change is in the input queue: the ``PROTO`` event of a message without
a credit is masked while the core reset is in effect. Today such a message is
reported as ``PROTO`` from logic that is itself in reset.

After the reset ends the arrays are initialized (256 cycles). A message that
arrives then, or later without a credit, is dropped and logged as ``PROTO``,
since its sender holds no credit. Once the arrays are initialized the slice
grants each input channel its full depth, one pulse per cycle, as today.

The output credit counts are zero when the reset ends and count pulses from
the first core edge after it. The crossbar end of each output link is reset by
the same port and must grant its credits no earlier than that edge, since a
pulse during the reset is lost and would leave the link a credit short for
good. A crossbar end that leaves its own reset through two synchronizer stages
and a reset stage, as the slice does, meets this.

TAP reset while BIST waits for the pending table
------------------------------------------------

A run that has been started but is still waiting for the pending table and
the output queues to drain is cancelled at the first core edge at which the
synchronized TAP reset is seen. The march has not begun, so no array is
written and the directory state is kept. The pipeline resumes issuing at the
next edge, and the queued messages issue and return their credits as usual.
``BIST_STATUS`` reads ``done`` 0 and ``pass`` 0 after the TAP reset, as after
any TAP reset. The RTL already behaves so. The interface text, which says that
the arrays are zeroed again, is corrected to say this only for a run that has
begun its march.

Core reset during BIST
----------------------

A core reset at any point of a run (waiting for the drain, marching or zeroing
the arrays) stops it and starts it again once the reset has ended and the
arrays are initialized. A start request that arrives during a core reset
already waits for the reset to end, so a run and a core reset always end in
one complete run. While the reset and the new run last, ``STATUS`` bit 1 (BIST
running) stays set and ``BIST_STATUS`` reads ``done`` 0 and ``pass`` 0. The
result of the new run is then read as usual, and the failures recorded before
the reset are cleared when the new run starts. The march starts only after
the arrays are initialized. Input credits are granted after the
initialization as usual, and the messages sent with them wait in the input
queues until the run has zeroed the arrays, as for any run.

The RTL change is in the BIST controller, which today returns to idle on a
core reset during the march and never reports ``done``, so a TAP that polls
for it would wait for good.

``VERSION``
-----------

``VERSION`` reads ``0x0001_0300`` in release 1.3: bits [31:16] give the major
release (1), bits [15:8] the minor release (3) and bits [7:0] a revision that a
metal-only change raises. Releases 1.0 to 1.2 read ``0x0001_0000``.

Each of the 32 bits comes from its own wrapper, ``ds_version_bit``, which
holds a tie-high and a tie-low cell. The wrapper's output is joined to the cell
of the bit's value, and the other cell is left with its output open beside it,
so that a metal change can set the bit by moving one connection. Synthesis and
every layout stage must keep both cells and their nets.

Assertions before reset
-----------------------

The four-state simulator reports eight concurrent assertion failures at the
first core edge, before the reset stages have been clocked, in the input
queue (five instances), the lookup pipeline (two) and the completion unit
(one). Their ``disable iff`` term is the synchronous reset, which is unknown at
that edge and does not disable them. The term becomes ``rst !== 1'b0``, so that
an assertion is off while its reset is asserted or unknown, and exactly as
strong as before once the reset is low.

Clock latency in synthesis
--------------------------

The zero clock latency that the synthesis script sets, so that the port
budgets are timed from the registers instead of through an estimated tree,
moves into the constraints beside the clocks, in a constraints file that only
synthesis reads. The synthesized netlist must not change.

Tests
-----

Each reset case is a run of the main testbench, in mid-traffic, with an access
in the first cycle after the reset ends.

=================== ===========================================================
Run                 Case
=================== ===========================================================
``core_reset_ports`` core reset with messages and credit pulses driven during
                    it, a message in the first cycle after it (dropped as
                    ``PROTO``), then traffic with the granted credits
``bist_tap_reset``  TAP reset while a run waits for the drain, with traffic
                    queued; the queued messages complete, the directory state
                    is intact, and a TAP access follows in the first TCK cycle
                    after the reset
``bist_core_reset`` core reset during the march; the run starts again, passes,
                    and traffic resumes with a message in the first cycle that
                    credits allow
``bist_fault``      one macro returns a wrong bit at one address during the
                    march; ``BIST_STATUS`` names the macro and the address
=================== ===========================================================

The testbench also passes at 48 and 64 pending entries in RTL simulation, by a
make target.

Changes after review
--------------------

The review of this plan (cases R3-1 to R3-12 in ``doc/design_review.rst``)
changed it as follows. Where this section and the text above differ, this
section holds.

* BIST drain (R3-1). While a run waits for the table and the output queues to
  drain, only the request channels of ``xb_lreq`` and ``xb_rreq`` are held.
  Probes, responses, replays and install writes keep issuing, so that a
  transaction waiting for the memory controller's data can complete once the
  controller's probe is answered. Every issue stops once the march begins.
  The bench gets a run in which BIST is started while a home read waits for
  the memory controller, which withholds its data until its probe is
  answered (``bist_drain_probe``).
* AXI readies after a core reset alone (R3-2). The ready registers also take
  the core reset, so ``axi_awready``, ``axi_wready`` and ``axi_arready`` rise
  only once the core registers, ``CONFIG`` among them, have left reset. The
  bench writes ``CONFIG`` at the first control edge at which the readies are
  high and reads it back, in both phases of ``ctrl_phase`` against the
  release.
* BIST reset tests (R3-3). ``bist_core_reset`` covers a core reset in the
  drain wait, in the march and in the zeroing, a start request seen during
  the reset, a core reset after ``done``, a TAP reset inside the core reset
  and a reset of both ports. Each reads ``BIST_STATUS`` and ``STATUS`` in the
  first cycle after the reset, and sends messages with the first credits
  granted. One case has a failing bit before the reset and none after, and
  the new run must report no failure. ``bist_tap_reset`` adds a TAP reset in
  the march and in the zeroing, and one that falls just after the Update-DR
  of ``BIST_CTRL``, after which no run may start.
* Reset window (R3-4). The window in which inputs are ignored is that of the
  reset stage: it starts at the second core edge after ``core_rst_n`` falls,
  the first at which the core registers take the reset, and the outputs are
  known low from the edge after. At the first edge the slice still works
  normally. The testbench keeps its inputs known until the window starts.
* Results kept through a core reset (R3-5). ``done``, ``pass`` and the failure
  record are kept through a core reset and cleared only by a TAP reset or at
  the start of a run, so a finished run's result can still be read after a
  core reset.
* Restart state (R3-6). The request to restart a run is held in the BIST
  controller's start register, which a core reset keeps. It is cleared at
  every core edge at which the synchronized TAP reset is seen, also during a
  core reset, and at every edge at which the core and control resets are both
  in effect, since a reset of both ports is a power-on reset. The
  specification lists it among the registers that a core reset keeps.
* Start near a TAP reset (R3-7). The controller discards start requests and
  stays idle at every core edge at which the synchronized TAP reset is seen,
  and the cancel wins over a drain that completes at the same edge.
* Interface (R3-8). The Credits, Registers, Resets and TAP and memory BIST
  sections of ``doc/interface.rst`` are amended with the RTL.
* ``VERSION`` reaches the read data (R3-9). A netlist check forces each
  wrapper output to the other value, on the synthesized and on the final
  netlist, and reads ``VERSION`` through the AXI port.
* Tie pairs placed together (R3-10). A placement step places the open tie
  cell of each ``VERSION`` bit beside its partner and fixes both, so the
  metal change is a short connection. All 32 bits keep a pair, so that a
  metal change can set any field.
* Unknown reset (R3-11). Each reset stage gets an assertion that its output
  is never unknown at an edge once it has been asserted, so the assertions of
  the units are exactly as strong after reset as before.
* Core reset with ports (R3-12). ``core_reset_ports`` starts the reset with
  transactions open, so late responses with the old epoch arrive afterwards,
  counts exactly 4, 4, 4, 4 and 8 input credit pulses, fills a queue to its
  depth and sends one more message, which must be dropped as ``PROTO``,
  grants exactly N output credits and sees exactly N sends, and rewrites
  ``CONFIG`` to a value other than its reset value before traffic.
