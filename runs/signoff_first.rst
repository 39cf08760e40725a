First whole sign-off run
========================

The first whole run of ``signoff run signoff/dir_slice.toml`` read the routed
layout of the netlist synthesized before the protocol revision, while the RTL
had already moved on. It was stopped after 45 minutes, once the layout checks
had reported, to free the machine for the rebuild on the current RTL. DRC,
clocks, sdc, constrained, exceptions, gatesim, goals and record had not
reported by then.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 582 s
   PASS  grid         7 of 7 items passed, 737 s
   PASS  placement    4 of 4 items passed, 988 s
   PASS  macros       15 of 15 items passed, 2337 s
   PASS  routing      6 of 6 items passed, 2506 s
   PASS  slack        96 of 96 items passed, 2651 s
   PASS  corners      17 of 17 items passed, 2651 s
   ERROR rtl          ... final.v:222206: ERROR: Cannot add cell `\clock_macro_u_dir0_u_macro_clk'
         because a signal with the same name was already created
   FAIL  parasitics   15 of 58218 loaded nets have no or partial parasitics:
         clock_macro_u_dir0_u_macro_clk, ...
   FAIL  electrical   port_buffers: 169 ports meet logic with no buffer or pad between

The netlist reader refused the final netlist, because the clock tree stage
gave each macro's clock buffer and the net that it drives the same name. The
same clash left those 15 nets without parasitics. The stage now names the net
with a ``_net`` suffix. rtl, structure, crossings, equiv, power and ir could
not run for this reason and are still to be judged.

The port buffers were missing because repair at placement had taken the
buffers that synthesis put at the ports. ``buffer_ports`` now runs at the
start of the clock tree stage (``port_buffers.rst``).

The mutants and coverage checks failed because the protocol run of the
testbench still failed on that RTL. All ten runs pass on the revised RTL.

========================= ===================== =========================
Item                      First run             Fix
========================= ===================== =========================
netlist read by sign-off  refused (name clash)  net renamed
loaded nets without RC    15                    net renamed
ports without a buffer    169                   ``buffer_ports`` at CTS
setup and hold, 96 items  all met               none needed
========================= ===================== =========================
