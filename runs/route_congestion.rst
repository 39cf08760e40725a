Congestion over the way macros
==============================

The first global route of the tree's database ended without overflow, but
warned that part of the die asked for more than the detailed router could
use:

.. code-block:: text

   [INFO GRT-9011] Tightest area (114.0, 17.1) (116.3, 19.4) um: 124% of what detailed
   routing can fill; 9.6% of the die is above 100%.
   [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to
   150% near (124.3, 79.8) um.

Both places lie over ``u_dir3``. The macros block M1 to M4, and M5 carries
the macro grid's straps at 2.16 um, so M6 is the only horizontal layer left
over the macro row. The detailed route fell from 17,069 violations to about
200 in nine minutes and then stalled there, nearly all of them shorts and
spacing faults on M6 over ``u_dir3``:

.. code-block:: text

   violation type: Short
       srcs: net:net729 net:_015249_
       bbox = (111.6690, 67.5840) - (111.7230, 67.6160) on Layer M6

Two reserves were tried at global route, so that the router would send the
row's east-west nets through the band above the macros:

=============================== =========== ============== ================
Global route                    No reserve  0.25, M2 to M7 0.4 on M6 over
                                                           the macros
=============================== =========== ============== ================
overflow against the reserve    0           2,911 tracks   3,480 tracks
die over detailed capacity      9.6%        2.0%           3.0%
worst setup slack (ps)          -76.4       -62.3          -112.5
=============================== =========== ============== ================

Neither reserve left room for the nets, which have nowhere else to go, and
both made the detours that cost setup. The flow routes without a reserve and
gives the detailed router up to 40 minutes (``route_time_limit``). Left to
run, it fell to 26 violations after fourteen iterations, started again on
more tracks and ended clean:

.. code-block:: text

   Number of violations = 26
   Number of violations = 641
   Number of violations = 3007
   Number of violations = 51
   Number of violations = 0
   cpu time = 01:04:52, elapsed time = 00:23:20

The stage took 25 minutes on 8 threads, 23 of them in the detailed route.
The first clean route was lost because the fillers of the same session
failed (``DPL-0050``, no filler for the LVT rows), so fill now runs in the
final stage with fillers of all three threshold voltages, and the routed
database is written first.
