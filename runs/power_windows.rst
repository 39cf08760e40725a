Power over the sustained windows
================================

Static IR drop is judged at the power of one bench run, and its limit was set
for back-to-back lookups and for the BIST run on all twelve macros. Sign-off
had taken the lookup workload over its whole run, lone requests, request pairs,
the response phase and the quiet waits included, and the project's own script
had taken the memory test over 4,000 cycles of its march. The two figures were
therefore not taken alike.

Each run now prints the start and end of its sustained phase, and sign-off's
power check takes the activity between them (``doc/verification.rst``, Power
windows). The back-to-back phase of the workload was doubled to 2,400
requests, which gives a window of about 4,400 cycles at the full issue rate.
The comparison of the two runs uses sign-off's own check for both, with
``-D`` for the run, mode and window, in place of the project's VCD script.

Both runs were made on the previous layout, the routed database of
``runs/signoff_fourth.rst``, with ``make check-power-workloads`` and a copy of
``signoff/dir_slice.toml`` whose files name that database (``POWER_CONFIG``,
``POWER_LAYOUT``). The figures below are from that layout only. The final
figures will come from the next layout.

.. code-block:: text

   PASS  power        4 of 4 items passed, 803 s
   figures: power_mw=94.619
   PASS  power        4 of 4 items passed, 821 s
   figures: power_mw=94.913
   test=workload in mode func, 1604.9 to 6495.4 ns (4890.6 ns): 94.62 mW
   test=bist in mode bist, 10681.0 to 16650.2 ns (5969.2 ns): 94.91 mW
   POWER PASS: test=bist, which [power] names, is the heavier by 1.003 times

``make check-power-workloads-negative`` on the same reports ended with
``the comparison refused the two powers swapped``.

=================================== ============== ================ ===========
Run                                 Mode           Window (ns)      Power (mW)
=================================== ============== ================ ===========
lookup workload, whole run, before  ``func``       0 to 6,279.7     93.25
lookup workload, window             ``func``       1,604.9 to       94.62
                                                   6,495.4
memory test, window                 ``bist``       10,681.0 to      94.91
                                                   16,650.2
=================================== ============== ================ ===========

The macros, taken from Liberty and the limits file, give 77.1 mW of both
windows. The march switches more logic (8.44 against 7.50 mW of switching
power) and its clock power is lower (5.95 against 6.09 mW), so the memory test
is the heavier by 0.3%. ``signoff/dir_slice.toml`` therefore names
``test=bist`` in mode ``bist`` with the march window for ``[power]``, and the
IR check judges the drop at that run. The margin is small, so the comparison
must be repeated on every new layout.

The runs above read the project's ``fakeram7_256x32`` model and the kit's
``fakeram_256x128`` model as sign-off corrects it, since the project's own
model of that macro came later. An earlier pair of runs with ``signoff run
COPY --only power`` and the same ``-D`` values, on the kit's models of both,
gave the same two figures to the last digit. With the project's models of both
fakerams and the longer workload, ``signoff run COPY --only gatesim`` on the
same layout's synthesized and final netlists passed 20 of 20 items.

The IR check itself was not run at the new power on this layout.

On the final layout (commit ``9395f47``, with the reset selection and the new
grid), ``make check-power-workloads`` gave:

.. code-block:: text

   test=workload in mode func, 1604.9 to 6495.4 ns (4890.6 ns): 96.74 mW
   test=bist in mode bist, 10681.0 to 16650.2 ns (5969.2 ns): 98.31 mW
   POWER PASS: test=bist, which [power] names, is the heavier by 1.016 times

The memory test stays the heavier, now by 1.6%, so sign-off's ``[power]``
keeps naming it. Both powers rose by about 2 mW from the previous layout.
