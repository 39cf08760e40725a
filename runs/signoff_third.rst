Whole sign-off run on the frozen layout
=======================================

The whole run of ``signoff run signoff/dir_slice.toml --record`` read the
layout that ``make final gds`` built from the frozen RTL (commit ``e9ce393``)
with the M7 straps, the scan enable root and the flow of commit ``cba3662``.
It took 54 minutes at eight jobs. Every check that judged the design passed:

.. code-block:: text

   PASS  slack        96 of 96 items passed
   PASS  electrical   25 of 25 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          39 of 39 items passed
   PASS  constrained  33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row dir_slice:ir: remove the row
   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row dir_slice:rtl: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row dir_slice:drc: remove the row
   SIGNOFF FAIL dir_slice (not signed off): 25 passed; failed: rtl, ir, drc

The three failures are the pending rows of the earlier run, which no longer
matched a failure. The rows were removed, and a second whole run with an
empty pending list followed (below). This run wrote ``runs/signoff.csv``
with the record option. ``levels``, ``faults``, ``rebuilt`` and ``frozen``
had nothing to judge, and the kit has no antenna rules.

====================== ======================= =======================
Figure                 Earlier run (b9058f9)   This run
====================== ======================= =======================
setup slack (SS)       met                     +9.9 ps
hold slack (FF)        met                     +4.9 ps
IR drop VDD            8.78% (61.4 mV)         1.40% (9.79 mV)
IR drop VSS            17.8% (125 mV)          1.37% (9.58 mV)
DRC markers judged     9 M7.W.2, 3 V0.M1.AUX.3 0
power (lookup run)     not read                93.3 mW
lines, branches        met                     98.6%, 97.2%
mutants                27 of 30, 18 of 20      27 of 30, 18 of 20
placed cells           65,378                  65,836
wire length            not read                779,868 um
====================== ======================= =======================

The worst drop of both rails is now at ``u_pay1`` (257.99, 106.08), where it
was before, but the register files reach the M8 and M9 mesh through the M7
straps. The DRC deck ran on 87 of the die's 435 windows, as the sign-off
command draws them, and 76,794 markers in 18 rules that stock blocks also
break were not judged.

The power of the memory test was measured by ``make check-power-workloads``
on the same netlist: 90.3 mW, against 92.6 mW for the lookup workload by the
same script, so static drop is judged at the lookup workload as sign-off does
(the lock's 2.4% is 3% at 1.25 times that power).

Mutants that survive are the same five as before. Two are in the BIST result
logic and need a failing memory, which the models do not give. The
stored-command bit (29) and the replay flag in the op register (97) cannot
change behaviour, because no command held in the table has bit 2 set and a
replay writes back the op it read. Mutant 104, a wait target overwritten by
another operation's squash, is not caught yet.
