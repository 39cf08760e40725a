Power recovery
==============

The block's power over a sustained workload is mostly that of its twelve
macros. Of the remainder, the registers draw the largest share, and in release
1.0 they are gated less than before, because synthesis does not gate a
register whose synchronous reset depends on ``test_mode``
(``runs/reset_bypass.rst``, ``runs/clock_gating.rst``). Release 1.1 takes the
resets from a flop behind the selection and removes the reset of the datapath
fields, so that the clock gates return. Both columns were measured with the
same commands, which take the layout as a variable.

Release 1.0
-----------

Every figure in this section comes from the layout of release 1.0, the build
of a clean checkout of commit ``a1f3a52`` (``runs/release_1.0.rst``, section
make signoff from a clean checkout). Its final netlist and DEF are those of
the release sign-off run. The checkout was only read, and every command below
wrote into a build folder of its own. ``REL`` stands for the checkout in the
commands.

Power of the sustained workloads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both workloads were run with sign-off's own power check over the windows that
their runs print (``runs/power_windows.rst``). ``POWER_CONFIG`` was a copy of
``signoff/dir_slice.toml`` whose ``synth``, ``def`` and ``gds`` name the
release build, and the two runs took three threads each, side by side:

.. code-block:: text

   make -j2 check-power-workloads THREADS=3 POWER_CONFIG=build/rel_power.toml \
       POWER_LAYOUT=REL/build/flow/final/dir_slice.def POWER_BUILD=build/power
   PASS  power        4 of 4 items passed, 698 s
   figures: power_mw=96.737
   PASS  power        4 of 4 items passed, 716 s
   figures: power_mw=98.307
   test=workload in mode func, 1604.9 to 6495.4 ns (4890.6 ns): 96.74 mW
   test=bist in mode bist, 10681.0 to 16650.2 ns (5969.2 ns): 98.31 mW
   POWER PASS: test=bist, which [power] names, is the heavier by 1.016 times

The make took 12 minutes. Both figures equal those of
``runs/power_windows.rst`` on the same layout. ``make
check-power-workloads-negative`` on these reports ended with ``the
comparison refused the two powers swapped``.

``make power-split`` sums the instance table of each run
(``power/instances.tsv``) by group of cells. Clock tree cells are the
buffers and inverters found by walking back from every clock pin of the
routed netlist through buffers, inverters and clock gates. They are the 374
clock tree buffers, the 15 macro clock buffers and the synthesized inverter
that clocks the TAP's falling-edge registers. Tie, fill, tap and endcap cells
draw under 0.001 mW in either run.

.. code-block:: text

   make power-split POWER_BUILD=build/power
   make power-split-negative POWER_BUILD=build/power

============================================ ======= ============ ===========
Group (mW)                                   Cells   Lookups      Memory test
                                                     (``func``)   (``bist``)
============================================ ======= ============ ===========
clock tree buffers and inverters             390     5.466        5.466
clock gates (ICG)                            668     0.553        0.479
registers, scan flops and lockup latches     11,882  9.727        9.387
combinational logic                          53,223  4.117        6.118
tie, fill, tap and endcap cells              527,680 0.000        0.000
macros, from their Liberty models            12      38.873       38.857
macros, added from the limits file           12      38.000       38.000
total                                                96.737       98.307
standard cells alone                                 19.863       21.450
============================================ ======= ============ ===========

The instance sums meet the report's groups to 0.0001 mW in both runs, with
clock tree and clock gates against ``clock_power_mw``, registers against
``sequential_power_mw`` and the logic, tie and physical cells against
``combinational_power_mw``. The exception is ``macro_power_mw`` (76.873 and
76.857 mW), which is 38.000 mW above the macros' rows because sign-off adds
``power.macro_mw`` of ``signoff/dir_slice.limits.toml`` for each macro: 4.0
mW for each of the eight ``fakeram_256x128`` and 1.5 mW for the
``fakeram7_256x32`` and each of the three ``fakeregfile_64x64``. That figure
does not depend on activity, so it cannot change between the two releases.
The script adds it and must meet ``power_mw`` within 0.01 mW, and it met it
to the last printed digit. ``make power-split-negative`` removed the row of
``u_dir0.u_macro`` from the lookups' table and was refused (90.047 against
96.737 mW).

Of the 9.73 mW in the registers during the lookups, 9.49 mW is internal
power, which includes that of their clock pins, and 0.23 mW is switching
power.

Clock gating at synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~

The synthesis log of the release build (``flow/synth/run.log``) gives the
same clock gating note as the reset bypass entry of
``tools/excerpts/clock_gating_reset_bypass.txt``.

======================================================= =======
Figure                                                  Count
======================================================= =======
clock gates inserted by synthesis                       667
register bits behind them                               3,731
share of the 11,879 registers                           31.4%
bits left ungated in small sets                         6
bits left ungated for a late or untimed enable          48
ICG cells in the netlist, with the RTL's control gate   668
======================================================= =======

Standard cells by kind
~~~~~~~~~~~~~~~~~~~~~~

``make cell-growth`` was run with ``GROWTH_BUILD=build/growth``, a copy of
the release build's netlist of every stage, and took 27 s. Its tables equal
those of ``runs/cell_growth.rst``. The counts of class ``CORE`` below come
from ``make cell-area``, and the routed registers and clock gates from ``make
power-split``. The placed count of the floorplan check (66,163 in
``runs/cell_growth.rst``) is that of class ``CORE``, which leaves out the tie
cells.

======================================== ========= ======
Kind                                     Synthesis Routed
======================================== ========= ======
standard cells                           57,632    66,797
standard cells of class ``CORE``         57,630    66,163
registers, scan flops and lockup latches 11,879    11,882
clock gates                              668       668
setup repair buffers                     0         6,781
hold buffers                             0         1,168
electrical repair buffers                0         76
port buffers                             0         549
scan enable tree                         0         535
clock tree and macro clock buffers       0         389
tie cells                                2         634
======================================== ========= ======

Standard-cell area
~~~~~~~~~~~~~~~~~~

``make cell-area`` read the kit's LEFs and a DEF in OpenROAD (four threads,
15 s for both) and summed the master areas by LEF class. Standard cells are
the classes ``CORE``, ``CORE_TIEHIGH`` and ``CORE_TIELOW``, so taps,
endcaps, fill and macros are left out. The synthesized netlist was measured
on the floorplan DEF, which adds only the 8,255 taps and endcaps to it.

.. code-block:: text

   make cell-area AREA_DEFS="REL/build/flow/floorplan/floorplan.def REL/build/flow/final/dir_slice.def" \
       AREA_BUILD=build/area

==================== ========= =========== =====================
Layout               Cells     Area (um2)  Source
==================== ========= =========== =====================
synthesis            57,632    8,192.4     ``floorplan.def``
final layout         66,797    9,718.1     ``final/dir_slice.def``
growth               +9,165    +1,525.6    +18.6%
==================== ========= =========== =====================

The final figure equals sign-off's ``cell_area_um2``. The synthesized figure
equals synthesis's own area of 20,231.9 um2 less the 12,039.5 um2 that the
macros' Liberty models give, whereas their LEF area is 12,289.2 um2.

Timing at sign-off
~~~~~~~~~~~~~~~~~~

The slack check of the clean checkout's sign-off run passed 96 of 96 items
(``build/signoff/dir_slice/report.json`` of that build), with the same worst
figures as the release run.

======= ======== ================ ===========================================================
Check   Slack    Where            Path
======= ======== ================ ===========================================================
setup   +11.2 ps SS, ``func``     ``xb_lreq_data[36]`` to ``u_core.u_out_port.reserved[6]``
hold    +6.4 ps  FF, ``func``     ``u_core.u_pending.claimed[30]`` to
                                  ``u_core.u_pending.claimed[4]`` (scan input)
======= ======== ================ ===========================================================

The setup figure is the same in ``capture`` and ``bist``, and the hold
figure in every mode.

Not checked
~~~~~~~~~~~

The IR check was not run, and no new sign-off run was made. Both power runs
count activity from a simulation without cell delays, so glitch power is
left out, and they were made at the typical corner only. The macros' power
is what their Liberty models and the limits file state, not a measurement.
The clock tree is found in the routed netlist of the power run, so a clock
buffer that another layout names differently is still counted, but a clock
mux or any cell other than a buffer, inverter or clock gate ends the walk.

Release 1.1
-----------

Every figure in this section comes from the release 1.1 layout, built by
``make final gds`` in the working build from commit ``548fb79`` (the views and
records that follow change no layout input). The commands were those above,
run on that build with their default variables.

.. code-block:: text

   make -j2 check-power-workloads THREADS=3
   PASS  power        4 of 4 items passed, 791 s
   figures: power_mw=94.438
   PASS  power        4 of 4 items passed, 818 s
   figures: power_mw=95.131
   test=workload in mode func, 1604.9 to 6495.4 ns (4890.6 ns): 94.44 mW
   test=bist in mode bist, 10681.0 to 16650.2 ns (5969.2 ns): 95.13 mW
   POWER PASS: test=bist, which [power] names, is the heavier by 1.007 times

``make check-power-workloads-negative`` refused the two powers swapped, and
``make power-split-negative`` refused the lookups' table without
``u_dir0.u_macro`` (87.744 against 94.438 mW). The memory test stays the
heavier workload, now by 0.7%, so ``[power]`` keeps naming it and the IR
check judges the drop there.

Before and after
~~~~~~~~~~~~~~~~

===================================== =========== =========== =========== ===========
Figure                                1.0 lookups 1.1 lookups 1.0 memory  1.1 memory
                                                              test        test
===================================== =========== =========== =========== ===========
clock tree buffers and inverters (mW) 5.466       5.243       5.466       5.227
clock gates (mW)                      0.553       1.047       0.479       0.892
registers (mW)                        9.727       7.198       9.387       6.633
combinational logic (mW)              4.117       3.846       6.118       5.265
macros, Liberty (mW)                  38.873      39.104      38.857      39.113
macros, limits file (mW)              38.000      38.000      38.000      38.000
total (mW)                            96.737      94.438      98.307      95.131
standard cells alone (mW)             19.863      17.334      21.450      18.017
===================================== =========== =========== =========== ===========

====================================== =========== ===========
Figure                                 Release 1.0 Release 1.1
====================================== =========== ===========
clock gates at synthesis               667         1,148
register bits behind them              3,731       6,242
share of the registers                 31.4%       52.5%
standard cells at synthesis            57,632      55,004
standard cells routed                  66,797      64,889
standard cells of class ``CORE``       66,163      64,252
setup repair buffers                   6,781       6,428
hold buffers                           1,168       1,709
clock tree and macro clock buffers     389         543
standard-cell area at synthesis (um2)  8,192.4     8,025.8
standard-cell area routed (um2)        9,718.1     9,548.4
worst setup at SS, sign-off            +11.2 ps    +20.8 ps
worst hold at FF, sign-off             +6.4 ps     +6.9 ps
====================================== =========== ===========

The lookup workload draws 2.30 mW less (2.4%), all of it in the standard
cells, which draw 12.7% less. The registers draw 2.53 mW less, because 6,242
bits are now gated instead of 3,731, and the clock gates draw 0.49 mW more,
since there are 1,148 of them. The rest of the clock tree and the logic draw a
little less. The macros draw the same, and with the 38 mW that the limits
file gives them they are 82% of the total, which bounds what the logic can
save. The memory test draws 3.18 mW less.

The routed cells fell by 1,908 (1,911 of class ``CORE``): 2,628 fewer at
synthesis and 353 fewer setup repair buffers, against 154 more clock buffers,
541 more hold buffers, which the wider spread of the deeper gated tree costs,
and 280 fewer synthesized inverters and buffers taken out by the layout
(``make cell-growth``, ``runs/global_place_repair.rst``). The 5,145 bits without reset saved 1,406 cells at synthesis on their
own (``runs/clock_gating.rst``).

Not checked
~~~~~~~~~~~

As for release 1.0, both power runs count activity from a simulation without
cell delays, at the typical corner only, and the macros' power is what their
Liberty models and the limits file state.
