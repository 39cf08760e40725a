Worst paths of the final layout
===============================

``make worst-paths`` times the routed layout in one session for each mode
and corner, with the SPEF of the hand-off views, the constraints of the mode
and propagated clocks. It gives the five worst setup paths at SS and the five
worst hold paths at FF, then the worst path of each kind of start and end
(port, register, clock gate enable, way, replacement or payload macro), each
with its depth in cells and where its ends lie on the floorplan.

The figures below come from the final layout, the one built from commit
``9395f47`` with the reset selection of design review case RF-1, the M8 and M9
mesh under the bump map and the scan enable repair. The reports were made by
``make worst-paths`` with ``WORST_DEF`` naming a copy of that layout's DEF
and ``WORST_VIEWS`` its hand-off views (``runs/abstract_timing.rst``).

In the tables slacks are in ps, places are the pin's x and y in um, cells are
the cells between the launching and the capturing pin, and the core's units
are named without ``u_core.``.

Setup at SS
-----------

The results of ``capture`` and ``bist`` equal those of ``func``, whose period
they share. ``capture`` adds one kind, the reset path from ``ctrl_rst_n`` to
``axi_arready`` with +350.5 ps. In ``shift`` the worst setup path runs from
the TAP's ``tdo`` flop to ``tap_tdo`` with +1,802.1 ps, and the paths from the
reset ports keep more than 5,600 ps.

= ===== ====================================== ====================================== =====
# Slack From                                   To                                     Cells
= ===== ====================================== ====================================== =====
1 +6.1  ``u_lookup.way_wdata[679]`` (92, 101)  ``u_lookup.s3_tag_match[2]`` (100, 51) 16
2 +9.2  ``xb_lreq_data[20]`` (225, 146)        ``u_out_port.reserved[6]`` (128, 127)  19
3 +11.0 ``xb_lreq_data[20]``                   ``u_issue.pay_wdata[141]`` (264, 122)  19
4 +11.1 ``xb_lreq_data[20]``                   ``u_issue.pay_wdata[128]`` (255, 122)  20
5 +13.0 ``u_lookup.way_directory[5]`` (88, 89) ``u_lookup.s3_tag_match[5]`` (97, 111) 22
= ===== ====================================== ====================================== =====

============================= ======== ====================================== ====================================== =====
Worst of its kind             Slack    From                                   To                                     Cells
============================= ======== ====================================== ====================================== =====
way macro to register         +21.8    ``u_tag2`` ``rd_out[84]`` (238, 26)    ``u_lookup.s3_tag_match[5]`` (97, 111) 19
port to clock gate            +37.3    ``xb_lreq_data[20]`` (225, 146)        ``clockgate$_119`` (272, 125)          16
replacement macro to register +63.4    ``u_repl`` ``rd_out[7]`` (139, 6)      ``u_lookup.s3_repl[13]`` (131, 61)     14
register to port              +155.8   ``u_out_port.fwd_data[62]`` (91, 125)  ``xb_fwd_data[62]`` (188, 146)         4
register to replacement macro +187.8   ``u_bist.select`` (125, 92)            ``u_repl`` ``addr_in[6]`` (139, 41)    10
register to way macro         +188.8   ``u_bist.pattern[1]`` (125, 92)        ``u_tag1`` ``wd_in[109]`` (194, 73)    8
register to payload macro     +230.1   ``u_bist.pattern[1]`` (125, 92)        ``u_pay1`` ``wdata_in[21]`` (254, 102) 8
payload macro to register     +299.8   ``u_pay2`` ``rdata_out[45]`` (266, 97) ``u_pay2.bist_fail`` (69, 101)         10
register to clock gate        +1,755.0 ``u_regs.w_full`` (3, 86)              ``clockgate$_2`` (11, 93)              4
============================= ======== ====================================== ====================================== =====

The register to clock gate path is in the control clock domain. No clock gate
enable of the core clock was among the first 1,000 endpoints of its group,
where the search for that kind looks.

**S2 bypass.** The worst path starts at the way write data of S4, which S2
takes in place of the macro output when S4 writes the same set. It runs from
the north band, 15 um from ``u_dir2``, 50 um south into the channel beside
that macro, through the bypass multiplexer, the ECC check and the compare, to
a tag match register. Only one of its 16 cells is a buffer or inverter. The
fifth path ends at the tag match of way 5 and starts at the flag that selects
the directory or the tag array for that way. The capturing register's clock arrives
32.5 ps before the launching one's, of which the reconvergence pessimism
gives back 19.6 ps:

.. code-block:: text

                36.7    3.3  267.2 ^ u_core.u_lookup.way_wdata[679]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                            1308.8   data arrival time
                30.8    1.6 1345.7 ^ u_core.u_lookup.s3_tag_match[2]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_SL)
                      -30.0 1315.7   clock uncertainty
                       19.6 1335.3   clock reconvergence pessimism
                      -20.4 1314.9   library setup time
                               6.1   slack (MET)

**Port budget.** Paths 2 to 4 start at one bit of the local request port on
the north edge. They end at an output reservation flag 97 um west of the pin
and at the issue unit's payload write data beside ``u_pay1``, which a message
that arrives at an empty input queue reaches in the same cycle. The input
delay of 500 ps counts from the register nearest the mean arrival, taken with
the late derate (267.5 ps), and the capturing registers take their own
arrival with the early one (224.4 to 228.8 ps). The same bit also bounds the
enable of a clock gate beside ``u_pay2`` (+37.3 ps).

**S2 read.** The macros' clock to output is 239.8 ps, the 218 ps of the view
and its 10% derate. The worst way macro path runs from ``u_tag2`` in the east
half of the macro row to a tag match register in the north band, 29 um from
``u_dir2``. It crosses 141 um west and 84 um north through 19 cells and keeps
+21.8 ps. The replacement macro's path to ``s3_repl`` ends 55 um north of the
pin and keeps +63.4 ps.

Hold at FF
----------

The results are the same in all four modes.

= ===== ======================================= ========================================= =====
# Slack From                                    To                                        Cells
= ===== ======================================= ========================================= =====
1 +6.8  ``u_pending.claimed[30]`` (126, 112)    ``u_pending.claimed[4]`` (127, 113)       0
2 +8.0  ``u_lookup.way_bypass[1]`` (69, 83)     ``u_lookup.way_wdata[749]`` (68, 82)      0
3 +8.0  ``u_pending.answered[6]`` (133, 122)    ``u_pending.answered[4]`` (133, 124)      0
4 +8.1  ``u_issue.s0_addr[34]`` (224, 100)      ``u_complete.onward_data[62]`` (225, 101) 0
5 +8.1  ``u_lookup.s3_codeword[422]`` (105, 71) ``u_lookup.way_wdata[467]`` (106, 70)     0
= ===== ======================================= ========================================= =====

============================= ====== ====================================== =========================================== =====
Worst of its kind             Slack  From                                   To                                          Cells
============================= ====== ====================================== =========================================== =====
port to register              +18.3  ``xb_rreq_data[53]`` (222, 146)        ``u_remote_port`` channel 1 FIFO (240, 136) 3
register to payload macro     +18.5  ``u_issue.pay_wdata[31]`` (231, 102)   ``u_pay0`` ``wdata_in[31]`` (242, 103)      2
register to replacement macro +22.4  ``u_lookup.repl_wdata[31]`` (137, 37)  ``u_repl`` ``wd_in[31]`` (139, 36)          2
register to way macro         +40.2  ``u_lookup.way_ce[6]`` (241, 84)       ``u_tag2`` ``ce_in`` (238, 86)              1
register to port              +58.7  ``u_regs.axi_rdata[15]`` (9, 93)       ``axi_rdata[15]`` (0, 93)                   2
register to clock gate        +68.2  ``u_regs.write_pulse`` (12, 90)        ``clockgate$_4`` (13, 92)                   1
way macro to register         +176.3 ``u_dir1`` ``rd_out[123]`` (49, 38)    ``u_lookup.s3_codeword[251]`` (73, 55)      2
payload macro to register     +193.1 ``u_pay0`` ``rdata_out[17]`` (242, 94) ``u_out_port`` channel 3 FIFO (243, 87)     1
replacement macro to register +213.2 ``u_repl`` ``rd_out[10]`` (139, 8)     ``u_lookup.s3_repl[10]`` (131, 51)          3
============================= ====== ====================================== =========================================== =====

**Scan links.** The five worst hold paths are links of the scan chains, a
flop's ``QN`` wired to the next flop's ``SI`` with no cell between. In the
worst both flops hang on the same leaf buffer. The clock to output of 25.8 ps
is mostly taken by the hold uncertainty of 10 ps and the ``SI`` hold time of
8.5 ps, which leaves +6.8 ps. Hold repair works to a margin of 0, so it had
no reason to touch them.

**Macro inputs.** The worst hold at a macro input is +18.5 ps on the write
data of ``u_pay0``, through two cells, where 15 of the 28 hold buffers at
macro inputs sit (``runs/cell_growth.rst``). The way macros, clocked 42 to
51 ps ahead of the registers' mean, keep +40.2 ps on their inputs.

Against the previous layout
---------------------------

The previous figures come from ``make worst-paths`` on the frozen layout of
``runs/signoff_fourth.rst``, built from the RTL of commit ``e9ce393`` with
the layout scripts of commit ``34c534b``. Sign-off extracts the layout afresh,
and its slacks differ from those on the views' SPEF by a few ps. Its figures
for the final layout are those of ``runs/scan_enable_slew.rst``.

==================================== =============== ============
Slack (ps)                           Previous layout Final layout
==================================== =============== ============
worst setup at SS                    +3.8            +6.1
worst setup at SS, sign-off          +9.9            +11.2
worst hold at FF                     +4.9            +6.8
worst hold at FF, sign-off           +4.9            +6.4
port to register, setup              +3.8            +9.2
way macro to register, setup         +40.1           +21.8
replacement macro to register, setup +17.7           +63.4
port to clock gate, setup            +18.3           +37.3
register to port, setup              +180.8          +155.8
register to payload macro, hold      +22.0           +18.5
register to way macro, hold          +24.1           +40.2
==================================== =============== ============

On the previous layout the five worst setup paths all ran from
``xb_lreq_data[34]`` to the issue unit's payload write data, and the
replacement macro, clocked 2.4 ps after the registers' mean, bounded the S2
read. On the final layout the replacement macro is clocked 5.0 ps before the
mean and its read has gained 45.7 ps. The way macros run 7 to 10 ps further
ahead of the mean than before, but their worst read now crosses 141 um to its
register and has lost 18.3 ps. The S2 bypass, not reported among the worst
paths before, now bounds setup.

Sequential libraries
--------------------

The kit's clock gates give their falling ``CLK`` to ``GCLK`` arc a condition
on ``ENA`` and ``SE``. With ``scan_en`` held at 1 in ``shift``, the timer
then disables the gate's clock arcs, and the control clock, which is
generated on the gate's output, loses its source latency. The script
therefore reads a copy of each sequential library without that condition. The
sign-off timing, which passed hold in ``shift``, also reads copies of these
libraries without it. The comparison below was made on the previous layout
and was not repeated on the final one.

======================= ======================== ============================
Hold in ``shift`` at FF Kit libraries            Copies without the condition
======================= ======================== ============================
worst slack (ps)        -100.9                   +4.9
worst endpoint          ``u_regs.irq_enable[5]`` ``u_lookup.s4_hold``
======================= ======================== ============================

Not checked
-----------

The TT corner, setup at FF and hold at SS were not reported. For ports and
macros the worst path of each kind is searched over every path group, and
for the other kinds among the first 1,000 endpoints of each group. The flow's
own stages time ``func`` alone, where the condition does not disable the
gates, so their repairs are not affected.
