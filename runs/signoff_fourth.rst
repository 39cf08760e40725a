Sign-off pass on the frozen layout
==================================

With the pending list empty, a second whole run of
``signoff run signoff/dir_slice.toml`` on the same layout as
``signoff_third.rst`` (frozen RTL of commit ``e9ce393``, layout scripts of
commit ``34c534b``, at commit ``b2e1572``) took 57 minutes at
eight jobs and ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=93.251 period_ns=1.111 setup_slack_ns=0.009909 hold_slack_ns=0.004859 ...
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the third run: setup +9.9 ps at SS, hold +4.9 ps
at FF, IR drop 1.40% (9.79 mV), power 93.3 mW on the lookup workload, no DRC
marker beyond the stock classes on the 87 windows drawn, 98.6% of lines and
97.2% of branches covered, and 27 of 30 and 18 of 20 mutants caught. The
record check compared its main figures with ``runs/signoff.csv``.

The testbench's wait-target case was then extended so that it also catches
mutant 104 (commit ``27b9f71``). The layout does not depend on the
testbench, so only the checks that read it were run again, with
``--only design,bench,coverage,mutants,gatesim,power,goals``:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed

Mutants now stand at 27 of 30 and 19 of 20. The survivors are 5 and 15 in
the BIST result logic and 29 and 97, which are equivalent
(``doc/verification.rst``).

Finally ``make signoff`` ran in a clean checkout of commit ``a3f5352``, with
``build/`` empty. It rebuilt every stage, and the final netlist came out
identical to the one above. The whole run and
the project's own checks all passed:

.. code-block:: text

   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lookup workload 92.6 mW, memory test 90.3 mW
   POWER PASS: the lookup workload is the heavier, by 1.025 times
   13 passed, 0 failed
   real    84m7.324s
