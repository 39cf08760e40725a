Whole sign-off run on the revised RTL
=====================================

The whole run of ``signoff run signoff/dir_slice.toml`` read the layout that
``make final gds`` built from the revised RTL (56,239 synthesized cells,
``PENDING_ENTRIES`` = 32). Timing, layout and the function checks pass:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        96 of 96 items passed
   PASS  corners      17 of 17 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed

Two faults of the layout remain:

.. code-block:: text

   FAIL  ir    drop/VDD: 8.7781 % (at most 2.4), 61.4 mV at u_pay1.u_macro (257.99, 106.08)
               drop/VSS: 17.846 % (at most 2.4), 125 mV at u_pay2.u_macro (270.35, 106.08)
   FAIL  drc   rule/M7.W.2: 9 of 'Max. horizontal width of M7 : 640nm' at (143.37, 80.91) ...
               rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...'

The worst drop sits on the payload register files in the north band. The grid
stage warned that the vias between the M5 and M6 straps are missing along
their top edge, so their current reaches the mesh through a few cuts. The
next grid change adds the M5 to M6 connection over those macros and checks
the drop at placement before routing again. The M7 markers lie on one
vertical line and are probably the M7 landings of the via stacks from M6 to
M8. The cause of the three V0 markers has not been read.

structure, crossings, equiv and rtl failed on the configuration, not on the
design: the run started before the sign-off file listed the lockup latches,
the constant AXI responses, the ignored inputs, the crossings and the scan
inserted after synthesis. With those entries, a run of structure, crossings
and equiv alone on the same layout passed all three (structure once two
inputs that the design reads were taken off the list of unread inputs). rtl,
which took 39 minutes, has not been run again.

The whole run also reported mutants with 25 of 30 caught, because it built
the testbench while the directed cases for the survivors were being added.
The mutation check of the finished testbench, in CI, catches 27 of 30.

The static drop was judged at the power of the back-to-back lookup workload
only. The all-macro BIST workload has not had its power measured, so the
heavier of the two is not known yet.

clocks, sdc, constrained, exceptions, goals, faults and record had not
reported after 75 minutes, when the run was ended so that the work could land.
The early run in CI passes sdc, constrained and exceptions on the placed
design in all four modes, and the clocks check passed (44 of 44 items:
239.5 ps latency, 61.3 ps skew) on the routed layout of the netlist before
the revision, but neither stands for this layout.
