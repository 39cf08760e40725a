Repair at global placement
==========================

Release 1.0 left 6,781 setup repair buffers in the routed block, most of them
from global placement, where the timing-driven placer runs the electrical
repair and keeps its buffers. The log of that stage gives only the area:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 481.242 um^2 (+5.32%)
   [INFO GPL-1013] Total timing-driven delta area: 381.06 (+4.21%)

To see what drives it, the scan-inserted netlist of the release 1.1 RTL was
placed once without timing (same density, ``scan_en`` left alone) and the
repairs were run one by one in a scratch session of the layout tool:

=========================== =========== ======== ========
Step                        WNS (ps)    Buffers  Resized
=========================== =========== ======== ========
placed, no repair           -1,902      0        0
electrical repair           -438        2,135    1,274
setup repair                -86         +1,914   21,814
=========================== =========== ======== ========

The electrical repair found 1,123 slew and 24 capacitance violations. Of the
1,087 nets whose slew was over 320 ps, 675 span more than 100 um and 331
drive more than 30 pins, and 540 are driven by an ``INVx1`` (14 pins over
127 um on the mean). Synthesis sizes those drivers for its own estimate of
the wires, and the registers and logic that read a crossbar input or a
decoded select lie spread over the core between the macros.

Three causes were followed up:

* ``scan_en``. Placement buffered it for its 12,900 loads with 580 buffers,
  which the stitch stage removes and replaces by its own tree. The net is now
  left untouched by placement (``flow/global_place.tcl``), which saves those
  cells and the placement moves made for them.
* The floorplan in synthesis. Synthesis was given the frozen floorplan (die,
  pins and macros from the floorplan DEF) so that its wire estimate knows the
  distances. Placement then added 6,087 buffers instead of 5,297, so this was
  not kept.
* Port budgets. Synthesis timed a port path from the clock's source, so an
  input gained the depth of the tree, while the layout's budgets start at
  the mean clock arrival of the registers. The crossbar input paths into the
  issue stage came out of synthesis 22 to 26 cells deep (21 in release 1.0),
  and after the clock tree they missed by 60 ps. Budgets on a virtual clock in
  synthesis gave 59,370 cells instead of 55,707 and gated only 4,408 bits,
  since synthesis then judged the write enables of the input queues late, so
  that form was not kept. A zero clock latency in synthesis times the budgets
  from the registers' edge and still counts no tree in front of the clock
  gates, and it was kept (``tools/synth.tcl``).

Before that, one buffer of clock delay in front of each register that
captured a failing port path was tried at the tree stage. One buffer took the
final slack from -30.3 to -4.7 ps and two to +4.8 ps, but the delayed
registers then became the latest of the tree, and the skew of registers and
macros reached 84.6 and 107.9 ps against the limit of 80 ps. With a cap at the
tree's latest register, no buffer could be kept, so the step was dropped.

================================= ========= ========== ========== ==========
Layout (flow's own timing)        after CTS after route final      skew at SS
================================= ========= ========== ========== ==========
synthesis from the clock's source -60.7     -20.4      -30.3      not run
one clock buffer per port path    -30.3     -11.8      -4.7       84.6
two clock buffers                 -20.6     -9.4       +4.8       107.9
zero latency in synthesis         +11.7     +22.7      +11.4      below
================================= ========= ========== ========== ==========

Slacks are setup in ps at SS from the flow's reports. The sign-off slack
check on the layout with one buffer gave -3.4 ps. The figures of the final
layout are in ``runs/power_recovery.rst`` and ``runs/cell_growth.rst``.
