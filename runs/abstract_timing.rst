Abstract and models against the routed block
============================================

The views were built with ``make views`` from the final layout of the frozen
RTL, the one that ``make final gds`` built at commit ``27b9f71`` and that the
fourth sign-off run passed (``runs/signoff_fourth.rst``). Its DEF has the
SHA-256 ``9b61eeb6f09065d8...``, as ``build/views/sources.txt`` records. The
layout was a copy kept from that build, which ``VIEW_FINAL`` and
``VIEW_CHAINS`` named, so no stage of the flow ran again.

``make check-abstract`` put the abstract and each model into a top in
OpenROAD and timed every port against the routed netlist with its SPEF, with
no delay outside the ports, the block's uncertainty (30 ps setup, 10 ps hold)
and its derates on both sides. The differences are the model's slack less the
block's, so a positive figure is the model promising more than the block
gives:

.. code-block:: text

   === func_SS
   kind            ports  block worst  model worst  most optimistic  most pessimistic
   input setup       298        766.9        766.7  +0.0 scan_in[13]        -14.8 xb_rreq_data[84]
   input hold        298       -182.7       -182.9  +0.2 xb_lreq_data[36]   -13.2 xb_rreq_data[1]
   output late       254        427.3        426.2  +0.2 xb_rsp_data[83]    -1.1 xb_fwd_data[54]
   output early      254        346.4        346.1  +0.1 xb_fwd_data[30]    -0.5 xb_fwd_data[50]
   ABSTRACT TIMING PASS: model at most +0.2 ps optimistic (limit 2) and -14.8 ps pessimistic (limit 20)

===== ====== ============ ============ =========== ============ =======
Mode  Corner Input setup  Input hold   Output late Output early Verdict
===== ====== ============ ============ =========== ============ =======
func  SS     +0.0 / -14.8 +0.2 / -13.2 +0.2 / -1.1 +0.1 / -0.5  pass
func  FF     +0.1 / -7.4  +0.1 / -7.6  +0.0 / -0.5 +0.0 / -0.3  pass
shift SS     +0.1 / -14.8 +0.2 / -13.2 +0.2 / -1.1 +0.1 / -0.5  pass
shift FF     +0.1 / -7.4  +0.1 / -7.6  +0.0 / -0.5 +0.0 / -0.3  pass
===== ====== ============ ============ =========== ============ =======

Each cell gives the most optimistic and the most pessimistic difference in ps
over 298 inputs and 254 outputs. Most ports agree within 1 ps. At SS, 27 input
checks are 5 to 15 ps pessimistic in the model. The two worst lie behind input
buffers whose edges are near 100 ps, where the layout tool's delay calculation
and OpenSTA's differ. ``make check-abstract-negative`` timed the FF model
against the block at SS and was refused, with the model 293.2 ps optimistic on
``xb_fwd_data[16]`` and 247.1 ps pessimistic on ``xb_rsp_data[3]``.

Derates and uncertainty at the top
----------------------------------

The first comparison, ``func`` at TT, used a top with clocks and loads
alone. The models then looked better than the block by the uncertainty on
every check, and by about 17 ps more on the outputs. The models' setup and
hold checks include the block's derates, but their clock-to-output arcs carry
none, so a top that does not derate the block instance sees its outputs 5%
early on late paths and 5% late on early ones. With the block's derates and
uncertainty applied in the top, as ``doc/integration.rst`` now asks, the
medians fell to 0.2 ps or less:

============================================== =========== ========== =========== ============
Top at TT, ``func`` (median, model less block) Input setup Input hold Output late Output early
============================================== =========== ========== =========== ============
clocks and loads only                          +29.9       +9.9       +47.6       +26.7
with the block's derates and uncertainty       -0.1        -0.1       -0.2        -0.1
============================================== =========== ========== =========== ============

OpenROAD's own ``write_timing_model`` was tried in the same session at TT.
Its model was a quarter of the size, and in the top with clocks and loads
only its medians stood 15 to 35 ps from those of the layout tool's model, in
both directions. The views keep the layout tool's models.

Shift mode
----------

The first ``shift`` comparison failed with 90 checks timed by the model alone
and differences up to 174 ps. OpenSTA passes no clock edge through a clock
gate whose test enable is held at 1, so with ``scan_en`` held at the port
every gated register of the block session was untimed. The block session now
holds ``scan_en`` at the 11,740 scan flops instead, since the gates pass every
pulse in shift, and the ports that the mode holds constant are left out of
the comparison. The model, written by the layout tool, times those registers
as sign-off does.

Resets
------

The resets are bounded in the block by ``set_max_delay`` with the clock
latency ignored, which the models cannot carry. At SS in ``func``, the block
leaves ``core_rst_n`` 887.5 ps where the model's setup check gives 1,076.6,
``ctrl_rst_n`` 2,121.3 where the model gives 1,204.8 and ``tap_trst_n``
11,992.8 where it gives 20,027.1. The comparison lists them and leaves them
out, and the top must bound these wires itself.

Other checks on the same views
------------------------------

``make check-views`` passed: the abstract matches the DEF in size and pins
(494 on the north edge, 157 on the west edge and ``core_clk`` on the south),
blocks M1 to M7 over the whole die and has an obstruction on each of the 23
M8 straps, and the 46 M9 straps are the supply pins. Each of the four SDC
files read alone with the hand-off netlist and the kit's Liberty, with no
warning. ``make check-views-negative`` saw the abstract without its M8 straps,
``constraints/func.sdc`` and a netlist with chain 5 broken all refused.

The timing reports of the views agree with sign-off on hold (+4.9 ps at FF)
but give +3.5 ps of setup at SS where sign-off gave +9.9 ps, since the layout
tool and sign-off extract and time the layout each in their own way.
``make check-bist-netlist`` on the same netlist passed all 12 macros in 5,522
core cycles, which ``bist.json`` records. ``make views-ir`` took the IR files
of the fourth sign-off run, whose DEF checksum matches, and reported 9.79 mV
(1.40%) on ``VDD`` and 9.58 mV (1.37%) on ``VSS`` at 93.25 mW.

Not run
-------

The TT models were not compared, nor any model of ``capture`` and ``bist``,
which the hand-off does not carry. No top was routed against the abstract.
``make signoff`` with its new steps was not run from a clean checkout, so the
views have not yet been made from a layout that the flow built in the same
run.
