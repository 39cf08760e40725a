Clock gating behind the reset selection
=======================================

Since the reset selection of design review case RF-1, synthesis had gated
3,731 register bits behind 667 gates, where the RTL before it had 6,035 bits
behind 1,113 (``runs/reset_bypass.rst``). The cause was found by trial
syntheses of the release 1.0 RTL, each changing one thing, with the synthesis
script and functional constraints of the flow at four threads. The SDC and
RTL variants were scratch copies and were not kept.

=============================================================== ===== ==========
Trial                                                           Gates Gated bits
=============================================================== ===== ==========
release 1.0 RTL and constraints                                 667   3,731
reset ports named to synthesis as resets                        667   3,731
``test_mode`` without case analysis                             667   3,731
reset ports without their asynchronous bound                    667   3,731
``test_mode`` timed as data, reset ports with their bound       667   3,731
reset ports timed as data, ``test_mode`` with case analysis     667   3,731
``test_mode`` and both reset ports timed as data                1,113 6,035
selection written as a plain multiplexer                        667   3,731
selection between the two synchronizer flops, by ``test_mode``  667   3,731
reset is the second flop AND NOT ``test_mode``                  667   3,731
reset is the AND of the two synchronizer flops                  1,163 6,227
selection removed, as before RF-1                               1,113 6,035
selection followed by a flop                                    1,113 6,035
=============================================================== ===== ==========

A register with a synchronous reset and an enable is gated with the reset
ORed into the gate's enable. Synthesis leaves an enable ungated, with its
multiplexer, when a term of it has no timing or lies on a path under a timing
exception. Behind the selection the reset term depends on ``test_mode``,
which the functional constraints hold by case analysis, and on the reset port,
which has the asynchronous bound. Any term of either kind is enough, as the
trials show. Timing both as functional data restores the gates but is not
true of the block, so it was not kept.

The fix is in the RTL. Each bypassed synchronizer now ends in a reset stage, a
plain flop behind the selection, and the registers take their reset from it
(specification, Clocking and resets). The reset term is then a flop output,
timed in every mode. The AXI ready enable and the TAP's synchronizer have no
stage (design review cases R1-3 and R1-7). A first form that ANDed the stage
into the ready enable made synthesis time the reset port through the
synchronizer's asynchronous clear to the ready outputs, which missed the
clock by 68 ps in its estimate, so that form was not kept.
At the same time the datapath fields whose reads are qualified by state that
reset clears lost their reset, so their enables have no reset term at all.

=============================================== ===== ========== ====== ===========
Synthesis                                       Gates Gated bits Cells  Area (um2)
=============================================== ===== ========== ====== ===========
release 1.0 RTL                                 667   3,731      57,644 20,231.9
reset stage alone                               1,113 6,035      57,113 20,209.4
reset stage and fields without reset (1.1)      1,148 6,242      55,707 20,073.0
=============================================== ===== ========== ====== ===========

Cells include the 12 macros. Enabled registers left without a gate in the
release 1.1 netlist, by the register record of synthesis:

================================================ ====== ===============================================
Registers                                        Bits   Reason
================================================ ====== ===============================================
pending table flags (``valid``, ``claimed``,     1,057  each bit of each entry has an enable of its own,
``ready`` and 19 others, ``owed``,                      which synthesis does not gate alone (as in the
``replay_valid``)                                       RTL before RF-1)
macro write data ``way_wdata``, ``repl_wdata``   1,056  zeroed while ``init_active`` is high, which
                                                        synthesis takes as a synchronous reset, and
                                                        written in S3 on the latest path of the block
FIFO read and write pointers, ``last``           34     two- and three-bit sets, too small to pay for
                                                        a gate
configuration, error log, ``IRQ_ENABLE``,        46     enables of up to 13 bits from register writes
``ERR_INJECT``                                          on the control clock, too small to pay
BIST engine flags, issue turns, lookup           10     single bits
initialization flags, ``bist_request``
================================================ ====== ===============================================

Only the write data were tried further: loading both halves on every S3 write
left them ungated as well, so that RTL was not kept.
