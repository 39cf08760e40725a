IR drop fed from the bumps
==========================

The grid had its pins on M9 and the sign-off configuration gave no feed
points, so sign-off fed each rail along the whole length of every M9 strap.
That read 1.40% on VDD and 1.37% on VSS on the layout of commit ``b2e1572``,
which says little about a block fed from discrete bumps. The bump map of
``doc/integration.rst`` (18 bumps on a 50 um pitch, VDD and VSS in a
checkerboard, 16 um pads) was added to ``[power] sources``, with each bump
fed at points 2 um apart along the M9 straps of its rail under its pad.

Sign-off's ``power`` and ``ir`` checks on that same layout, fed from the bumps
(``--only power,ir``, 93.25 mW on the whole lookup workload):

.. code-block:: text

   FAIL  ir  drop/VDD: 4.2997 % (at most 2.4), 30.1 mV at u_pay1.u_macro (257.99, 106.08)
   FAIL  ir  drop/VSS: 3.0536 % (at most 2.4), 21.4 mV at u_pay0.u_macro (245.63, 106.08)

Macros draw 76.7 of the 93.25 mW, and the three payload register files draw
about 6.5 mW each on 8.4 x 28 um, the densest load of the block. The drop map
put 15 to 17 mV of VDD drop over them and 3 to 5 mV over the rest of the die,
so the grid was changed in two places:

- M8 and M9 straps went from 1.6 um on a 12.5 um pair pitch to 2.0 um, the
  kit's widest, on a 6.25 um pair pitch with 1.0 um between the rails, the
  kit's least spacing for wide metal. A pair is centred under every bump row
  and column, so each pad covers two straps of its own rail on both layers.
- The payload register files got a grid of their own: M5 straps on a 1.08 um
  pitch instead of 2.16, M6 straps 0.576 um wide on a 2.16 um pitch, and M7
  straps on a 3.0 um pitch that join M6 to the M8 mesh.

The variants were compared with the same solver and feed on the previous
layout, with its instance powers and the specification's macro power
added; the unchanged grid gave sign-off's 4.30% and 3.05% exactly.

================================================= ============ ============
Grid (previous layout, 93.25 mW)                  VDD drop     VSS drop
================================================= ============ ============
unchanged, fed along every M9 strap (sign-off)    1.40%        1.37%
unchanged, fed from the bumps (sign-off)          4.30%        3.05%
M8 and M9 at 2.0 um on 6.25 um                    2.40%        1.64%
and payload M6 at 2.16 um and M7 at 4.18 um       1.96%        1.34%
and payload M5 at 1.08 um                         1.79%
and payload M7 at 3.0 um                          1.73%
and payload M6 0.576 um wide (kept)               1.69%        1.07%
================================================= ============ ============

A halo of 6 um around the payload grid, to reach the cells beside the
register files, stopped the grid generator (PDN-0179, channels it could not
repair) and was dropped.

Sign-off on the layout built with the new grid at commit ``2c6d70d`` (the RTL
before the reset selection), ``--only grid,routing,drc,power,ir``:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed (93.62 mW)
   PASS  ir           drop/VDD: 1.6881 % (at most 2.4), 11.8 mV at u_pay2.u_macro (270.35, 106.08)
                      drop/VSS: 1.0686 % (at most 2.4), 7.48 mV at u_pay0.u_macro (245.63, 106.08)
   PASS  drc          3 of 3 items passed (87 of 435 windows)

The worst drop is still at the payload register files, the densest load,
and the north-east corner of the die, which lies between VDD bumps R1C5 and
R2C4. The router met the new straps without violations, and the flow's
final slack was +7.8 ps setup and +7.0 ps hold.

The figures of the closing layout, at the power of the sustained workloads,
are in the record of the whole sign-off run.
