Release 1.0
===========

Release 1.0 is the closing layout of ``runs/signoff_closing.rst``, built by
``make final gds`` from the RTL with the reset selection and the layout
scripts of commit ``9395f47``. It was judged three ways.

Release sign-off run
--------------------

On the layout in the working build, at commit ``a1f3a52``:

.. code-block:: text

   signoff run signoff/dir_slice.toml --release --out build/signoff/release -j 6
   ...
   PASS  mutants      2 of 2 items passed
           note: survivor 5 (all): rtl/ds_bist.sv:240: u_bist.record_address[1] stuck at 1 ...
           note: survivor 15 (all): rtl/ds_sram_256x32.sv:45: 'rdata != expect_word' stuck at 0 ...
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 71 minutes at six threads. At a release the failing-memory bench does
not count, so mutants 5 and 15 survive there, and the main bench's 27 of 30
and 19 of 20 meet the bars. Every figure lay within 2% of
``runs/signoff.csv``, which the closing run had written.

======================================== ==================================
Figure                                   Release run
======================================== ==================================
setup slack, 4 modes, 3 corners          +11.2 ps
hold slack                               +6.4 ps
power, memory test over its march        98.31 mW
static IR drop, fed from 18 bumps        1.70% VDD, 1.08% VSS
synthesized cells                        57,632
cell area                                9,718.1 um2
die area                                 41,729 um2 (goal 41,710 to 41,750)
bench: issue, response, miss latency     2,000, 1,000, 6 cycles
BIST length (RTL)                        5,409 cycles
coverage, main bench                     98.6% of lines, 97.2% of branches
======================================== ==================================

make signoff from a clean checkout
----------------------------------

A new clone of commit ``a1f3a52``, with an empty build folder and an empty
``HOME``, ran ``bash scripts/install_deps.sh`` and then ``make signoff``
at eight threads. Every stage was rebuilt, and the final netlist and DEF were
byte for byte those of the working build. Its sign-off run ended in
``SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with the record check passing against the
committed figures.

The project's own checks followed in the same run:

=============================================== ==========================================
Step                                            Result
=============================================== ==========================================
floorplan, scan, threshold and layer targets    pass
floorplan check with wrong settings             refused, 6 failures
bumps on straps of their own rail               pass, 18 bumps
bump map moved 30 um north                      refused, 11 faults
clock insertion and skew at SS                  285.4 ps and 70.0 ps, pass
clock check with a 10 ps skew limit             refused
scan shift on the final netlist                 16 chains, 830 shift cycles, pass
scan shift with chain 5 broken                  refused, 63 wrong bits on chain 5
reset from the ports in scan capture            17 registers and the AXI ready outputs, pass
scan reset with ``test_mode`` held low          refused, 7 registers still in reset
BIST on the final netlist                       12 macros in 5,522 cycles, pass
BIST with a stuck bit in ``u_tag1``             refused, ``u_tag1`` at 0x5A
power of the two sustained workloads            memory test 98.31 mW, lookups 96.74 mW,
                                                the memory test heavier by 1.016, pass
power comparison with the figures swapped       refused
unknown control outputs after reset             none in 901 cycles, pass
the same without ``ctrl_rst_n``                 refused, 10,364 unknown outputs
hand-off views                                  built, with the netlist's BIST length
abstract, each SDC alone, scan description      pass
the same on a bad abstract, SDC and chain       refused, each
models against the routed block                 **FAIL** at SS: +2.6 ps optimistic on
                                                ``xb_rreq_data[89]`` (limit 2 ps) in
                                                ``func`` and ``shift``; FF passes,
                                                +0.1 and -10.7 ps
the fast model against the slow block           refused, +299.6 ps optimistic
IR report and drop maps                         1.70% VDD, 1.08% VSS at 98.31 mW
=============================================== ==========================================

The run ended with ``22 passed, 1 failed`` after 115 minutes at eight
threads. The one failure is the models' accuracy at SS: the models are
written by the layout tool, whose delay calculation differs from OpenSTA's on
the slowest input wires (``runs/abstract_timing.rst``). It stays listed, with
its 2 ps bound unchanged. Every check that the sign-off of the design rests
on passed.

Tried as a new user
-------------------

A second new clone of commit ``205cdaa``, with an empty ``HOME``, followed
the README alone:

======================================= ===================================
Step                                    Result
======================================= ===================================
``bash scripts/install_deps.sh``        tools found, nothing to install
``make ci`` (four threads)              7 of 7 steps passed, 11.5 minutes
``apt-get install rumur``, then         both models pass: protocol
``make model``                          16,651,580 states in 195 s,
                                        pipeline 8,873,608 states in 102 s
``make signoff``, ``make views``        in the clean checkout above
======================================= ===================================

``rumur`` was not on this machine. It was installed as the README says
before ``make model`` ran.

Not run
-------

- The DRC deck saw 87 of the die's 435 windows, the ones that the sign-off
  command draws.
- No check covers the SRAMs beyond their typical-only views and LEF pins.
- The TT timing models were not compared with the block, and no top was
  routed against the abstract.
