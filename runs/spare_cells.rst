Spare cells in the floorplan
============================

The floorplan stage now places 51 groups of 17 spare cells (specification,
section Spare cells). The layout was built with them from synthesis to GDS
and compared with a build of the same flow without them, at commit
``b8d4ad7``. Both start from the same synthesized netlist of the release 1.2
RTL (SHA-1 ``82e0255d``), so the differences come from the spares and from
the placement that flows around them.

============================================ ============== ===============
Figure                                       Without spares With spares
============================================ ============== ===============
placed function cells, floorplan check       64,961         64,567
spare cells                                  none           867 in 51 groups
SLVT share of the function cells             13.0%          11.8%
standard-cell area, routed, spares aside     9,570.0 um2    9,599.1 um2
spare-cell area                              none           68.4 um2
filled share of the core, floorplan check    53.83%         53.83% (54.00%
                                                            with spares)
setup and hold, detailed placement           +23.0, -4.4 ps +29.0, -4.2 ps
setup and hold after the tree                +0.4, +2.9 ps  +3.0, +1.1 ps
setup and hold, final layout                 +2.1, +6.6 ps  +5.3, +7.7 ps
router violations                            0              0
clock insertion at SS, ``make check-clock``  299.5 ps       315.8 ps
clock skew at SS, ``make check-clock``       67.6 ps        66.2 ps
============================================ ============== ===============

Sign-off (``slack``, ``electrical``, ``placement`` and ``routing``) passed on
the layout with spares, with setup at +22.4 ps and hold at +7.2 ps over all
modes and corners. None of the four checks names a spare cell. The clock tree
is 16 ps later on the layout with spares, with registers from 279.2 to
315.8 ps against 259.3 to 299.5 ps, and its skew is unchanged. The cause was
not traced, and the insertion stays 34 ps inside its limit.

Scan stitching gave the same chains as the build without spares (16 of 734 and
735 flops, 4 lockup latches) and removed the same 368 tie cells. The spares
and their tie nets are equal in the floorplan, stitched and placed DEFs.

The dont_touch that every stage sets on the spares is needed. The detailed
placement stage was run again on the same stitched layout with the setting
taken out, and its electrical repair gave 1,377 spare inputs a tie cell of
their own, as it had once done to the shift inputs
(``runs/scan_tie_fanout.rst``). The layout then held 2,092 tie cells instead
of 715, and the spare tie nets lost most of their loads. With the setting,
repair reports the 102 spare tie outputs as held and leaves them.

The new floorplan checks were seen to fail. On the final layout without spares
the check finds no spare cell and fails both of its ``spares`` items, and the
wrong settings of ``make check-floorplan-negative`` now also fail
``settings:spare_vt`` (7 failures in all).

``make flow-ci`` passed: the constraint checks of all four modes, and the
equivalence proof of the stitched netlist, to which the spares are cells
without loads. The early sign-off run on the stitched layout passed ``lock``,
``placement`` (taps), ``sdc``, ``constrained`` and ``exceptions``.

Not run on this layout: the whole sign-off (among others ``structure``,
``equiv``, ``gatesim``, ``drc``, ``lvs``, ``antenna``, ``power`` and ``ir``),
the scan, BIST and reset simulations of the netlist, and the ECO flow, whose
change here was only read for syntax. The keep on the ``u_version_bit`` tie
cells matches nothing until the RTL carries them.
