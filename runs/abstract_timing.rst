Abstract and models against the routed block
============================================

The views were built with ``make views`` from the final layout, the one built
from commit ``9395f47`` with the reset selection of design review case RF-1,
the M8 and M9 mesh under the bump map and the scan enable repair. Its DEF has
the SHA-256 ``f2f5c5fafc11c3a6...``, as the views' ``sources.txt`` records.
The layout was a copy kept from that build, named by ``VIEW_FINAL`` and
``VIEW_CHAINS``, so no stage of the flow ran again.

``make check-abstract`` puts the abstract and each model into a top in
OpenROAD and times every port against the routed netlist with its SPEF, with
no delay outside the ports, the block's uncertainty (30 ps setup, 10 ps hold)
and its derates on both sides. The differences are the model's slack less the
block's, so a positive figure is the model promising more than the block
gives. The check allows 2 ps of optimism and 20 ps of pessimism.

The check fails at SS in both modes:

.. code-block:: text

   === func_SS
   kind            ports  block worst  model worst  most optimistic  most pessimistic
   input setup       298        774.1        774.1  +2.6 xb_rreq_data[89]   -16.9 xb_rreq_data[16]
   input hold        298       -176.5       -176.5  +0.1 xb_lreq_data[65]   -19.5 axi_wdata[0]
   output late       254        400.3        399.2  +0.6 axi_awready        -1.1 xb_fwd_data[62]
   output early      254        347.9        347.7  +0.2 xb_fwd_data[39]    -0.5 xb_fwd_data[19]
   ABSTRACT TIMING FAIL: model at most +2.6 ps optimistic (limit 2) and -19.5 ps pessimistic (limit 20), 0 checks on one side only

===== ====== ============ ============ =========== ============ =======
Mode  Corner Input setup  Input hold   Output late Output early Verdict
===== ====== ============ ============ =========== ============ =======
func  SS     +2.6 / -16.9 +0.1 / -19.5 +0.6 / -1.1 +0.2 / -0.5  fail
func  FF     +0.1 / -8.9  +0.1 / -10.7 +0.0 / -0.6 +0.1 / -0.3  pass
shift SS     +2.6 / -16.9 +0.1 / -19.5 +0.1 / -1.1 +0.2 / -0.5  fail
shift FF     +0.1 / -8.9  +0.1 / -10.7 +0.0 / -0.6 +0.1 / -0.3  pass
===== ====== ============ ============ =========== ============ =======

Each cell gives the most optimistic and the most pessimistic difference in ps
over 298 inputs (300 in ``shift``) and 254 outputs. At ``func`` SS, 1,031 of
the 1,104 compared checks agree within 1 ps and 64 are more than 5 ps
pessimistic, against 27 on the frozen layout.

Optimism at SS
--------------

Two inputs exceed the limit, ``xb_rreq_data[89]`` and ``xb_rreq_data[90]``,
each with the model 2.6 ps optimistic on input setup. The same two set the
figure in ``shift`` at SS:

.. code-block:: text

   port               kind         block slack  model slack
   xb_rreq_data[89]   input setup       950.41       952.98

On the frozen layout the worst differences lay behind input buffers whose
edges are near 100 ps. On these slowest input wires the layout tool's delay
calculation for the models differs from OpenSTA's, and the two crossbar inputs
are taken to be a case of the same cause, which was not traced path by path.
The check is left failing, so a top timed with the SS models sees 2.6 ps more
setup slack on these two inputs than the block has.

``make check-abstract-negative`` timed the FF model against the block at SS
and was refused, with the model 299.6 ps optimistic and 250.1 ps
pessimistic.

Against the previous layout
---------------------------

The previous views were built from the frozen layout of the fourth sign-off
run (``runs/signoff_fourth.rst``), the RTL of commit ``e9ce393`` with the
layout scripts of commit ``34c534b``, whose DEF had the SHA-256
``9b61eeb6f09065d8...``. On those views every mode and corner passed.

===== ====== ================== ==================
Mode  Corner Previous layout    Final layout
===== ====== ================== ==================
func  SS     +0.2 / -14.8, pass +2.6 / -19.5, fail
func  FF     +0.1 / -7.6, pass  +0.1 / -10.7, pass
shift SS     +0.2 / -14.8, pass +2.6 / -19.5, fail
shift FF     +0.1 / -7.6, pass  +0.1 / -10.7, pass
===== ====== ================== ==================

Each cell gives the most optimistic and the most pessimistic difference in ps
over every compared check, and the verdict. The pessimism is now close to its
limit at SS, where the worst cases are the hold checks of the AXI write data
inputs (``axi_wdata[0]`` at 19.5 ps).

Derates and uncertainty at the top
----------------------------------

The first comparison on the frozen layout, ``func`` at TT, used a top with
clocks and loads alone. The models then looked better than the block by the
uncertainty on every check, and by about 17 ps more on the outputs, because
their clock-to-output arcs carry no derate. With the block's derates and
uncertainty applied in the top, as the integration notes ask, the medians fell
to 0.2 ps or less:

============================================== =========== ========== =========== ============
Top at TT, ``func`` (median, model less block) Input setup Input hold Output late Output early
============================================== =========== ========== =========== ============
clocks and loads only                          +29.9       +9.9       +47.6       +26.7
with the block's derates and uncertainty       -0.1        -0.1       -0.2        -0.1
============================================== =========== ========== =========== ============

OpenROAD's own ``write_timing_model`` was tried in the same session. Its
medians stood 15 to 35 ps from those of the layout tool's model, in both
directions, so the views keep the layout tool's models.

Shift mode
----------

The first ``shift`` comparison on the frozen layout failed with 90 checks
timed by the model alone and differences up to 174 ps. OpenSTA passes no clock
edge through a clock gate whose test enable is held at 1, so with ``scan_en``
held at the port every gated register of the block session was untimed. The
block session holds ``scan_en`` at the 11,740 scan flops instead, since the
gates pass every pulse in shift, and the ports that the mode holds constant
are left out of the comparison. The model, written by the layout tool, times
those registers as sign-off does.

Resets
------

In functional mode the resets are bounded in the block by ``set_max_delay``
with the clock latency ignored, which the models cannot carry. The comparison
lists them and leaves them out, and the top must bound these wires itself.

In the test modes the core and control resets are timed as data on
``core_clk``, and the block leaves the synchronizers' removal out of hold
with a ``set_false_path -hold`` to those flops alone. A model cannot carry an
exception toward some cells of a port, so these two hold checks are now
listed as not compared. Before that change the first comparison on the final
views failed in ``shift`` at both corners on ``core_rst_n`` hold, with the
model 211.0 ps pessimistic at SS and 102.8 ps at FF.

==================== ===== ================= =================
Port and check       Mode  Block at SS (ps)  Model at SS (ps)
==================== ===== ================= =================
``core_rst_n`` setup func  808.1             1,039.6
``ctrl_rst_n`` setup func  2,066.7           1,171.1
``tap_trst_n`` setup func  11,991.5          20,064.4
``core_rst_n`` hold  shift 3.5               -207.4
``ctrl_rst_n`` hold  shift -95.1             -248.6
==================== ===== ================= =================

Other checks on the same views
------------------------------

``make check-views`` passed. The abstract matches the DEF in size
(286.74 x 145.53 um) and pins (494 on the north edge, 157 on the west edge
and ``core_clk`` on the south), blocks M1 to M7 over the whole die and has an
obstruction on each of the 45 M8 supply straps, and the 90 M9 straps (45 each
of ``VDD`` and ``VSS``) are the supply pins. Each of the four SDC files read
alone with the hand-off netlist and the kit's Liberty. The scan description
traced 16 chains of 733 or 734 flops and 3 lockup latches. The first build of
the views had stopped there with chains 2, 3, 5 and 7 lost, where repair had
put ``CKINVDC`` inverters on four shared scan links, and the description now
follows such inverters. ``make check-views-negative`` saw the abstract
without its M8 straps, ``constraints/func.sdc`` and a netlist with chain 5
broken all refused.

The timing reports of the views give +6.0 ps of setup at SS and +6.8 ps of
hold at FF, the flow's own final figures. Sign-off, which extracts and times
the layout in its own way, gave +11.2 ps and +6.4 ps
(``runs/scan_enable_slew.rst``).

Not run
-------

``make check-bist-netlist`` was not run on the final netlist, so
``bist.json`` carries no measured run length. ``make views-ir`` was not run
on the final views. The TT models were not compared, nor any model of
``capture`` and ``bist``, which the hand-off does not carry. No top was
routed against the abstract. The trials of derates in the top and of
OpenROAD's ``write_timing_model`` were not repeated on the final views.
