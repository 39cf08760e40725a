Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases came from a later reading
of the plan and the requirements. Each row below is a case that failed on the
plan as first written, with the fix that the specification now carries and the
test or run that covers it. Runs are those of the top-level testbench
(``+test=NAME``) and of the protocol models (``make model``).

First review
------------

===== ======== =================================================== ============================================= =====================================
Case  Severity Failing case                                        Fix                                           Covered by
===== ======== =================================================== ============================================= =====================================
DR-1  serious  A request looked up in S0 before an older           S2 compares the operation's sector with the   pipeline model; ``test=sector``
               operation's eviction entered the table takes the    sector being evicted in S4, and a match       (request to the victim line in the
               bypassed set, no longer finds the victim line and   blocks the operation behind the victim entry. next issue slot)
               misses while a board still holds it modified.       Victim entries enter the table in S3.
DR-2  serious  An eviction of a two-line sector matched only one   The victim entry matches on the sector        protocol model; ``test=sector``
               line, so a request to the other line missed while   address, flushes both lines to the union of   (sector with both lines held, then a
               its owner still held it dirty.                      their presence vectors and counts every       request to each)
                                                                   answer.
DR-3  serious  A home's probe waited behind the requesting board's Only requests wait on a match. Probes are     protocol model (deadlock);
               own request for the line, which waited for the      looked up at once.                            ``test=protocol`` (home probes the
               home: deadlock.                                                                                   requesting board)
DR-4  serious  Two boards whose tables filled with requests to     Requests and probes travel as separate        protocol model; ``test=full``
               each other's lines blocked each other's probes in   virtual channels with their own queues and    (full table with probes arriving)
               the shared request queue.                           credits. At least 4 entries are kept for
                                                                   probes and 4 for home-side work.
DR-5  serious  A request chained behind an entry completing in the The S0 match is masked with the entry that    pipeline model; ``test=sector``
               same cycle, which never signalled again.            completes in that cycle.                      (completion in the S0 cycle)
DR-6  serious  S0 with arbitration, a 48-way match, a free search  Arbitration, the grant and free entries are   placed timing of the S0 paths at the
               and the write enable needed about 1,000 ps, 75 to   registered in stage P. S0 keeps the match,    slow corner (``runs/``)
               90 ps over the period.                              tail select and write.
DR-7  serious  A single trunk from the southeast corner and a      Trunks split at the entry, clock gates drive  trial clock tree; insertion and skew
               five-level tree reached about 390 ps of insertion   the leaves, clock cells are SLVT, and the     script on every layout
               with derate, against 350 ps.                        budget is written stage by stage.
DR-8  serious  After a core reset alone, late responses completed  The crossbar ends reset with the core, the    ``test=resets`` (each reset alone,
               a new transaction on a reused tag, and a crossbar   slice grants its credits once after           late responses after a core reset)
               still holding credits could overflow a queue.       initialization, and responses from units that
                                                                   are not owed are dropped and logged.
DR-9  serious  BIST started with transactions open overwrote       The march starts only when the table and the  ``test=bist`` (BIST started with
               payload rows in use and granted credits again.      output queues are empty. Queued entries stay  traffic in flight)
                                                                   and keep their credits.
DR-10 serious  A double-bit error in a directory way was answered  The way is never rewritten or chosen until a  ``test=errors``
               by rewriting it, losing a dirty owner.              core reset, and a miss in its set probes
                                                                   every other board.
DR-11 moderate A ninth miss in a set of eight busy ways waited a   The forward leaves at once and the install    ``test=sector`` (fully busy set)
               remote round trip, beyond 8 cycles.                 waits in the entry, replaying only the write.
DR-12 moderate With 3 entries free two home-side operations both   A remote request claims its own and its       pipeline model; ``test=full``
               passed the free check, and the second had no entry  victim entry in P and releases the second in  (nearly full table with evictions)
               for its victim.                                     S3 if unused.
DR-13 moderate S2 had 17 to 39 ps of slack, which the allowed      The way macros are clocked about 40 ps ahead  clock-tree timing of the S2 paths
               80 ps of skew could take.                           of the channel flops.
DR-14 moderate Two requests arriving together on an idle slice in  Messages enter the output queues in S3, and   ``test=workload``
               the wrong phase put the second forward out in cycle an idle pipeline issues in either phase.      (``miss_latency_max``)
               9.
===== ======== =================================================== ============================================= =====================================

Second review
-------------

===== ======== =================================================== ============================================= =====================================
Case  Severity Failing case                                        Fix                                           Covered by
===== ======== =================================================== ============================================= =====================================
R2-1  serious  A memory-controller probe for a line whose          A memory-controller probe that matches a      protocol model; ``test=protocol``
               directory eviction is in flight missed and reported victim entry, in S0 or in the S2 victim
               no remote copy, so a socket read stale memory while compare, waits for it and returns its
               the flushed board's modified data was on its way.   merged dirty flag. It does not wait for the
                                                                   memory write.
R2-2  serious  A local write's probe cleared the presence bit of a A remote request only adds presence bits. An  protocol model; ``test=protocol``
               board whose read was already looked up and          invalidating memory-controller probe keeps
               forwarded, so a later write sent it no probe.       the bits of boards with a request for the
                                                                   line pending.
R2-3  serious  Memory-controller probes on two boards filled both  Memory-controller probes have a class of      protocol model (deadlock);
               probe classes waiting on each other, and the shared their own (sharing the home-side class also   ``test=full``
               probe channel of the forward output closed the same deadlocks, case M-3). Probes to other boards
               loop.                                               have a third forward channel with its own
                                                                   queue and credit bit (``xb_fwd_credit[2]``).
R2-4  serious  A replayed request either blocked on its own        A replay matches only victim entries and      pipeline model; ``test=protocol``
               waiters (deadlock) or missed an eviction of its     blocks again behind a matching one, keeping   (replay meets an eviction)
               line that started while it waited.                  its place in its chain.
R2-5  none     An RDC install deferred for want of a way while the No failure: every ``RSP_DATA`` is             ``test=deferred_install_probe``
               home sends an invalidating probe of its sector.     acknowledged (M-1), so the probe waits for    (``PRB_INV`` and ``PRB_FLUSH``)
                                                                   the read's acknowledgement.
R2-6  serious  BIST started while a request waits in the table     The drain rule of R3-1: only the request      ``test=bist_drain_parked``
               behind an open transaction of its sector.           channels are held, and replays keep issuing.
===== ======== =================================================== ============================================= =====================================

Protocol model
--------------

The message model (``model/protocol.m``) failed on the interface rules as
first written in the eight ways M-1 to M-8 below, and on the rules of release
1.3 in the four ways M-9 to M-12. Each fix is in the interface document,
and each counterexample is kept as a directed case in ``tests/cases/``.

===== ======== =================================================== ============================================= =====================================
Case  Severity Failing case                                        Fix                                           Covered by
===== ======== =================================================== ============================================= =====================================
M-1   serious  A probe overtook the data response of the           Every ``RSP_DATA`` is acknowledged with       ``probe_passes_data_response``
               transaction before it on another channel, so the    ``RSP_DONE``, and the transaction stays
               socket answered clean and then installed stale      pending until then.
               data.
M-2   serious  A probe looked up while a request of its sector had Probes wait on a looked-up request of their    ``memory_probe_passes_read``,
               already been supplied, or owed board responses, or  sector unless it still waits for data from    ``memory_probe_passes_write_back``
               had a write back in flight.                         the probe's own sender.
M-3   serious  Remote requests filled the home class, so a         Memory-controller probes have their own       ``memory_probe_class_full``
               memory-controller probe found no entry and the      class of entries.
               memory data those requests waited for stayed
               behind it.
M-4   serious  ``RD_SH`` in O or M to clean boards got no data.    ``RD_SH`` in O and M also sends ``MEM_RD``.   ``read_shared_without_data``
M-5   serious  A memory-controller probe that met a pending        The probe keeps the state that such requests  ``memory_probe_meets_pending_read_exclusive``
               ``RD_EX`` set the line to S while that board was    wrote, and ``PRB_INV`` keeps exactly their
               to receive it exclusive.                            boards.
M-6   serious  A line waiting to install was in no way, so a       A missing memory-controller probe takes the   ``install_pending_invisible``
               memory-controller probe missed and was answered at  contents of a waiting install of its sector.
               once while a board held the line.
M-7   serious  Dirty data returned by a flush had no way back to   An eviction that collects dirty data sends    ``eviction_flush_data_lost``
               memory unless a memory-controller probe waited.     ``MEM_WR`` unless a memory-controller probe
                                                                   waits on it.
M-8   serious  A ``WB`` from a board no longer held as owner sent  Such a ``WB`` writes nothing, and its         ``write_back_after_probe`` in
               ``MEM_WR`` and overwrote a newer value in memory.   response waits for memory-controller probes    ``test=protocol``
                                                                   still owed by that board.
M-9   serious  A probe at a remote slice waited on a forwarded     A probe passes a request that waits for the   ``probe_passes_forwarded_write_back``
               ``WB``, which the home served only after its own    home's ``RSP_DATA`` or ``RSP_DONE``, a        in ``test=probe_passes_write_back``
               earlier transaction of the sector: deadlock.        forwarded ``WB`` included.
M-10  serious  A memory-controller probe that passed a read        The probe answers only after the read has     ``memory_probe_waits_for_read_boards``
               waiting for ``MEM_RDX`` answered before the         every board response that it waits for.       in ``test=memory_probe_read_dirty``
               read's ``PRB_INV`` reached a sharer, so the local
               socket took the line exclusive beside a shared
               copy.
M-11  serious  With that wait alone, the owner's dirty response    Every dirty board response of the read goes   ``memory_probe_takes_read_dirty`` in
               reached the read after the probe's lookup, the      to the probe, and the read completes with     ``test=memory_probe_read_dirty``
               probe answered clean and the read handed the old    the memory controller's data.
               data on.
M-12  serious  A dirty flush of one line of a sector, with a       An eviction with dirty data always sends      ``eviction_dirty_other_line`` in
               memory-controller probe of the other line           ``MEM_WR``, and a waiting probe takes none    ``test=eviction_other_line``
               waiting, sent no ``MEM_WR``, and the probe's        of its data.
               dirty answer named only its own line.
===== ======== =================================================== ============================================= =====================================

R2-3 changes the plan's port list: ``xb_fwd_credit`` is three bits wide. The
change was reviewed against the same cases (the remote-home probe path now
depends only on the local sockets, and no class or channel waits on itself).

One point stays open. After a core reset alone, a late response from a unit
that a new transaction on the same tag also expects is still counted. A tag
epoch would catch it but would need state that a core reset does not clear,
so the integration rule is to quiesce the links before releasing the reset.
The testbench shows that a response to a free entry or from a unit that is not
owed is dropped and logged.

Frozen RTL
----------

One case was found in a review of the RTL after its freeze at commit
``e9ce393``. Its fix is an RTL change after the freeze (commit ``71a0dd5``).

===== ======== =================================================== ============================================= =====================================
Case  Severity Failing case                                        Fix                                           Covered by
===== ======== =================================================== ============================================= =====================================
RF-1  serious  ``test_mode`` was unread and the reset              While ``test_mode`` is high each              ``make check-scan-reset`` and its
               synchronizers are not scanned, so in capture every  synchronized reset but the TAP's takes its    negative run with ``test_mode`` held
               synchronized reset was a constant. The synchronous  port directly, through a kept selection       low; shift and capture timing of the
               resets of the datapath registers could be neither   behind the second flop. In shift and capture  reset ports (``runs/reset_bypass.rst``)
               controlled nor observed by scan, which a            the ports are timed as data on ``core_clk``.
               production test flow reports as a rule violation
               and untestable faults.
===== ======== =================================================== ============================================= =====================================

Closure of the frozen outline
-----------------------------

A reading of the signed-off layout of commit ``b2e1572``, its sign-off
configuration and its records raised the cases below. RF-1 above is the
fourth of them.

===== ======== =================================================== ============================================= =====================================
Case  Severity Failing case                                        Fix                                           Covered by
===== ======== =================================================== ============================================= =====================================
CL-1  minor    The outline was fixed at RTL freeze but was not a   The limits hold the die area of the frozen    sign-off ``goals`` (``die_area_um2``)
               limit, so a later layout could drift from it.       outline as a goal.
CL-2  serious  Sign-off fed each rail along the whole length of    The bump map (18 bumps, 50 um checkerboard,   ``make check-bumps`` and its negative
               every M9 strap, which reads a lower drop than       16 um pads) is in ``doc/integration.rst``,    run, sign-off ``ir``
               discrete bumps. Fed from the bumps, the layout of   sign-off feeds each rail at its pads, and     (``runs/ir_bump_feed.rst``)
               ``b2e1572`` dropped 4.30% on VDD and 3.05% on VSS.  the M8 and M9 mesh and the grid over the
                                                                   payload register files were strengthened.
CL-3  serious  Power was taken over the whole lookup workload,     Both runs print their windows as FIGURE       sign-off ``power``,
               idle stretches included, and over 4,000 cycles of   lines, and sign-off's own power check takes   ``make check-power-workloads`` and its
               the memory test, so the two were not compared like  each over its window. IR is judged at the     negative run
               for like.                                           heavier.
CL-4  moderate Resets were not controllable in scan test.          As RF-1 above.                                As RF-1 above.
CL-5  moderate Two mutants of the BIST result logic survived,      An extra bench runs the memory test with a    sign-off ``mutants``
               since no run saw a failing memory.                  stuck bit in one macro model                  (``doc/verification.rst``)
                                                                   (``doc/verification.rst``).
CL-6  minor    The specification described clock trunks split at   The Clock tree section describes the single   ``make check-clock``
               the entry, while the layout has one balanced tree.  tree as built, with its measured insertion
                                                                   and skew.
CL-7  minor    The planned size of 50,000 cells was not corrected. The Size section gives the cells per unit at  ``make cell-growth``
                                                                   synthesis, and a record breaks the growth     (``runs/cell_growth.rst``)
                                                                   down by kind.
CL-8  minor    No record showed the paths that set the slack.      The five worst setup and hold paths of every  ``make worst-paths``
                                                                   mode are recorded with what bounds them.      (``runs/worst_paths.rst``)
CL-9  minor    The layout picture showed eight of twelve macros    The picture labels all twelve macros, shows   ``make picture``
               and hid the north band under the routing.           registers by unit and leaves signal routing
                                                                   out.
===== ======== =================================================== ============================================= =====================================

Resets and clock gating, release 1.1
------------------------------------

The plan of the change of release 1.1 (datapath fields without a reset, and a
reset stage behind each bypassed synchronizer so that clock gating returns)
was reviewed before the RTL changed by one reviewer who had only the
requirements, the specification of release 1.0 and the plan. Cases that were
worked through and held: every field group of the plan with its guard on a
reset alone in mid-traffic, shift and the port-to-stage and stage-to-register
paths in capture, the four-state run after reset, the gate runs from random
starts and from all ones, and BIST, whose multiplexers keep the write data
away from the macros.

===== ======== =================================================== ============================================= =====================================
Case  Severity Failing case                                        Fix                                           Covered by
===== ======== =================================================== ============================================= =====================================
R1-1  serious  Initialization writes the macro write-data          The write-data registers are loaded with the  ``test=resets`` (a core reset in
               registers into all 256 sets, and the plan gave      zero codeword while ``init_active`` is high,  fourteen mid-traffic states, each
               them no value before the first write. After a core  which reset sets, so they hold zero from the  followed by traffic), the gate runs
               reset in mid-traffic the last set image would be    second reset edge on and one cycle before     of sign-off from all ones and
               copied into every set.                              the first initialization write.               random starts
R1-2  serious  The control reset stage is clocked by the control   The capture sequence is stated in control     ``make check-scan-reset`` (holds
               clock, which pulses on every other core edge in     clock pulses. The scan reset test holds       ``ctrl_phase`` high)
               capture, so a test that counts core edges can miss  ``ctrl_phase`` high, so that every capture
               the control registers' reset.                       edge is a control pulse.
R1-3  serious  The plan did not say where the AXI ready enable     The enable keeps no stage, so it falls with   ``test=resets``, ``make
               comes from. Without a stage it rises one control    the port. The ready registers behind it take  check-scan-reset`` (ready outputs
               edge before the control registers leave reset.      the staged control reset, so the outputs      after the release)
                                                                   rise only after the control registers leave
                                                                   reset. A stage ANDed into the enable made
                                                                   synthesis time the port through the
                                                                   synchronizer's clear to the outputs and miss
                                                                   the clock, and was not kept.
R1-4  moderate A stage that is not scanned leaves the reset        The stages are scan flops (no asynchronous    ``make check-scan-shift``,
               deasserted in every single-capture pattern, so the  clear), stitched like any other register,     ``make check-scan-reset``
               reset terms of every register are untestable.       with lockup latches where the chain changes
                                                                   clock.
R1-5  moderate Release moves from the second to the third clock    The specification gives the new latency. The  ``test=resets`` on the changed RTL
               edge, which a bench that times its first access by  locked testbench's reset cases, which send
               cycle count could miss.                             traffic right after each reset, pass
                                                                   unchanged.
R1-6  moderate The removal of resets had no stated gain, and a     Gains measured by trial synthesis: the stage  ``make check-floorplan``
               smaller netlist could leave the frozen core below   alone gives 1,113 gates and 57,113 cells,     (utilization), ``runs/power_recovery.rst``
               the floorplan check's utilization band.             the removal as well 1,148 gates and 55,707
                                                                   cells. The scan netlist fills the core to
                                                                   53.75%, inside the band of 53.5 to 54.5%.
R1-7  minor    A stage in the TAP's synchronizer would delay its   The stage is a parameter of the bypassed      ``test=bist`` (TAP access)
               release by one TCK.                                 synchronizers only. The TAP's has none.
===== ======== =================================================== ============================================= =====================================

Tag epoch, release 1.2
----------------------

The plan of the change of release 1.2 (``eco/plan.rst``) was fixed before the
RTL patch and reviewed by one reviewer who had only the requirements, the
specification and the plan. The reviewer worked through each reset alone and
both together, back-to-back and single-cycle core resets, a core reset during
array initialization, a response in the first cycle after a reset and during
initialization, an aliased epoch, scan shift and capture, BIST, the power-on
state in four-state simulation, 48 and 64 entries, and every message that
carries a tag. Cases that held: a control reset alone and a TAP reset alone
keep the epoch and the open transactions, a response after a core reset
arrives without a credit until initialization ends and is dropped as
``PROTO``, BIST and scan capture cannot leave an epoch that breaks later
traffic, and 48 and 64 entries work with two epoch bits. The findings below
changed the specification and the interface; the RTL patch was not changed by
them.

===== ======== =================================================== ============================================= =====================================
ID    Severity Case                                                Resolution                                    Covered by
===== ======== =================================================== ============================================= =====================================
E-1   serious  A core reset alone drops its open transactions      The interface states that the slice sends     ``test=late_response``
               without an answer, so their requesters, probers     nothing more for a dropped transaction and
               and a memory controller holding a line for the      that the other units must give it up or
               slice wait, and ``CONFIG`` is cleared while         retry it, and that software rewrites
               credits return by themselves. The epoch only        ``CONFIG`` before traffic resumes. The epoch
               stops late responses from being counted.            keeps its stated scope.
E-2   moderate A control reset that overlaps a recovery core       "Both" is defined as any core edge at which   ``test=late_response`` (both resets)
               reset clears the epoch, so responses of epoch zero  both staged resets are in effect, the clear
               could be counted.                                   wins over the advance, and a reset of both
                                                                   is a power-on reset with quiet links.
E-3   moderate The plan listed no document changes, and the        Interface sections Transactions, Tag epoch,   review of the documents
               interface's tag, response and reset rules and the   Responses and Resets and initialization, and
               specification's ``rtag`` rule became false.         the specification's Responses and completion
                                                                   and Clocking and resets carry the epoch.
E-4   moderate The plan's list of tagged messages left out the     The update stage's builder tags every         epoch check of every sent ``tid``
               ``WB`` forward, whose ``RSP_DONE`` echoes it.       forward, ``WB`` included, and the interface   in all bench runs
                                                                   lists it.
E-5   minor    The plan did not name the signal that advances the  The specification names the staged core       ``test=late_response``
               epoch, and a runt reset read at two points could    reset, which also empties the pending table.  (single-cycle reset)
               advance it without clearing the table.
E-6   minor    A core reset during initialization uses an epoch    Every staged core reset advances the epoch,   ``test=late_response``
               with no traffic in it.                              as the interface states.                      (back-to-back resets)
E-7   minor    The power-on sequence was not in the interface,     The interface states both ports low together  ``make check-xprop`` on the ECO
               and a first reset of the core alone leaves the      for three core cycles with the clock running  netlist
               epoch unknown in simulation.                        and ``ctrl_phase`` toggling.
E-8   minor    Scan shift loads the epoch, against the plan's      Corrected in the interface. The two flops     ``make check-scan-shift`` on the ECO
               wording, and the specification's reset rule did     are listed in the specification as the        netlist (chains through them)
               not cover the two new flops.                        exception to the reset rule.
E-9   minor    Late responses after a recovery reset count as      Stated in the interface.                      ``test=late_response`` (error
               ``RESP`` errors and may set the interrupt.                                                        counters)
E-10  minor    The interface did not say that every unit echoes    The interface's units section states it.      ``test=late_response`` and every run
               all eight bits of ``tid`` and ``rtag``.                                                           (the bench's units echo eight bits)
E-11  minor    The epoch cannot be read by software, and           Left as it is, since the ECO adds no          not tested
               ``VERSION`` is unchanged.                           register. The testbench derives the epoch
                                                                   from the reset history.
E-12  minor    The alias bound is given in resets, not in time.    The interface asks integration to keep every  ``test=late_response`` (aliased
                                                                   response within ``2**E - 1`` core resets;     epoch)
                                                                   the time it takes depends on the system.
E-13  minor    The allowed sizes of ``PENDING_ENTRIES`` and their  The interface gives ``I`` and ``E`` for 32    not run at 48 or 64 (the layout is at
               epoch widths were not stated.                       and for 33 to 64 entries.                     32)
E-14  minor    Carried over from release 1.1: a message during a   Not changed by release 1.2. Release 1.3       ``test=core_reset_ports``,
               core reset, a TAP reset while BIST waits for the    specifies and tests all three (cases R3-1 to  ``test=bist_tap_reset``,
               table to drain, and a core reset during BIST are    R3-12 below).                                 ``test=bist_core_reset``
               not specified.
===== ======== =================================================== ============================================= =====================================


Release 1.3
-----------

The RTL changes of release 1.3 (``doc/plan_1.3.rst``) were planned before they
were written and reviewed by one reviewer who had only the requirements, the
specification and the plan. The reviewer worked through a message and credit
pulses at each edge of a core reset and of the array initialization, a TAP
reset in each phase of a BIST run and near the Update-DR that starts it, a core
reset in each phase of a run, with the control reset and with a TAP reset
inside it, the tag epoch across those resets, the ``VERSION`` encoding and its
metal change, the assertion change and each planned test. Cases that held: the
output credit counts restart from zero and a crossbar end built like the slice
grants after the slice leaves reset, the input grant after initialization
cannot be duplicated, the epoch rules of release 1.2 hold during BIST, the
initialization zeroes the arrays before a restarted run, ``VERSION`` decodes as
1.3 revision 0, ``BIST_STATUS`` keeps its 110 bits and the new ``disable iff``
term equals the old one whenever the reset is known. The plan was changed for
every finding below before the RTL and testbench were written.

===== ======== =================================================== ============================================= =====================================
Case  Severity Failing case                                        Fix                                           Covered by
===== ======== =================================================== ============================================= =====================================
R3-1  major    A run started while a home read waits for the       During the drain wait only the request        ``test=bist_drain_probe``
               memory controller never leaves the drain wait. The  channels of ``xb_lreq`` and ``xb_rreq`` are
               controller's probe stays in its queue because issue held. Probes, responses, replays and install
               has stopped, so the controller never serves the     writes keep issuing. Every issue stops once
               read and the table never empties.                   the march begins.
R3-2  major    After a core reset alone the AXI readies rise while The ready registers also take the core reset, ``test=core_reset_ports`` (``CONFIG``
               ``CONFIG`` still takes its reset, so a write at     and the interface says when the readies rise. written at the first ready edge, both
               that edge is lost with an OKAY response.                                                          phases of ``ctrl_phase``)
R3-3  major    The planned BIST tests covered one phase of a core  The BIST runs cover a core reset in the drain ``test=bist_core_reset``,
               reset and one of a TAP reset, and made no access in wait, the march and the zeroing, a start      ``test=bist_tap_reset``,
               the first cycle after the reset.                    during the reset, a reset after ``done``, a   ``test=bist_fault`` (failure
                                                                                                                 before the reset)
                                                                   TAP reset inside the core reset and a reset
                                                                   of both ports, and a TAP reset in every
                                                                   phase. Each reads the status in the first
                                                                   cycle after the reset and sends traffic with
                                                                   the first credits.
R3-4  minor    The plan's reset window started one edge before the The window is that of the reset stage, from   ``test=core_reset_ports`` (message at
               reset stage can mask the inputs, so an unknown      the second core edge after ``core_rst_n``     the first edge, unknown inputs inside
               ``valid`` at that edge would make the kept error    falls. Outputs are known low from the edge    the window)
               state unknown.                                      after.
R3-5  minor    A core reset after a finished run cleared ``done``, ``done``, ``pass`` and the failure record are ``test=bist_core_reset`` (reset after
               so a TAP polling for it would wait for good.        kept through a core reset and cleared only by ``done``)
                                                                   a TAP reset or at the start of a run.
R3-6  minor    The plan gave no outcome for a TAP reset inside a   The restart request is the BIST controller's  ``test=bist_core_reset`` (TAP reset
               core reset during a run, or for a reset of both     start register, kept by a core reset, cleared inside, both resets)
               ports during a run.                                 at every edge at which the synchronized TAP
                                                                   reset is seen and at every edge at which both
                                                                   resets are in effect.
R3-7  minor    A TAP reset just after the Update-DR of             Start requests are discarded and the          ``test=bist_tap_reset`` (reset just
               ``BIST_CTRL`` could let the run start once the      controller stays idle at every edge at which  after Update-DR)
               reset had been seen.                                the synchronized TAP reset is seen, and the
                                                                   cancel wins over a drain that ends at the
                                                                   same edge.
R3-8  minor    The plan left the interface's ``VERSION``, credit,  The interface sections Credits, Registers,    every bench run
               reset and BIST text unchanged, so a testbench       Resets and initialization, and TAP and memory
               written from it would fail.                         BIST are amended with the RTL.
R3-9  minor    Synthesis can fold a ``VERSION`` bit into the read  A netlist check forces each wrapper output to ``make check-version`` on the
               logic, so that moving its connection to the other   its other value and reads ``VERSION`` through synthesized and final netlists
               tie cell changes nothing.                           the AXI port.
R3-10 minor    The open tie cell of a ``VERSION`` bit has no net   A placement step places each open tie cell    ``make check-floorplan`` (pair
               and can be placed far from its partner, which makes beside its partner and fixes both. Every bit  spacing)
               the metal change a long route.                      keeps a pair.
R3-11 minor    The new ``disable iff`` term turns the unit         Each reset stage asserts that its output is   every bench run
               assertions off whenever the reset is unknown, also  never unknown at an edge once it has been
               after reset.                                        asserted.
R3-12 minor    The planned core reset test had no open             ``test=core_reset_ports`` resets with         ``test=core_reset_ports``
               transactions at the reset, did not count credits    transactions open, counts every credit pulse,
               exactly and did not rewrite ``CONFIG``.             fills a queue and sends one more message,
                                                                   grants exactly N output credits and rewrites
                                                                   ``CONFIG``.
===== ======== =================================================== ============================================= =====================================

Release 1.4
-----------

The first draft of the release 1.4 plan (``doc/plan_1.4.rst``) was reviewed
from the requirements, the draft and the release 1.3 interface and
specification alone. Cases that held: a probe passing a forwarded ``WB`` with
``PRB_INV``, ``PRB_SH`` and ``PRB_FLUSH`` while the home's transaction is
ahead of the ``WB``, a memory-controller probe ahead of a board's ``WB``
(M-8), a memory-controller probe behind a ``WB`` whose ``MEM_WR`` is open, a
passed read whose board answers before the probe's lookup or after its S5,
the boards probed by a passed read answering without a cycle through the probe
classes, a data response overtaking a later probe, a ``WB`` with the other
socket's read ahead of or behind it, a dirty eviction with one or two
memory-controller probes of either line, a read or ``WB`` behind a dirty
eviction, the grant of a directory read, an RDC miss and an RDC hit, the
squash wake-up with a free in S1 to S4 and the entry index reused, and a short
core reset pulse against the ready registers.

===== ======== =================================================== ============================================= =====================================
Case  Severity Failing case                                        Fix                                           Covered by
===== ======== =================================================== ============================================= =====================================
R4-1  serious  A board response to a passed read in the probe's    The probe's S4 takes the read's dirty flag    ``test=memory_probe_read_dirty``
               S4 cycle set the read's dirty flag and left the     and owed mask as they stand after that        (owner's answer from 4 cycles before
               probe's wait flag set with nothing to clear it.     cycle's response.                             the probe to 12 after)
R4-2  serious  A ``PRB_FLUSH`` that passes a forwarded ``WB``      Release 1.5 acknowledges the ``RSP_DONE`` of  ``test=served_write_back_flush``;
               whose ``RSP_DONE`` is still on its way takes the    a ``WB`` at the home and at the remote slice, protocol model, write-back setting
               socket's victim-buffer copy, which the home has     so the home sends no probe of the sector
               already written and another board has since         until the socket has dropped its victim
               overwritten, and the eviction's ``MEM_WR`` writes   buffer (plan of release 1.5).
               the stale copy over the newer value.
R4-3  moderate Two memory-controller probes of one line could      The memory controller has one local           protocol model (memory controller
               pass the same read, and the first would never be    transaction of a line open at a time          with one open transaction per line)
               released.                                           (interface, Units around the slice).
R4-4  moderate With the readies registered behind the reset        The ready registers take each reset from its  ``test=axi_ready_edges`` (the core
               stage, a transfer could be taken a control edge     synchronizer's selection, a clock ahead of    reset falling after an odd and an
               after the core registers had entered the reset.     the stage, and an access taken at that edge   even core edge)
                                                                   waits until the core registers leave reset.
R4-5  moderate ``MEM_WR``, ``MEM_RD`` and the forwards to remote   Open, and older than release 1.4. Memory      none
               homes share the forward request channel, so two     traffic needs a forward channel of its own.
               homes whose home-side classes are full of each
               other's reads stop each other's memory traffic.
R4-6  minor    The plan said that a ``WB`` passed by a probe       The plan and the interface say that the       ``test=probe_passes_write_back``
               writes nothing, which is wrong after ``PRB_SH``.    ``WB`` is served as the directory stands.
R4-7  minor    The interface left open the memory controller's     Each is stated in the interface.              none (text)
               duty for a passing probe's dirty data, the wait of
               a passed read, a write taken as the control reset
               falls, and the lines that a sector's ``MEM_WR``
               writes.
===== ======== =================================================== ============================================= =====================================

Release 1.5
-----------

The first draft of the release 1.5 plan (``doc/plan_1.5.rst``) was reviewed
from the requirements, the draft and the release 1.4 interface and
specification alone. Cases that held: the release 1.3 hang with the home's
probe passing the forwarded ``WB``, a ``WB`` with ``MEM_WR`` followed by a
memory-controller ``PRB_INV``, a ``WB`` that writes nothing, a
memory-controller probe ahead of the ``WB`` and owed a response by its board,
a memory-controller probe one or two slots behind the ``WB``, an eviction of
the sector in flight when the ``WB`` arrives, ``WB`` of both lines of one
sector from the two sockets of one board, a ``WB`` followed by a new read of
the line from the same socket, the probe at the socket after its
acknowledgement, a core reset of the home with an acknowledgement in flight,
entry classes full of ``WB`` in the acknowledgement phase, the RDC state of a
``WB``, a BIST drain of one slice with ``WB`` in flight, and the response rate.

===== ======== =================================================== ============================================= =====================================
Case  Severity Failing case                                        Fix                                           Covered by
===== ======== =================================================== ============================================= =====================================
R5-1  serious  A home whose home-side class is full of one         A write-back victim with no place for its     ``test=parked_victim``
               board's ``WB`` entries, each waiting for that       ``MEM_WR`` leaves the FIFO and is parked, and
               board's acknowledgement, stops taking its forwards. writes when the request queue has a place.
               That board's completion FIFO is headed by a
               write-back victim waiting for the forward request
               queue, so the final ``RSP_DONE`` behind it, and
               the acknowledgements, never leave. Reads had the
               same loop before.
R5-2  moderate A core reset alone of a remote slice drops the      A core reset alone is taken with the pending  none (text)
               acknowledgement that a home waits for, and the      table empty, or with the homes that wait
               home's entry and sector then wait for good, as a    (interface, Resets; integration notes).
               read's did before.
R5-3  moderate Two slices that drain for BIST at once hold each    BIST runs on one slice of a system at a time, none (text)
               other's requests in their request queues, and       or with request traffic stopped (interface,
               neither drains.                                     TAP and memory BIST; integration notes).
R5-4  minor    The specification held a way busy and woke an       The specification says freed, as the          ``test=deferred_install_probe``
               install-pending entry at completion, while the      interface and the RTL do.
               interface and the RTL use the free, which now
               comes an acknowledgement later for a ``WB``.
R5-5  minor    The capture of the home tag was unstated. Taken     The home tag is taken only from the response  ``test=served_write_back_flush``
               from the socket's acknowledgement (``rtag`` zero),  that the entry waits for before its final     (tid of the onward ``RSP_DONE``)
               the onward ``RSP_DONE`` would name the wrong home   response.
               entry.
R5-6  minor    A release 1.4 slice never acknowledges the          Every slice of a system is of the same        none (text)
               ``RSP_DONE`` of a ``WB``, so a release 1.5 home     release from 1.5 on (integration notes).
               waits for good.
===== ======== =================================================== ============================================= =====================================
