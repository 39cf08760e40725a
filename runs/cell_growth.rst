Cell growth from synthesis to the routed layout
===============================================

With ``PENDING_ENTRIES`` at 32 the block was planned at about 50,000 placed
cells. The frozen layout has 55,964 standard cells after synthesis (55,976
with the 12 macros, the figure that synthesis prints) and 65,836 in the routed
netlist, 17.6% more. The floorplan check reports 65,204, because it counts
only cells of the LEF class ``CORE`` and so leaves out the 632 tie cells.

The figures below come from ``make cell-growth`` on the layout that
``make final gds`` built from the frozen RTL (commit ``e9ce393``) with the
layout scripts of commit ``34c534b``, the layout of the fourth sign-off run
(``runs/signoff_fourth.rst``). The script reads the netlist of every stage
and sorts each standard cell by the name that the flow or the router gave it
and by its master against the synthesized netlist. A cell that fits no kind
is counted as other added, and the kinds must add up to the routed count or
the script fails. The tables will be regenerated on the rebuilt layout.

Growth by stage
---------------

.. code-block:: text

   ============================== ====== ====== ============ =========== ============ ====== ====== =======
   kind                            synth   scan global_place scan_stitch detail_place    cts  route   final
   ============================== ====== ====== ============ =========== ============ ====== ====== =======
   standard cells                 55,964 56,331       63,087      62,607       62,833 64,178 65,833  65,836
   kept from synthesis            55,964 44,224       22,949      22,933       22,970 21,606 21,541  21,542
   flops swapped for scan flops        0 11,740       11,740      11,740       11,740 11,740 11,740  11,740
   of which resized or Vt swapped      0      0        1,858       1,858        1,341    906  1,407   1,407
   resized                             0      0       11,379      11,379       12,265 13,132 13,280  13,278
   Vt swapped                          0      0        8,583       8,583        7,463  7,825  7,716   7,717
   function changed                    0      0            1           1            2      0      1       1
   removed since synthesis             0      0        1,312       1,328        1,524  1,661  1,686   1,686
   scan lockup latches                 0      0            0           2            2      2      2       2
   tie cells                           0    367          367           0          630    630    630     630
   scan enable tree                    0      0            0         586          585    548    548     548
   port buffers                        0      0            0           0            0    546    546     546
   clock tree buffers                  0      0            0           0            0    325    325     325
   macro clock buffers                 0      0            0           0            0     15     15      15
   setup repair buffers                0      0        8,068       7,383        7,072  7,296  7,767   7,767
   setup repair clones                 0      0            0           0            0      0      0       0
   electrical repair buffers           0      0            0           0           93     91    155     155
   hold buffers                        0      0            0           0           11    422  1,567   1,570
   other added                         0      0            0           0            0      0      0       0
   taps                                0  1,117        1,117       1,117        1,117  1,117  1,117   1,117
   endcaps                             0  7,138        7,138       7,138        7,138  7,138  7,138   7,138
   fill                                0      0            0           0            0      0      0 520,736
   decap                               0      0            0           0            0      0      0       0
   macros                             12     12           12          12           12     12     12      12
   ============================== ====== ====== ============ =========== ============ ====== ====== =======

The routed netlist holds 11,558 cells that synthesis did not make, and 1,686
of the synthesized cells are gone (1,556 inverters and 130 buffers), which
leaves a growth of 9,872. Resizing and threshold swaps change no count, and
they reach 20,995 cells of logic and 1,407 scan flops.

The largest step is global placement. Its timing-driven mode repairs the
netlist several times while it places and keeps what it changed, so 8,068
buffers enter there, 1,312 inverters and buffers are removed and about 20,000
cells are resized or swapped to another threshold, for a net 6,756 cells. The
later repairs only trade these buffers (setup repair at the clock tree removed
1,373 and inserted 1,560), and the count of setup repair buffers ends at
7,767. The log lines are kept in ``tools/excerpts/cell_growth.txt``.

The other additions are small and each has a known cause:

* Scan insertion swaps 11,740 flops for scan flops without adding cells. Its
  367 temporary tie cells are removed when the chains are stitched, which adds
  2 lockup latches and a scan enable tree of 586 buffers (548 after the repair
  at the clock tree).
* At detailed placement the electrical repair gave each of the 630 loads of
  the two tie cells from synthesis a tie cell of its own.
* The clock tree stage adds a buffer at each of the 546 switching ports, 325
  clock tree buffers and the 15 macro clock buffers.
* Hold repair adds 1,570 buffers, 11 at placement, 411 at the clock tree,
  1,145 on the global routes and 3 on the extracted layout.

Hold buffers
------------

================================ =======
End of the buffer chain          Buffers
================================ =======
register input                   1,116
logic gates                      441
logic gates and a register input 1
macro input                      12
================================ =======

Only 12 hold buffers sit at macro inputs, 8 on ``u_repl`` ``addr_in`` and 4
on ``u_pay1`` ``wdata_in``. None is at a way macro, whose clock runs about 40
ps ahead of the channel flops.

Cells by unit at synthesis
--------------------------

Synthesis keeps the RTL path in the names of registers alone. The script
therefore counts every other cell with the unit that most of its loads belong
to, and a cell that drives only macros or ports with the unit that most of its
drivers belong to. The logic counts are an attribution, not a hierarchy.

========================== ========= =========== ====== ====== =====
Unit                       Registers Clock gates Logic  Cells  Share
========================== ========= =========== ====== ====== =====
``u_core.u_pending``       3,513     426         16,346 20,285 36.2%
``u_core.u_lookup``        2,502     12          12,821 15,335 27.4%
``u_core.u_out_port``      1,771     260         2,402  4,433  7.9%
``u_core.u_complete``      501       66          3,285  3,852  6.9%
``u_regs``                 688       7           2,590  3,285  5.9%
macro wrappers             12        0           1,998  2,010  3.6%
``u_core.u_issue``         285       0           1,466  1,751  3.1%
``u_core.u_local_port``    913       128         517    1,558  2.8%
``u_core.u_remote_port``   1,069     128         325    1,522  2.7%
``u_bist``                 163       24          497    684    1.2%
``u_core.u_response_port`` 238       42          81     361    0.6%
``u_tap``                  129       21          175    325    0.6%
``u_core.u_resp``          24        0           180    204    0.4%
``u_core.u_errors``        36        0           138    174    0.3%
``u_core`` itself          24        0           143    167    0.3%
reset synchronizers        10        0           7      17     0.0%
top level                  1         0           0      1      0.0%
all                        11,879    1,114       42,971 55,964 100%
========================== ========= =========== ====== ====== =====

The pending table and the lookup pipeline hold 64% of the synthesized cells.
The logic of the macro wrappers is mostly the BIST compare beside each macro.

Not checked
-----------

The kinds follow the names that the flow and the router give new cells. A
cell renamed by a later tool version would be counted as other added, which is
shown but not explained. The stage columns compare each netlist with the
synthesized one, not with the stage before it.
