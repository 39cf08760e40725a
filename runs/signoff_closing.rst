Whole sign-off run on the closing layout
========================================

The closing layout carries every change of the closure review: the reset
selection of RF-1, the grid under the bump map, the power windows of both
sustained workloads, the failing-memory bench and the scan enable repair.
It was built by ``make final gds`` at commit ``9395f47`` and judged by the
whole sign-off run with the locked limits, the die area goal included, at
commit ``579eb2b``, whose later changes touch no input of the layout:

.. code-block:: text

   signoff run signoff/dir_slice.toml --record --out build/signoff/dir_slice -j 8
   ...
   PASS  power        4 of 4 items passed
           note: activity is counted from 10681 to 16650.2 ns of the run's 42742.2
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   PASS  exceptions   3 of 3 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dir_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 66 minutes at eight threads. ``signoff/pending`` was empty. No check
failed, so there was nothing to burn down. The two failures met on the way,
the IR drop fed from the bumps and the slew of the scan enable tree, are in
``runs/ir_bump_feed.rst`` and ``runs/scan_enable_slew.rst``.

================================ ===================== =====================
Figure                           Layout of ``b2e1572`` Closing layout
================================ ===================== =====================
setup slack, SS (ps)             +9.9                  +11.2
hold slack, FF (ps)              +4.9                  +6.4
power (mW)                       93.25, whole lookup   98.31, memory test
                                 workload              over its march
IR drop, VDD                     1.40%, strap feed     1.70%, bump feed,
                                                       11.9 mV at u_pay2
IR drop, VSS                     1.37%, strap feed     1.08%, bump feed,
                                                       7.6 mV at u_pay0
synthesized cells                55,964                57,632
cell area (um2)                  9,650.98              9,718.05
exceptions                       12                    15
DRC markers judged               0                     0
mutants, main bench              27 of 30, 19 of 20    27 of 30, 19 of 20
mutants, with the extra bench                          29 of 30, 19 of 20
coverage, lines and branches     98.6%, 97.2%          98.6%, 97.2%
================================ ===================== =====================

The exceptions check lists the two multicycle lines of the capture mode as
needing the project's proof or assertion. The scan reset testbench asserts
that no capture edge comes sooner than two core periods after a reset
change (``runs/reset_bypass.rst``).

Not run here: the DRC deck saw 87 of the die's 435 windows, and no check
covers the SRAMs beyond their typical-only views.
