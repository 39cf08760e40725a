ECO: late responses after a core reset
======================================

Release 1.2 adds the tag epoch of ``eco/plan.rst`` to release 1.1 as an ECO on
its signed-off layout. The RTL and testbench of release 1.1 are unchanged in
``rtl/`` and ``tb/``. The change is ``eco/rtl.patch`` and its test
``eco/tb.patch``, and ``make eco`` applies both to a copy in ``build/eco/src``.

The failing run
---------------

The new run ``test=late_response`` of the patched testbench was first run on
the release 1.1 RTL, with ``+epoch_fixed`` so that the model expects epoch zero
throughout, as release 1.1 sends it (after ``make eco-sources``; cell models
from the platform's ``verilog/stdcell``):

.. code-block:: text

   sim <kit cells> rtl/models/*.v tb/models/ICGx1_ASAP7_75t_R.v rtl/*.sv \
       build/eco/src/tb/ds_ref_pkg.sv build/eco/src/tb/dir_slice_tb.sv --top dir_slice_tb \
       +test=late_response +epoch_fixed +period_ns=1.111
   late RSP_DATA from the memory controller: RSP_DATA src 10 tid 3 ... sent before the core reset,
       txn 15 now holds entry 3 with tid 3
   ERROR [722] final response before txn 15 (RD_SH src 5 tid 81 ...) collected every response
       (owed 400): RSP_DATA src 2 tid 81 dst 020 ... rtag 3
   ERROR [755] late RSP_DATA from the memory controller: txn 15 (...) completed on the response
       from before the core reset
   ERROR [763] late RSP_DATA from the memory controller: ERR_COUNT 00000000, expected 0 corrected
       and 1 other
   ERROR [787] late RSP_DATA from the memory controller: COUNT14 went from 0 to 0, one drop expected
   ERROR [1413] late RSP_ACK from a board: txn 37 (PRB_INV src 10 ...) completed on the response
       from before the core reset
   BENCH FAIL (12 errors)

A read took entry 3 after the core reset and waited for the memory
controller. The controller's data for the read that held entry 3 before the
reset arrived first, was counted, and the new read answered its requester
with it. The same happened to a memory-controller probe with a board's
``RSP_ACK``. The other ten runs pass on release 1.1 with ``+epoch_fixed``. On
the patched RTL all eleven runs pass, in Verilator (sign-off ``bench``) and in
the simulator.

The change
----------

================= ==============================================================
Unit              Change
================= ==============================================================
``dir_slice``     ``tag_epoch`` and ``core_reset_seen``, and the tag base
                  ``{tag_epoch, 0}`` to the core
``ds_update``     the tag base ORed into the ``tid`` of forwards and probes
``ds_complete``   the tag base in ``MEM_WR``, in the ``rtag`` of ``RSP_DATA``
                  and in the home's ``RSP_DONE`` to the memory controller
``ds_resp``       a response of another epoch is out of range; the entry is the
                  ``tid`` with the epoch taken off
================= ==============================================================

The entry is the ``tid`` XORed with the tag base rather than its low bits, so
that the entry register keeps a sixth bit that the logic behind it reads as in
release 1.1. With the bit held at zero, synthesis simplified the logic behind
it, and the ECO would have rebuilt those cones too.

The ECO stage
-------------

``make eco`` synthesizes the patched copy with the release 1.1 script, builds
the target netlist and runs three layout sessions on the routed release 1.1
database that make builds from the committed scripts, all at eight threads.

Target netlist (``scripts/eco_target.py``)
  The layout's own netlist, in which the 59 registers whose next state reads
  ``tag_epoch`` or ``core_reset_seen`` in the new netlist, and the four new
  registers with their clock gate, take their cones from the new netlist
  (1,042 cells copied). Every other cone stays as laid out.

Netlist update (``flow/eco.tcl``)
  68 inputs of registers got another signal, 31 gates of the new netlist came
  in, and 43 cells that were left without loads went: the tie cells that held
  the upper tag bits of the output queues at zero, and gates of the old tag
  and range logic. Start cells are locked throughout.

Scan and clock
  The four new flops became scan flops and joined the chain of the nearest
  core-clock flop, ahead of it. Chains now hold 733 to 736 flops (within
  0.4%), with the same two lockup latches. The new clock gate sits among its
  three flops on the input of the nearest leaf buffer of the core tree, and
  ``core_reset_seen`` on that buffer's output.

Repair
  On placement estimates, with every start cell and every net that the ECO
  left alone held: 11 buffers and 4 resized cells for slew and capacitance,
  setup repair of the new cones with 20 ps of margin, and one hold buffer on a
  new scan link.

Routing (``flow/eco_route.tcl``)
  180 changed nets, 176 of them routed in whole, and 535 nets whose wires
  crossed a new cell or a pin of a changed net on M1, V1 or M2 were routed
  with every other wire fixed in the DEF (``scripts/eco_wires.py``). The
  router finished with no violation, and added a patch to one fixed net
  (``_032298_``).

Fill and checks (``flow/eco_final.tcl``)
  Fill, extraction and the router's rule check (0 violations); setup +12.5 ps
  and hold +7.2 ps by the layout tool's own timing.

Tried and not kept:

* The resynthesized netlist as the target. The update swapped every scan flop
  back to a plain one (11,743) and removed the chains' hold buffers and
  enable tree (ECO-0020: 1,940 changed inputs). A target with the layout's
  scan cells and connections still rebuilt parts of the way write data, whose
  unreachable states synthesis had filled in differently, and setup missed by
  73 ps after repair.
* Routing the changed nets in the full layout. The router converged, but it
  changed the wires of 9,353 nets (a stub taken off, a wire moved by a track),
  against the goal of 1,000. Holding the other nets with dont_touch left 6,355
  changed; fixed wires hold them, once the pins are free.
* Freeing only the pins that changed, or only M1 and V1 over the pins: pins
  were walled in and 6,854 and 7,059 violations remained. Freeing 0.1 um
  around every pin took up 1,736 nets.

Figures
-------

Sign-off's ``frozen`` check against the release 1.1 final layout, with the
goals of ``eco/plan.rst``:

=================== ====== ====================================================
Figure              Goal   ECO
=================== ====== ====================================================
``cells_added``     200    97
``cells_removed``   100    43
``cells_moved``     0      0
``cells_resized``   none   0
``nets_rerouted``   1000   594
=================== ====== ====================================================

Outline, pins, pin order, ports and the placement of every start cell are held,
and M8, V8 and M9 are unchanged. The 43 removed cells are listed under
``except`` in ``signoff/dir_slice_eco.toml``.

Before and after. The release 1.1 column is that of ``runs/release_1.1.rst``;
the release 1.2 column comes from the sign-off run with ``--record`` on commit
``7299163`` (the ECO layout that make builds from it) and from the project's
checks with the ECO's build variables (``make print-eco-check-vars``):

=================================== ================= ======================= ==============================
Figure                              Release 1.1       Release 1.2             By
=================================== ================= ======================= ==============================
worst setup, SS, all 4 modes        +20.8 ps          +18.6 ps                sign-off ``slack``
worst hold, FF                      +6.9 ps           +6.9 ps                 sign-off ``slack``
power, memory test (window)         95.13 mW          95.15 mW                sign-off ``power``
power, back-to-back lookups         94.44 mW          94.46 mW                ``make check-power-workloads``
static IR drop, VDD and VSS         1.70% and 1.07%   1.70% and 1.07%         sign-off ``ir``
standard cells, floorplan check     64,252            64,327                  ``make check-floorplan``
standard-cell area, routed          9,548.4 um2       9,553.9 um2             sign-off ``placement``
SLVT share                          10.1%             10.1%                   ``make check-floorplan``
wire length                         802,096 um        803,894 um              sign-off ``routing``
clock insertion and skew, SS        296.2 and 78.2 ps 296.2 and 78.2 ps       ``make check-clock``
clock insertion and skew, FF        198.4 and 55.2 ps 199.7 and 56.5 ps       ``make check-clock``
scan chains                         733 to 734 flops  733 to 736 flops        ``make check-floorplan``
scan flops, lockup latches          11,743, 2         11,747, 2               ``make check-scan-shift``
scan reset test                     23 registers      24 (with ``tag_epoch``) ``make check-scan-reset``
BIST on the final netlist           5,522 cycles      5,522 cycles            ``make check-bist-netlist``
hand-off models, SS                 +0.2 / -0.9 ps    +0.2 / -0.9 ps          ``make check-abstract``
hand-off models, FF                 +0.1 / -0.5 ps    +0.1 / -0.6 ps          ``make check-abstract``
bench runs                          10                11                      sign-off ``bench``
coverage, main bench                98.5% and 97.1%   98.5% and 97.1%         sign-off ``coverage``
mutants, main bench                 27/30, 19/20      27/30, 19/20            sign-off ``mutants``
=================================== ================= ======================= ==============================

The power and drop figures rest on typical-only SRAM views and are estimates,
as in release 1.1. Nothing in this record was checked on silicon.
