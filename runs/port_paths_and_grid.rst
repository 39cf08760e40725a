Remote input paths and the M7 straps
====================================

The first layout of the RTL that follows model finding M-8 also had M7
straps in the grid. Its final stage ended at -32.8 ps, and sign-off's slack
and electrical checks of that layout failed:

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.030582 ns (at least 0), xb_rreq_data[41] to
                u_core.u_out_port.reserved[10]$_SDFF_PP0_/D; 56 of 25682 endpoints miss, by 0.2218 ns in all
   FAIL  electrical  slew/func/SS: 2 pins over; worst scan_enable_buffer_583/A 0.3812 ns (at most 0.32)

Every failing path started at the remote input. The input budget leaves
611 ps after the mean clock arrival, and the path spent about 550 ps of it
in logic: the home-field compare of the address, the check of a probe's
source against that field (an XOR), the stage P arbitration, and at the end
the output queue's reservation count, a four-bit adder whose carry chain
took the late reserve bits at its bottom.

.. code-block:: text

     0.7620 v input external delay
     0.9286 ^ _087254_/Y (XOR2xp5_ASAP7_75t_SL)
     1.2502 ^ _100282_/CON (FAx1_ASAP7_75t_SL)
     1.2914 ^ _100284_/SN (FAx1_ASAP7_75t_SL)
     1.3147 ^ u_core.u_out_port.reserved[10]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
    -0.0306   slack (VIOLATED)

Two RTL changes followed. Probes from a remote home now always spend a cycle
in their input queue, so the source check no longer reaches issue in the
cycle of arrival. The reservation count is formed early as the settled count,
and the late reserve bits only choose among it and its sums with one and two.
Neither changes throughput, and all ten testbench runs pass unchanged.

The slew miss was on the net from a repair buffer at the ``scan_en`` port to
the top buffers of the scan enable tree. Scan stitching now puts a BUFx12f
root beside the port, so the port's driver sees one load.

The same layout's floorplan check counted scan chain 13 as broken, because
repair had put a CKINVDCx20 on it and the check followed only buffers and
plain inverters. It now follows clock inverters too.

The flow's own figures, slow corner, ``func``:

============================= ============ ============
Stage                         Before       After
============================= ============ ============
detailed placement WNS (ps)   -59.8        +20.5
detailed placement TNS (ps)   -3,750.7     0.0
clock tree WNS (ps)           -47.3        +1.1
global route, repaired (ps)   -56.2        +12.1
final WNS (ps)                -32.8        +0.4
final TNS (ps)                -473.2       0.0
final hold (ps)               +2.3         +4.9
router violations             0            0
============================= ============ ============

The M7 straps were added because M6 and M8 both run east to west. The grid
had connected them only where an M6 strap happened to lie under an M8 strap,
through via stacks whose M7 landings spanned the core (282.42 um, the
M7.W.2 markers of the earlier run) and which gave the payload register
files 8.78% of drop on VDD and 17.8% on VSS. The sign-off figures of the
layout with the straps are in ``signoff_third.rst``.
