Reset bypass in scan test
=========================

The RTL of commit ``71a0dd5`` passes the core and control resets around their
synchronizers while ``test_mode`` is high (design review case RF-1). It was
built through detailed placement with the constraints of commit ``8a52ea4``,
and the paths from the reset ports were reported on the placed design in each
mode, with estimated parasitics and ideal clocks, setup at the slow corner and
hold at the fast one.

The first form of the selection was a plain multiplexer in ``ds_reset_sync``.
Synthesis mapped it, together with the inverter behind it, to an ``OA222``
whose third term ORs the port with the synchronizer output. With
``test_mode`` at 0 that term cannot switch the output, but case analysis does
not see this, so in functional mode the reset bound of 1,111 ps from
``core_rst_n`` reached past the synchronizers, to the AXI ready outputs among
others:

.. code-block:: text

     8.2 v core_rst_n (in)
    33.4 v _067228_/Y (AND2x4_ASAP7_75t_SL)
    82.6 ^ _067230_/Y (OA222x2_ASAP7_75t_SL)
   124.1 v axi_awready (out)
   -13.1   slack (VIOLATED)

The selection is now an ``INVx1`` and an ``AO22x1`` instantiated in the RTL,
which synthesis keeps. In functional mode the paths from both ports end at
the synchronizers (recovery +911.0 ps) and at the selection's port input,
where case analysis stops them. In shift and capture the only paths from the
synchronizer flops end at their own second stage.

In capture the reset trees take about 1 ns from the port, which with the
500 ps input budget does not fit in one core cycle. Capture gives a reset
change two core cycles:

============================================== ========= ==========
Path in capture, slack (ps)                    One cycle Two cycles
============================================== ========= ==========
``core_rst_n`` to ``u_core.u_pending``, setup  -460.4    +650.6
``core_rst_n`` to ``axi_wready``, setup        -648.4    +462.6
``ctrl_rst_n`` to ``u_regs.irq_enable``, setup -113.8    +997.2
``ctrl_rst_n`` to ``axi_wready``, setup        -667.4    +443.6
recovery at the synchronizers                  +381.0    +1,492.0
``core_rst_n``, hold                           +72.4     +72.4
``ctrl_rst_n``, hold                           +52.5     +52.5
============================================== ========= ==========

The early sign-off run on the stitched layout passes its sdc, constrained
and exceptions checks, once the two ports have the scan ports' input budget
in the test modes. It lists the two multicycle paths as needing the project's
proof or assertion, which the scan reset testbench gives:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 560 s
           note: not proved here, and so in need of the project's proof or assertion: the
           multicycle paths, or false paths inside one clock, at constraints/dir_slice.sdc:127
           from constraints/dir_slice.sdc:110, constraints/dir_slice.sdc:128 from ...
   PASS  sdc          39 of 39 items passed, 562 s

In shift every setup slack from the ports is above +5,700 ps and hold is as
in capture. Removal at the synchronizer flops was -12.5 ps and -14.1 ps in
both test modes on the build with the plain multiplexer, and is no longer
checked there. Functional setup after detailed placement is +21.0 ps, against
+20.5 ps for the frozen RTL.

Synthesis now gates the clocks of fewer registers:

============================ =========== ===========
Figure                       Frozen RTL  Bypass
============================ =========== ===========
clock gates                  1,113       667
register bits behind a gate  6,035       3,731
synthesized cells            55,976      57,644
synthesized area (um2)       20,162.0    20,231.9
``scan_en`` pins             12,854      12,408
lockup latches               2           3
============================ =========== ===========

The lost gates are on registers with a synchronous reset and an enable,
mostly the pending table's address, tag, source and command fields.
Synthesis keeps the enable multiplexer of a register whose reset is not
timed, and the reset of these registers now also depends on ``test_mode``,
which has only case analysis, and on the reset ports, which have the
asynchronous bound in functional mode. A trial synthesis with both timed as
data on ``core_clk`` and no bound gave 1,113 gates again, but those
constraints are wrong for functional use and were not kept. The effect on
power has not been measured.

Not run on this RTL: the clock tree, routing and the final layout, the views,
the whole sign-off run and the netlist checks on a final netlist. The
sign-off crossings check, which would judge the new crossing entries, reads
the final netlist and so was not run either.
