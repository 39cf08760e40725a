Setup on the extracted routes
=============================

The route ended clean, but the first extraction of the filled layout missed
setup by 51.7 ps (14 endpoints, TNS -206 ps) in ``func`` at the slow corner,
where the repaired global routes had shown +6.1 ps. Every failing path ran
from the lookup's way write data to its check results:

.. code-block:: text

   Startpoint: u_core.u_lookup.way_wdata[434]$_SDFFE_PP0P_
   Endpoint: u_core.u_lookup.s3_uncorrectable[6]$_SDFF_PP0_
        4   10.9  201.1  100.4  450.5 ^ _052370_/Y (INVxp67_ASAP7_75t_L)
        1    9.0  146.6  138.2  588.8 ^ _064536_/Y (AO32x1_ASAP7_75t_R)
        3   10.5  165.8  136.4  725.2 ^ _064537_/Y (AO221x1_ASAP7_75t_R)
                                -51.7   slack (VIOLATED)

Three small drivers carry about 10 fF each, with edges of 150 to 200 ps.
These nets cross the crowded region over the way macros, and the detailed
route took them further round than their global routes. The extracted layout
also had nine pins at or over their slew or capacitance limits.

The final stage now repairs on extracted wires before fill
(the layout tool's routed repair, in a hook). One round resized 20 cells, swapped the inputs of
6, added 2 buffers for slew and 4 for hold, and routed the changes again:

====================== ========= =========
Figure (func)          Before    After
====================== ========= =========
worst setup slack (ps) -51.7     +6.3
setup TNS (ps)         -206.4    0.0
worst hold slack (ps)  +6.2      +6.2
pins over limits       9         0
router violations      0         0
cell area (um2)        21,021    21,022
====================== ========= =========

These are the layout tool's own extraction and the ``func`` mode alone.
