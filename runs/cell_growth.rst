Cell growth from synthesis to the routed layout
===============================================

With ``PENDING_ENTRIES`` at 32 the block was planned at about 50,000 placed
cells. Synthesis of the final RTL gives 57,632 standard cells (57,644 with the
12 macros, the figure that synthesis prints), and the routed netlist holds
66,797, which is 15.9% more. The floorplan check reports 66,163, because it
counts only cells of the LEF class ``CORE`` and so leaves out the 634 tie
cells (the two from synthesis and the 632 that placement added behind them).

Every figure below comes from the final layout, the one built from commit
``9395f47``. Its RTL has the reset selection of design review case RF-1, its
grid has the M8 and M9 mesh under the bump map, and its route and final
stages repair the scan enable tree (``runs/scan_enable_slew.rst``). The tables
were made by ``make cell-growth`` with ``GROWTH_BUILD`` set to a copy of that
build's flow netlists. The script reads the netlist of every stage and sorts
each standard cell by the name that the flow or the router gave it and by its
master against the synthesized netlist. A cell that fits no kind is counted
as other added, and the kinds must add up to the routed count or the script
fails.

Growth by stage
---------------

.. code-block:: text

   ============================== ====== ====== ============ =========== ============ ====== ====== =======
   kind                            synth   scan global_place scan_stitch detail_place    cts  route   final
   ============================== ====== ====== ============ =========== ============ ====== ====== =======
   standard cells                 57,632 57,999       64,263      63,775       64,465 65,942 66,788  66,797
   kept from synthesis            57,632 45,892       23,416      23,400       23,309 23,881 23,754  23,750
   flops swapped for scan flops        0 11,740       11,740      11,740       11,740 11,740 11,740  11,740
   of which resized or Vt swapped      0      0        1,981       1,981        2,007    551  1,016   1,017
   resized                             0      0       12,272      12,272       12,298 13,463 13,708  13,710
   Vt swapped                          0      0        9,497       9,497        9,385  7,580  7,455   7,457
   function changed                    0      0            0           0            0      0      7       7
   removed since synthesis             0      0          707         723          900    968    968     968
   scan lockup latches                 0      0            0           3            3      3      3       3
   tie cells                           0    367          367           0          632    632    632     632
   scan enable tree                    0      0            0         566          541    535    535     535
   port buffers                        0      0            0           0            0    549    549     549
   clock tree buffers                  0      0            0           0            0    374    374     374
   macro clock buffers                 0      0            0           0            0     15     15      15
   setup repair buffers                0      0        6,971       6,297        6,488  6,781  6,781   6,781
   setup repair clones                 0      0            0           0            0      0      0       0
   electrical repair buffers           0      0            0           0           58     56     76      76
   hold buffers                        0      0            0           0           11    333  1,159   1,168
   other added                         0      0            0           0            0      0      0       0
   taps                                0  1,117        1,117       1,117        1,117  1,117  1,117   1,117
   endcaps                             0  7,138        7,138       7,138        7,138  7,138  7,138   7,138
   fill                                0      0            0           0            0      0      0 518,791
   decap                               0      0            0           0            0      0      0       0
   macros                             12     12           12          12           12     12     12      12
   ============================== ====== ====== ============ =========== ============ ====== ====== =======

The routed netlist holds 10,133 cells that synthesis did not make, and 968 of
the synthesized cells are gone (858 inverters and 110 buffers), which leaves
a growth of 9,165. Resizing and threshold swaps change no count. They reach
21,167 cells of logic and 1,017 scan flops. The 7 cells of changed function
are synthesized ``INVx1`` inverters that the repair on the global routes
replaced with ``CKINVDCx20``, which the script counts as another function
because the cell family differs.

Global placement is again the largest step. Its timing-driven mode repairs
the netlist several times while it places and keeps what it changed, so 6,971
buffers enter there, 707 inverters and buffers are removed and about 21,800
cells are resized or swapped to another threshold, for a net 6,264 cells. The
later repairs mostly trade these buffers. At the clock tree, setup repair
removed 872 and inserted 1,086 (``RSZ-0059`` and ``RSZ-0040`` in the stage's
log), and the count of setup repair buffers ends at 6,781.

The other additions each have a known cause:

* Scan insertion swaps 11,740 flops for scan flops without adding cells. Its
  367 temporary tie cells are removed when the chains are stitched, which adds
  3 lockup latches and a scan enable tree of 566 buffers (535 after the repair
  at the clock tree).
* At detailed placement the electrical repair gave each of the 632 loads of
  the two tie cells from synthesis a tie cell of its own.
* The clock tree stage adds a buffer at each of the 549 switching ports (295
  inputs, 254 outputs), 374 clock tree buffers and the 15 macro clock buffers.
* Hold repair adds 1,168 buffers, 11 at placement, 322 at the clock tree, 826
  on the global routes and 9 on the extracted layout.

Hold buffers
------------

================================ =======
End of the buffer chain          Buffers
================================ =======
register input                   930
logic gates                      210
macro input                      28
================================ =======

The 28 hold buffers at macro inputs are on the payload write data (15 on
``u_pay0``, 2 each on ``u_pay1`` and ``u_pay2``) and on the replacement macro
(8 on ``addr_in``, 1 on ``we_in``). None is at a way macro, whose clock runs
42 to 51 ps ahead of the registers' mean (Specification of dir_slice,
section Clock tree).

Cells by unit at synthesis
--------------------------

Synthesis keeps the RTL path in the names of registers alone. The script
therefore counts every other cell with the unit that most of its loads belong
to, and a cell that drives only macros or ports with the unit that most of its
drivers belong to. The logic counts are an attribution, not a hierarchy. The
668 clock gates are the 667 that synthesis inserts and the control clock gate
of the RTL.

========================== ========= =========== ====== ====== =====
Unit                       Registers Clock gates Logic  Cells  Share
========================== ========= =========== ====== ====== =====
``u_core.u_pending``       3,513     0           17,874 21,387 37.1%
``u_core.u_lookup``        2,502     0           13,016 15,518 26.9%
``u_core.u_out_port``      1,771     256         2,523  4,550  7.9%
``u_core.u_complete``      501       64          2,999  3,564  6.2%
``u_regs``                 688       7           2,784  3,479  6.0%
macro wrappers             12        0           2,080  2,092  3.6%
``u_core.u_issue``         285       0           1,511  1,796  3.1%
``u_core.u_remote_port``   1,069     128         440    1,637  2.8%
``u_core.u_local_port``    913       128         581    1,622  2.8%
``u_bist``                 163       24          432    619    1.1%
``u_core.u_response_port`` 238       40          94     372    0.6%
``u_tap``                  129       21          192    342    0.6%
``u_core`` itself          24        0           225    249    0.4%
``u_core.u_resp``          24        0           173    197    0.3%
``u_core.u_errors``        36        0           154    190    0.3%
reset synchronizers        10        0           7      17     0.0%
top level                  1         0           0      1      0.0%
all                        11,879    668         45,085 57,632 100%
========================== ========= =========== ====== ====== =====

The pending table and the lookup pipeline hold 64% of the synthesized cells.
The logic of the macro wrappers is mostly the BIST compare beside each macro.
The pending table has lost all 426 of its clock gates, and its logic has
grown by 1,528 cells. Synthesis no longer gates registers whose synchronous
reset depends on ``test_mode``, and keeps their enable multiplexers instead
(``runs/reset_bypass.rst``).

Against the previous layout
---------------------------

The previous figures are those of ``make cell-growth`` on the frozen layout
of ``runs/signoff_fourth.rst``, built from the RTL of commit ``e9ce393`` with
the layout scripts of commit ``34c534b``. The synthesized areas are
synthesis's own figures (``runs/reset_bypass.rst``). The register count is
unchanged at 11,879.

============================== =============== ============
Figure                         Previous layout Final layout
============================== =============== ============
standard cells at synthesis    55,964          57,632
clock gates at synthesis       1,114           668
synthesized area (um2)         20,162.0        20,231.9
standard cells routed          65,836          66,797
growth                         +9,872 (17.6%)  +9,165 (15.9%)
removed since synthesis        1,686           968
setup repair buffers           7,767           6,781
hold buffers                   1,570           1,168
hold buffers at macro inputs   12              28
clock tree buffers             325             374
scan enable tree               548             535
scan lockup latches            2               3
placed cells, floorplan check  65,204          66,163
============================== =============== ============

The final layout starts from 1,668 more synthesized cells but grows by 707
fewer. Global placement adds 1,097 fewer setup repair buffers and removes 605
fewer synthesized cells, and the routed stages add 402 fewer hold buffers.

Not checked
-----------

The kinds follow the names that the flow and the router give new cells. A
cell renamed by a later tool version would be counted as other added, which is
shown but not explained. The stage columns compare each netlist with the
synthesized one, not with the stage before it. The causes of the smaller
repair counts on the final layout were not traced.

Release 1.1
-----------

The release 1.1 layout, built from commit ``548fb79``, was counted the same
way with ``make cell-growth`` in its own build. Synthesis gives 55,004
standard cells and the routed netlist 64,889, which is 18.0% more. Global
placement now adds 5,158 setup repair buffers where release 1.0 added 6,971,
since ``scan_en`` is left to the stitch stage and synthesis times the port
budgets from the registers (``runs/global_place_repair.rst``). Hold buffers
rose from 1,168 to 1,709, 1,424 of them at register inputs and 20 at macro
inputs, with the deeper tree of 1,148 clock gates.

.. code-block:: text

   ============================== ====== ====== ============ =========== ============ ====== ====== =======
   kind                            synth   scan global_place scan_stitch detail_place    cts  route   final
   ============================== ====== ====== ============ =========== ============ ====== ====== =======
   standard cells                 55,004 55,371       60,125      60,332       61,707 63,308 64,876  64,889
   kept from synthesis            55,004 43,261       22,388      22,372       22,587 23,474 23,636  23,634
   flops swapped for scan flops        0 11,743       11,743      11,743       11,743 11,743 11,743  11,743
   of which resized or Vt swapped      0      0            9           9          586    702    869     869
   resized                             0      0       10,145      10,145       10,636 12,370 12,346  12,348
   Vt swapped                          0      0       10,324      10,324        9,444  6,777  6,588   6,588
   function changed                    0      0            0           0            0      0      3       3
   removed since synthesis             0      0          404         420          594    640    688     688
   scan lockup latches                 0      0            0           2            2      2      2       2
   tie cells                           0    367          367           0          635    635    635     635
   scan enable tree                    0      0            0         588          584    583    583     583
   port buffers                        0      0            0           0            0    549    549     549
   clock tree buffers                  0      0            0           0            0    528    528     528
   macro clock buffers                 0      0            0           0            0     15     15      15
   setup repair buffers                0      0        5,158       5,158        5,984  6,230  6,428   6,428
   setup repair clones                 0      0            0           0            0      0      0       0
   electrical repair buffers           0      0            0           0           86     81    124     124
   hold buffers                        0      0            0           0            6    321  1,696   1,709
   other added                         0      0            0           0            0      0      0       0
   taps                                0  1,117        1,117       1,117        1,117  1,117  1,117   1,117
   endcaps                             0  7,138        7,138       7,138        7,138  7,138  7,138   7,138
   fill                                0      0            0           0            0      0      0 524,351
   decap                               0      0            0           0            0      0      0       0
   macros                             12     12           12          12           12     12     12      12
   ============================== ====== ====== ============ =========== ============ ====== ====== =======
