Port paths after the clock tree
===============================

The first tree with repair missed setup by 12.9 ps (TNS -33.9 ps) in
``func`` at the slow corner, where the placement had met with 12.3 ps to
spare. Every failing path ran from a crossbar input to a register:

.. code-block:: text

   Startpoint: xb_rreq_data[29] (input port clocked by core_clk)
   Endpoint: u_core.u_out_port.reserved[11]$_SDFF_PP0_
                         304.4  304.4   clock network delay (propagated)
                         500.0  804.4 v input external delay
                               1340.5   data arrival time
                         259.3 1370.3   clock network delay (propagated)
                           0.0 1340.3   clock reconvergence pessimism
                                -12.9   slack (VIOLATED)

Once the tree is built, the input delays count from the register nearest the
mean arrival (``at_mean_arrival``). The launch then takes that register's
latency with the late derate and the capture takes its own with the early
one. On a tree of about 290 ps the derates alone cost 29 ps, and the capture
registers of these paths sit about 15 ps before the mean. Placement, with
ideal clocks, saw neither.

The repair had stopped on its own price of area, with 13,124 um2 free in the
core (155% of the cell area). The stage now repairs with area priced at 10%
for 1% of the period (``area_per_period``), and the repair moved 22 registers
to later leaves of the tree within the skew limit.

====================== ========= =========
Figure (func, slow)    Before    After
====================== ========= =========
worst setup slack (ps) -12.9     +0.7
setup TNS (ps)         -33.9     0.0
worst hold slack (ps)  +2.8      +2.1
hold buffers           883       836
cell area (um2)        20,814    20,806
====================== ========= =========

Both runs were on the 10,466-flop netlist. On the current one the stage ends
at +2.4 ps of setup and +1.8 ps of hold. Only ``func`` is repaired; the other
modes are left to the timing sign-off.
