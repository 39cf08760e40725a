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

Both paths end at the same register, whose setup time the layout tool's
model writer takes about 2.6 ps short (see the trace below). The check is left
failing, so a top timed with the SS models sees 2.6 ps more setup slack on
these two inputs than the block has.

``make check-abstract-negative`` timed the FF model against the block at SS
and was refused, with the model 299.6 ps optimistic and 250.1 ps
pessimistic.

Trace at SS
-----------

The trace was made in ``func`` at SS on copies of the release 1.0 views. The
block was timed in OpenROAD with the routed netlist, the SS SPEF and the
constraints as the check reads them, that is without port delays or drivers
and with every input at 0 ps on its clock. The worst setup path of
``xb_rreq_data[89]`` starts on a falling input and ends at
``u_core.u_errors.err_other[1]$_SDFF_PP0_``, an ``SDFHx2_ASAP7_75t_R``:

=========================================== ==== ========= ========== ============
Pin                                         Edge Slew (ps) Delay (ps) Arrival (ps)
=========================================== ==== ========= ========== ============
``xb_rreq_data[89]``                        fall 0.000     0.000      0.000
``input285/A`` (``BUFx3``)                  fall 0.201     0.067      0.067
``input285/Y``                              fall 19.598    20.141     20.207
``_081674_/Y`` (``XNOR2xp5``)               fall 24.446    26.645     49.058
``_081917_/Y`` (``NOR2x1``)                 rise 17.194    10.810     59.913
``_087151_/Y`` (``AND4x1``)                 rise 19.623    29.617     89.580
``_091092_/Y`` (``AND2x2``)                 rise 12.557    19.641     109.293
``_094644_/Y`` (``INVx2``)                  fall 8.956     6.726      116.064
``_098106_/Y`` (``AO32x2``)                 fall 33.063    41.659     157.854
``rebuffer1984/Y`` (fourth inverter)        fall 17.490    9.646      218.897
``_099180_/CON`` (``FAx1``)                 rise 57.204    29.532     251.186
``_101170_/CON`` (``FAx1``)                 fall 51.685    31.460     282.741
``_101170_/SN``                             rise 51.297    20.554     303.294
``_101171_/Y`` (``AND2x2``)                 rise 12.948    20.455     323.814
``err_other[1]/D``                          rise 12.949    0.106      323.920
``err_other[1]/CLK`` (capture, 0.95 derate) rise 29.593    1.743      221.589
=========================================== ==== ========= ========== ============

Delays include the 5% late derate and the wire delay into each pin. Net
delays from the port to ``input285/A`` and between cells stay under 2.3 ps.
The model's side of the same check is its ``setup_rising`` arc from
``core_clk`` to the pin, on ``template_722``. Its first index is the clock's
slew (0, 5, 10, 20, 40, 80, 160 and 318.7 ps) and its second the data slew
(0 to 319.9 ps). The top drives both pins with a 0 ps slew, so the corner
value at (0, 0) is read with no interpolation.

======================================= =============== ===============
Term (ps)                               Block           Model
======================================= =============== ===============
Data arrival at ``D`` from the port     323.92          \-
Clock arrival at ``CLK``                221.59          \-
Library setup time                      28.26           \-
Setup seen at the port, fall (rise)     130.59 (117.76) 128.02 (115.19)
Setup slack (1111 less 30 less setup)   950.41          952.98
======================================= =============== ===============

Each possible source was checked in turn.

* Input wires and delay calculation. The layout tool's own timer, in the
  session that writes the model, gives 323.89 ps at ``D``, 221.59 ps at
  ``CLK`` and 28.23 ps of setup, within 0.06 ps of OpenROAD.
* Slews and interpolation. In that session the port's and the clock's slews
  were swept from 0 to 20 ps. The model's table stood 2.50 to 2.53 ps under
  the timer at every point, so neither the slew that the top applies nor the
  table's corner is the cause.
* Derates. A setup arc is a check in the top, and the top's cell and net
  derates do not touch it, so the block's derates enter the model once. With
  every derate removed from the writing session the model was still 2.64 ps
  under the timer.
* Endpoint. Of all worst setup paths from inputs at ``func`` SS, each one
  that ends at ``err_other[1]`` is 2.56 or 2.57 ps optimistic (rising
  ``xb_rreq_data[88]``, ``[89]`` and ``[90]``, falling ``[89]``), and every
  other agrees within 0.10 ps. The falling ``xb_rreq_data[88]`` matches to
  0.07 ps, on the same input buffers, because its worst path ends at
  ``u_core.u_issue.s0_src[0]``.

To place the error, terms of the path were fixed in the writing session with
OpenSTA's ``set_assigned_*`` commands, without derates, and the model was
written again each time:

=============================================== ==========================
Fixed in the writing session                    Model optimism (ps)
=============================================== ==========================
nothing                                         2.64
the delays of the data path                     2.65
the delays of the clock path to ``CLK``         2.64
the slews at ``CLK`` and ``D``                  2.64
the setup time of ``err_other[1]`` (28.22 ps)   0.02
``scan_en`` free, or ``SI`` held at 1           2.64
the crossing and reset exceptions removed       2.64
=============================================== ==========================

The model writer therefore takes a setup time of about 25.6 ps at this
register where the library gives 28.2 ps. None of the cell's three setup
tables for ``D`` (``SE`` low with ``SI`` high or low, and the plain one) gives
such a value near the register's slews, and the worst paths that end at 19
other ``SDFHx2_ASAP7_75t_R`` registers agree within 0.10 ps. The cause lies inside the
layout tool's model writer, and no setting of the view-writing scripts moved
it.

No fix was made. OpenROAD's ``write_timing_model``, run on the same session by
``flow/views.tcl``, was 34.7 ps optimistic and 81.9 ps pessimistic at ``func``
SS, so it cannot take the step over. The 2 ps limit and the check stay as they
are, and the check fails at SS until the model writer is mended.

The views were then rebuilt from copies of the release's final DEF and
netlist with the unchanged scripts, and ``make check-abstract`` and
``make check-abstract-negative`` were run on them. The SS model and SPEF of
``func`` came out identical to the release's files, and so did the check:

===== ====== ================== ==================
Mode  Corner Release 1.0        Rebuilt views
===== ====== ================== ==================
func  SS     +2.6 / -19.5, fail +2.6 / -19.5, fail
func  FF     +0.1 / -10.7, pass +0.1 / -10.7, pass
shift SS     +2.6 / -19.5, fail +2.6 / -19.5, fail
shift FF     +0.1 / -10.7, pass +0.1 / -10.7, pass
===== ====== ================== ==================

The negative check refused the FF model against the SS block again, at
+299.6 ps and -250.1 ps. The trace was made in ``func`` only, and the same two
inputs set the figure in ``shift``. The TT models were not rebuilt.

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

Release 1.1
-----------

The views of release 1.1 were built with ``make views`` from its final layout
(commit ``f5235bf``) and compared by ``make check-abstract`` as above.

The 2.6 ps of setup optimism traced above came from the setup time that the
layout tool's model writer used at one register (``u_core.u_errors.err_other[1]``).
No input of the new layout ends its worst path at a register where the writer
and the timer disagree, and its SS models came within 0.2 ps. The first build
of these views failed on the other bound instead: the models were 25.1 ps
pessimistic on input hold at SS (``axi_wdata[13]``), over the 20 ps allowed.
The layout tool times two inputs of a gate on one net as switching together,
which shortens the hold arc of the model, while OpenSTA at the top times each
input alone. The view sessions now turn that off before the model is written
(``flow/views.tcl``, through a hook of the layout tool), and a trial on the
func SS model alone took the pessimism from -25.1 to -0.9 ps before the views
were rebuilt.

===== ====== ================== ============================ ===========
Mode  Corner First build        With each gate input alone   Verdict
===== ====== ================== ============================ ===========
func  SS     +0.2 / -25.1       +0.2 / -0.9                  pass
func  FF     +0.1 / -13.2       +0.1 / -0.5                  pass
shift SS     +0.2 / -25.1       +0.2 / -0.9                  pass
shift FF     +0.1 / -13.2       +0.1 / -0.5                  pass
===== ====== ================== ============================ ===========

Each cell gives the most optimistic and the most pessimistic difference in
ps over every compared port check. ``make check-abstract-negative`` refused
the FF model against the SS block. The reset ports stay outside the
comparison as before. The TT models were not compared and no top was routed
against the abstract.
