Worst paths of the frozen layout
================================

``make worst-paths`` times the routed layout in one session for each mode
and corner, with the SPEF of the hand-off views, the constraints of the mode
and propagated clocks. It gives the five worst setup paths at SS and the five
worst hold paths at FF, then the worst path of each kind of start and end
(port, register, clock gate enable, way, replacement or payload macro), each
with its depth in cells and where its ends lie on the floorplan. The figures
below come from the layout that ``make final gds`` built from the frozen RTL
(commit ``e9ce393``) with the layout scripts of commit ``34c534b``, the layout
of the fourth sign-off run (``runs/signoff_fourth.rst``). They will be
regenerated on the rebuilt layout.

The sign-off timing extracts the layout afresh, and its slacks differ from
these by a few ps. For the five worst setup paths below it gives +9.9 to
+13.1 ps where the views' SPEF gives +3.8 to +7.6 ps, and both give +4.9 ps
for the worst hold path.

In the tables slacks are in ps, places are the pin's x and y in um, cells are
the cells between the launching and the capturing pin, and the core's units
are named without ``u_core.``.

Setup at SS
-----------

The results of ``capture`` and ``bist`` equal those of ``func``, whose period
they share. In ``shift`` the worst setup path, from ``core_rst_n`` to its
synchronizer, has 878.5 ps to spare.

= ===== =============================== ===================================== =====
# Slack From                            To                                    Cells
= ===== =============================== ===================================== =====
1 +3.8  ``xb_lreq_data[34]`` (215, 146) ``u_issue.pay_wdata[138]`` (256, 122) 19
2 +4.7  ``xb_lreq_data[34]``            ``u_issue.pay_wdata[136]`` (251, 122) 19
3 +5.0  ``xb_lreq_data[34]``            ``u_issue.pay_wdata[142]`` (250, 122) 19
4 +6.3  ``xb_lreq_data[34]``            ``u_issue.pay_wdata[141]`` (251, 123) 19
5 +7.6  ``xb_lreq_data[34]``            ``u_issue.pay_wdata[137]`` (252, 122) 19
= ===== =============================== ===================================== =====

============================= ====== ======================================== ====================================== =====
Worst of its kind             Slack  From                                     To                                     Cells
============================= ====== ======================================== ====================================== =====
replacement macro to register +17.7  ``u_repl`` ``rd_out[8]`` (139, 6)        ``u_lookup.s3_repl[8]`` (109, 77)      15
port to clock gate            +18.3  ``xb_lreq_data[34]`` (215, 146)          ``clockgate$_536`` (238, 139)          20
way macro to register         +40.1  ``u_tag0`` ``rd_out[102]`` (174, 32)     ``u_lookup.s3_tag_match[1]`` (89, 100) 19
register to register          +44.3  ``u_lookup.s3_codeword[358]`` (105, 101) ``u_lookup.way_wdata[63]`` (102, 80)   28
register to clock gate        +113.2 ``u_lookup.s3_directory`` (102, 88)      ``clockgate$_450`` (80, 124)           26
register to way macro         +175.2 ``u_bist.pattern[1]`` (60, 90)           ``u_tag1`` ``wd_in[91]`` (194, 68)     9
register to port              +180.8 ``u_out_port.fwd_data[16]`` (96, 143)    ``xb_fwd_data[16]`` (200, 146)         3
============================= ====== ======================================== ====================================== =====

**Port budget.** The five worst paths start at one bit of the local request
port on the north edge and end at the issue unit's payload write data beside
``u_pay0`` and ``u_pay1``, which a message that arrives at an empty input
queue reaches in the same cycle. The input delay of 500 ps counts from the
mean register arrival (263.8 ps), but the capturing registers are clocked at
236.0 ps, so the path gives 27.8 ps to its place in the tree before its 515 ps
of logic and wire. The same bit also bounds the enable of a clock gate in the
north band (+18.3 ps).

.. code-block:: text

                      500.0  763.8 ^ input external delay
     3    3.5   11.4   17.2  784.3 ^ input97/Y (BUFx6f_ASAP7_75t_SL)
                34.6    0.6 1278.9 ^ u_core.u_issue.pay_wdata[138]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_R)
                26.6    1.8 1347.0 ^ u_core.u_issue.pay_wdata[138]$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_R)
                               3.8   slack (MET)

**S2 read and compare.** The macros' clock to output is 239.8 ps, the
218 ps of the view and its 10% derate. The replacement macro is not clocked
early, and its path to ``s3_repl`` runs 31 um west and 70 um north of the pin
through 15 cells, for +17.7 ps. The worst way macro path runs from ``u_tag0``
to a tag match register 85 um further west, beside ``u_dir2``. The macro's
advance was set against the registers near the macro, and this register's
clock arrives only 4.4 ps after the macro's (225.0 and 229.4 ps), so the path
keeps +40.1 ps through 19 cells. The ``u_tag0`` and ``u_repl`` clock pins are
each driven by a ``BUFx2`` into about 26 fF and see edges of about 100 ps.

**S3 to S4.** The worst path between registers is the ECC encode from the S3
codeword to the way write data, 28 cells within 25 um, with +44.3 ps.

Hold at FF
----------

The results are the same in all four modes.

= ===== ======================================== ========================================= =====
# Slack From                                     To                                        Cells
= ===== ======================================== ========================================= =====
1 +4.9  ``u_bist.select`` (116, 91)              ``u_lookup.s4_hold`` (116, 92)            0
2 +6.1  ``u_complete.read_pointer[2]`` (74, 132) ``u_complete.write_pointer[2]`` (74, 134) 0
3 +6.4  ``u_pending.used_memory[1]`` (87, 132)   ``u_pending.used_memory[2]`` (85, 132)    0
4 +6.4  ``u_pending.used_home[1]`` (85, 124)     ``u_pending.class_full`` (88, 125)        0
5 +7.1  ``u_lookup.s3_codeword[356]`` (107, 98)  ``u_lookup.s3_codeword[361]`` (107, 99)   0
= ===== ======================================== ========================================= =====

============================= ===== ===================================== ======================================= =====
Worst of its kind             Slack From                                  To                                      Cells
============================= ===== ===================================== ======================================= =====
port to register              +18.4 ``tap_tdi`` (0, 49)                   ``u_tap.instruction_shift[3]`` (35, 81) 2
register to replacement macro +20.2 ``u_lookup.repl_wdata[26]`` (138, 34) ``u_repl`` ``wd_in[26]`` (139, 34)      2
register to payload macro     +22.0 ``u_issue.pay_wen[2]`` (239, 116)     ``u_pay2`` ``wen_in`` (266, 118)        2
register to way macro         +24.1 ``u_lookup.way_addr[6]`` (60, 89)     ``u_dir0`` ``addr_in[6]`` (29, 82)      2
register to port              +57.6 ``u_regs.axi_rdata[7]`` (9, 95)       ``axi_rdata[7]`` (0, 94)                2
register to clock gate        +66.6 ``u_tap.state[0]`` (36, 85)           ``clockgate$_1094`` (35, 82)            1
============================= ===== ===================================== ======================================= =====

**Scan links.** The five worst hold paths are links of the scan chains, a
flop's ``QN`` wired to the next flop's ``SI`` with no cell between, both
flops on the same leaf buffer. The hold uncertainty of 10 ps and the ``SI``
hold time of 8.6 ps take most of the 23.6 ps clock to output, which leaves
+4.9 ps. Hold repair works to a margin of 0, so it had no reason to touch
them.

**Macro inputs.** Hold at the macro inputs is not the bound. The worst cases
have 20 to 24 ps over two logic cells and no hold buffer, and only 12 hold
buffers sit at macro inputs (``runs/cell_growth.rst``).

Sequential libraries
--------------------

The kit's clock gates give their falling ``CLK`` to ``GCLK`` arc a condition
on ``ENA`` and ``SE``. With ``scan_en`` held at 1 in ``shift``, the timer
then disables the gate's clock arcs, and the control clock, which is
generated on the gate's output, loses its source latency. The script
therefore reads a copy of each sequential library without that condition. The
sign-off timing, which passed hold in ``shift``, also reads copies of these
libraries without it.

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
