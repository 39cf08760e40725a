Slew on the scan enable tree
============================

The first layout with the reset selection (commit ``602d45f``, with the new
grid) passed ``structure``, ``crossings`` and ``slack``, but sign-off's
electrical check failed in every mode at SS and TT:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 4 pins over; worst load_slew1/A 0.4375 ns (at most 0.32),
                     scan_enable_buffer_562/A 0.4277 ns (at most 0.32)

All four pins are on ``scan_enable_top``, the net from the root buffer beside
the ``scan_en`` port to the top buffers of the enable tree, which spans the
die. The functional constraints hold ``scan_en`` at 0, so the timer gives the
whole tree constant values and no slews, and the repair steps of the flow
never saw it. The root buffer and one repair buffer from an earlier stage
were all it had.

The route and final stages now release the case analysis on ``scan_en``
after reading the constraints. Repair then buffers the top net, and also
times the shift paths through the scan muxes, which needed no new buffers.

==================================== =========== ===========
Sign-off, ``--only electrical,slack`` Before      After
==================================== =========== ===========
worst slew, func SS (ns)             0.4375      within 0.32
electrical items passed              17 of 25    25 of 25
worst setup (ps)                                 +11.2
worst hold (ps)                                  +6.4
flow's final setup / hold (ps)       +5.4 / +7.0 +6.0 / +6.8
==================================== =========== ===========

The slack of the first layout was not printed by the partial run that found
the slew misses, since the check groups ran together and only the failure
lines were kept.
