Release 1.1
===========

Release 1.1 is the layout built by ``make final gds`` from commit ``548fb79``:
the RTL with a reset stage behind each bypassed synchronizer and 5,145
datapath bits without a reset, synthesis timing the port budgets from the
registers, and placement leaving ``scan_en`` to the stitch stage. Its
sign-off figures were recorded on commit ``ee87c5a``, and both release runs
below were made on that commit. Later commits change no layout input and no
step of ``make signoff``: documents, run records, a log excerpt and the DRC
window count.

Release sign-off run
--------------------

On the layout in the working build, at commit ``ee87c5a``:

.. code-block:: text

   signoff run signoff/dir_slice.toml --release --out build/signoff/release -j 6
   ...
   PASS  crossings    12 of 12 items passed, 198 s
   PASS  gatesim      20 of 20 items passed, 1469 s
   PASS  ir           2 of 2 items passed, 1650 s
   PASS  drc          3 of 3 items passed, 2100 s
   PASS  mutants      2 of 2 items passed, 2239 s
           note: survivor 4 (all): rtl/ds_bist.sv:240: u_bist.record_address[1] stuck at 1 ...
           note: survivor 14 (all): rtl/ds_sram_256x32.sv:45: 'rdata != expect_word' stuck at 0 ...
           note: survivor 29 (all): rtl/ds_pending.sv:787: bit 2 of 'cmd[e]' stuck at 0 ...
           note: survivor 97 (control): rtl/ds_pending.sv:590: u_core.u_issue.s0_replay stuck at 0 ...
   PASS  sdc          39 of 39 items passed, 3333 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 56 minutes at six threads (03:52 to 04:47). A first start at 02:52
was killed by the kernel when the machine ran out of memory, with the clean
checkout's build and three DRC draws beside it, and was started again from an
empty folder. At a release the failing-memory bench does not count, so the
BIST mutants 4 and 14 survive there, and the main bench's 27 of 30 and 19 of
20 meet the bars. Mutants 29 and 97 are equivalent (``doc/verification.rst``).
Every figure lay within 2% of ``runs/signoff.csv``.

======================================== ==================================
Figure                                   Release run
======================================== ==================================
setup slack, 4 modes, 3 corners          +20.8 ps
hold slack                               +6.9 ps
power, memory test over its march        95.13 mW
static IR drop, fed from 18 bumps        1.70% VDD (11.9 mV at ``u_pay2``),
                                         1.07% VSS (7.5 mV at ``u_pay0``)
synthesized cells                        55,004
cell area                                9,548.4 um2
die area                                 41,729 um2 (goal 41,710 to 41,750)
bench: issue, response, miss latency     2,000, 1,000, 6 cycles
BIST length (RTL)                        5,409 cycles
coverage, main bench                     98.5% of lines, 97.1% of branches
gate-level runs                          10 runs on the synthesized and the
                                         final netlist, from three random
                                         starts and all ones, all passing
======================================== ==================================

make signoff from a clean checkout
----------------------------------

A new clone of commit ``ee87c5a``, with an empty build folder (a link to an
empty folder outside the clone) and an empty ``HOME``, ran ``bash
scripts/install_deps.sh`` and then ``make signoff THREADS=8``, beside the
release run above and the DRC draws below.

Every stage was rebuilt, and the final netlist and DEF were byte for byte
those of the working build. Its sign-off run ended in ``SIGNOFF PASS
dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, with the record check passing against the committed figures (24 of
24). The whole ``make signoff`` took 103 minutes (02:52 to 04:35) and ended
in ``23 passed, 0 failed``.

=============================================== ==========================================
Step                                            Result
=============================================== ==========================================
sign-off run                                    SIGNOFF PASS, 29 passed
floorplan, scan, threshold and layer targets    pass, 53.73%, 64,252 cells, 10.1% SLVT
floorplan check with wrong settings             refused, 6 failures
bumps on straps of their own rail               pass, 18 bumps
bump map moved 30 um north                      refused, 11 faults
clock insertion and skew at SS                  296.2 ps and 78.2 ps, pass
clock check with a 10 ps skew limit             refused
scan shift on the final netlist                 16 chains, 830 shift cycles, pass
scan shift with chain 5 broken                  refused, 63 wrong bits on chain 5
reset from the ports in scan capture            23 registers (139 flops) and the AXI
                                                ready outputs, pass
scan reset with ``test_mode`` held low          refused, 7 registers still in reset
BIST on the final netlist                       12 macros in 5,522 cycles, pass
BIST with a stuck bit in ``u_tag1``             refused, ``u_tag1`` at 0x5A
power of the two sustained workloads            memory test the heavier by 1.007, pass
power comparison with the figures swapped       refused
unknown control outputs after reset             none in 901 cycles, pass
the same without ``ctrl_rst_n``                 refused, 10,364 unknown outputs
hand-off views                                  built
abstract, constraints and scan description      pass
the same with a bad abstract, SDC and chain     each refused
models against the routed block                 pass at SS and FF in ``func`` and
                                                ``shift`` (+0.2 / -0.9 ps at SS)
fast model against the slow block               refused
IR report and drop maps of the hand-off         written
=============================================== ==========================================

Its gate-level runs of the testbench (sign-off ``gatesim``) passed all ten
runs on the synthesized and on the final netlist, from three random starts
and from all ones, which shows with the four-state check and the scan reset
test that the removed resets were not needed.

DRC over several draws
----------------------

Beside the release run's own draw, the drc check ran alone with seeds 1 to 7,
each with its own ``--out`` and two threads, three and then four at a time
(``make drc-draws``), on the same GDS. Each took 32 to 37 minutes. ``make
drc-windows`` counts the windows that the draws covered together. Each draw
leaves a clip of the GDS for every window that its deck ran on. The window
of a clip is the median centre of its layers whose shapes span 5 to 25 um
(straps and long nets are kept whole in a clip and span more, and the edge of
a cell beside a macro spans less), on a grid of 29 columns and 15 rows of
9.89 x 9.70 um over the die. The count was checked on the release 1.0 draw,
whose 87 clips map to 87 distinct windows.

================ ======= ======= ===== ===== ======= ==============
Draw             Verdict Windows New   Union Markers Stock markers
================ ======= ======= ===== ===== ======= ==============
release run      pass    87      87    87    0       86,118
seed 1           pass    87      48    135   0       93,128
seed 2           pass    87      40    175   0       89,993
seed 3           pass    87      20    195   0       88,852
seed 4           pass    87      22    217   0       87,988
seed 5           pass    87      15    232   0       89,337
seed 6           pass    87      15    247   0       86,483
seed 7           pass    87      9     256   0       89,272
================ ======= ======= ===== ===== ======= ==============

Markers are those of rules that stock blocks do not break, which the check
judges, and stock markers those of the 18 rules that stock blocks break too,
which it does not. No draw found a marker outside the stock rules. The eight
draws covered 256 of the 435 windows (58.9%), short of the 90% that was the
aim. The draws do not pick windows evenly: of the 261 windows that hold the
origin of a row cell (taps and fill included), they covered 217, and of the
174 others, which lie under the macros and their keep-outs, only 39. Each
further draw added fewer new windows (48, 40, 20, 22, 15, 15 and 9), so
reaching 90% would take many more draws. Four more draws (seeds 8 to
11) were started and then stopped to make room in memory for the release run,
and their partial folders were not counted. The windows that no draw picked
were not checked by the deck.

.. code-block:: text

   make drc-windows DRC_SEEDS="1 2 3 4 5 6 7" DRC_OTHER_DRAWS=build/signoff/release
   draw                         verdict  windows   new  union markers   stock
   release                      pass          87    87     87       0   86118
   seed1                        pass          87    48    135       0   93128
   ...
   seed7                        pass          87     9    256       0   89272
   windows that hold row cells: 261 of 435, of which 217 covered; covered windows without row cells: 39
   FAIL drc windows: 256 of 435 (58.9%, required 90%) over 8 draws, 0 draws not passing

``make drc-windows-negative`` refused the first draw alone against the same
share.

Not run
-------

The TT models were not compared with the block, and no top was routed
against the abstract. The DRC windows that no draw picked were not checked.
Release 1.0 was not rebuilt again. Its commit ``a1f3a52`` is unchanged, and a
clean checkout of it rebuilt its layout byte for byte and signed off before
(``runs/release_1.0.rst``).
