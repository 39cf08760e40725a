Hold of the reset ports in the scan modes
=========================================

The first base layout of the rolled-in RTL (commit ``b8d4ad7``, no spares)
met the flow's own timing (setup +2.1 ps, hold +6.6 ps) but missed hold in
sign-off by 3.4 ps at FF, in the shift and capture modes only:

.. code-block:: text

   signoff run signoff/dir_slice.toml --only slack,electrical,clocks -j 4
   FAIL  slack        94 of 96 items passed
           fail hold/shift/FF: -0.003429 ns (at least 0), ctrl_rst_n to
             u_ctrl_reset_sync.g_bypass.g_stage.stage_out_n$_DFF_P_/D; 1 of 25747 endpoints miss
           fail hold/capture/FF: -0.003429 ns (at least 0), ctrl_rst_n to ...

While ``test_mode`` is high, ``ctrl_rst_n`` passes its synchronizer and
reaches the reset stage as data, through the port buffer and the bypass
selection (45 ps). Its budget starts at the core registers' mean clock
arrival (163 ps), and the stage sits on the control clock tree, which
reaches it 32 ps later (195 ps). Every layout stage repairs with the
functional constraints, where ``test_mode`` is low and the reset ports have no
hold check, so no stage saw the path. Release 1.1 met it by 6.9 ps by chance.

A stage of its own, ``flow/reset_hold.tcl``, now runs after the clock tree
with the capture constraints, every hold path except those from the two reset
ports set false, and a margin of 15 ps for the change from placement
estimates to routed wires. It repairs only those paths and leaves the rest to
the functional repairs. On the release 1.3 layout it lifted them from -0.3 ps
to +16.9 ps at placement with two hold buffers, and sign-off passed hold in
every mode at +5.2 ps, its worst path now elsewhere.

================================ ============== ==============
Figure                           Before         After
================================ ============== ==============
reset port hold at FF, shift     -3.4 ps        met
sign-off worst hold              -3.4 ps        +5.2 ps
hold buffers added by the stage  none           2
================================ ============== ==============

The two layouts differ in more than the stage (the release 1.3 RTL, the
spares and the frozen pins), so the table shows only that the paths are met,
not by how much the stage alone moved them at sign-off.
