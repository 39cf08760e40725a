Clock tree from the southeast corner
====================================

The floorplan places ``core_clk`` on the south edge near the southeast
corner. Two ways of building the core tree from that pin were tried on the
placement of the 10,466-flop netlist, with the macros' clock pins taken off
the tree in both.

In the first, the port drove two trunk buffers at the entry, one for the
sinks below the top of the way macros (1,557 pins) and one for the north band
(4,468 pins), and the tree builder was given the two trunk nets and the
control gate's output as separate roots. Each tree came out balanced in
itself, but nothing balanced them against each other:

.. code-block:: text

   Clock net "clock_trunk_south"  Latency 204.4 - 214.3 ps, skew 9.9 ps
   Clock net "clock_trunk_north"  Latency 225.4 - 245.6 ps, skew 20.1 ps
   Clock net "_011854_"           Latency 161.0 - 164.6 ps, skew 3.6 ps
   By the timer the registers of core_clk lie 82.7 ps apart
   By the timer the registers of ctrl_clk lie 96.3 ps apart

The control registers sit behind a second tree below the control gate, so
their latency was the north tree's plus 161 ps, up to 473 ps with derates.

In the second, the builder got the whole clock from the port. It ran one
buffered trunk from the entry to the middle of the core and split there, and
balanced the gated and free branches together, the control gate included.

======================================= =================== ===============
Figure (placement estimate, slow)       Split at the entry  Builder's tree
======================================= =================== ===============
core tree latency, builder (ps)         204 to 246          274 to 296
core registers apart, timer (ps)        82.7                61.6
control registers, latest (ps)          473                 309
clock buffers                           449                 247
======================================= =================== ===============

The flow keeps the builder's tree, with its skew bound set so that it cannot
spend skew on timing. The nets of its trunk (those that drive only clock
buffers and span more than 50 um) are routed on M6 and M7, and the macros are
hung on the tree afterwards, each through a buffer of its own.

Clock gates
-----------

The builder resizes the clock gates by load and took the sizes from every
library: of 950 gates, 861 came out LVT and 71 RVT. The RVT and LVT gates
are now barred in every stage from the tree on, and all 950 are SLVT.

Macro clocks
------------

Each macro's buffer is placed beside its clock pin and joined to the tree net
whose arrival gives the wanted latency. The target is the mean late arrival
of the registers within 30 um of the pin, 40 ps earlier for the way macros.
The driver is chosen three times and the buffer's size last. On the
10,688-flop netlist (``build/flow/cts/run.log``):

================= ========== ===========
Macro pin         Target ps  Arrival ps
================= ========== ===========
u_dir0 clk        241.5      245.2
u_dir1 clk        241.0      242.6
u_dir2 clk        239.2      236.9
u_dir3 clk        240.5      241.5
u_tag0 clk        239.7      238.4
u_tag1 clk        239.6      235.1
u_tag2 clk        240.5      241.6
u_tag3 clk        241.3      250.2
u_repl clk        276.1      274.3
u_pay0 rclk/wclk  281.8      273.8/274.8
u_pay1 rclk/wclk  281.4      279.8/280.5
u_pay2 rclk/wclk  281.0      282.7/283.6
================= ========== ===========

The trial trees were built on the earlier netlist, and the split tree was not
repaired or routed.

After routing, with buffers at the ports (``scripts/clock_report.tcl`` on the
extracted layout, late arrivals at the slow corner):

========================================= ==========
Figure                                    Value
========================================= ==========
insertion, latest register (ps)           280.2
registers, earliest to latest (ps)        243.4 to 280.2
way macros against the registers' mean    -32 to -50
other macros against the registers' mean  -6 to -13
skew, registers and macro pins (ps)       68.8
========================================= ==========
