ECO flow from the release 1.3 layout
====================================

Release 1.3 keeps the ECO stage (``flow/eco*.tcl``, ``scripts/eco_*.py``,
``mk/eco.mk``) as the project's ECO flow, to start from the release 1.3
layout. This record is its first run from that layout, on commit ``51735a1``
plus the changes that it led to (``scripts/eco_target.py``,
``scripts/eco_wires.py``, ``mk/eco.mk``), from the working build whose
layout the release 1.3 release run rebuilt byte for byte
(``runs/release_1.3.rst``). It is a flow test, not a release.

The change under test
---------------------

``tests/cases/eco_status_epoch.patch`` puts the low three bits of the tag
epoch into bits 4 to 2 of ``STATUS``, which read as zero in release 1.3. It
is the function of case E-11, which the specification leaves as the next
metal-only job; the patch has no testbench change and no specification
text, and it is not a release. The ECO flow does not make metal-only changes:
it places new cells from a resynthesized netlist, as it did for release 1.2.
The metal-only version of the change, on the spare cells, has not been made.

.. code-block:: text

   make eco eco-gds ECO_RTL_PATCH=tests/cases/eco_status_epoch.patch \
       ECO_SOURCES='tag_epoch*' ECO_BUILD=build/eco-status THREADS=8

What the runs found
-------------------

First run: the target netlist did not read back (a syntax error at a
copied cell). The read multiplexer's cone reaches the ``VERSION`` tie cells,
which release 1.3 added and keeps by name, and ``scripts/eco_target.py``
copied them under their hierarchical names without escaping. It now joins a
tie cell that the layout holds by the same name and kind as it stands,
so that each ``VERSION`` bit keeps one tie pair that a metal-only change can
find, and escapes the names of the cells that it copies.

Second run: the netlist update and placement passed (7 cells added, 3
removed, 25 changed nets and 102 nets over their pins taken up), but with
every other wire fixed, as for release 1.2, the router ended with 5,135
violations: 4,069 metal spacing and 974 corner spacing on M1, and 92 end of
line and corner spacing on M2 and M4. It had added M1 patches at the
first-layer vias of 4,555 held nets and could not move the wires beside
them. Read and tried, each a routing session from the same placed DEF:

- the router's own check of the release 1.3 route (``-check_only``) counts
  no violation, so the start wires are clean;
- routing without the antenna cure, and routing without timing, ended with
  the same violations (5,135 and 5,131);
- lifting dont_touch from the spare cells, the ``VERSION`` ties and their
  nets changed nothing (5,135);
- with no wire fixed, the router closed with no violation in 66 s.

The router adds the patches in its last passes, after the changed nets are
routed, on this layout and not on release 1.1's (one held net changed in the
release 1.2 ECO). The cause inside the router was not found. ``mk/eco.mk``
now takes ``ECO_HOLD_WIRES``: 1 fixes the other wires as before, and the
default 0 lets the router move them; ``scripts/eco_wires.py keep`` passes
the placed DEF on unchanged, and the release step counts every net that the
ECO did not take up whose wires differ from the start layout.

Third run, with the default: 5 min 37 s at eight threads.

.. code-block:: text

   eco target: 65 registers take new cones (0 new registers and gates), 1171 cells copied from the new netlist
   eco chains: 0 flops added, lengths [735, 735, 735, 735, 735, 734, ...]
   eco wires: no net fixed, 127 left to the router and every other wire free to move
   eco wires: 0 fixed nets released; 3809 nets that the ECO did not take up differ from the start layout
   eco: 7 cells added, 3 removed by the netlist update
   eco: 25 changed nets, 25 of them routed in whole, and 102 nets over their pins to route
   eco: 0 router violations
   worst slack max 9.8
   worst slack min 5.2

The 3,809 nets that differ carry the router's M1 patches (3,474 of them) or
moved wires. Signal wiring on M1 to M7 therefore changed well beyond the
cones, which a top that holds masks would have to allow for.

Checks on the ECO layout
------------------------

- Equivalence: ``tools/equivalence.sh`` on the ECO's final netlist against
  the patched RTL, with the resynthesized netlist's hints, ended
  ``EQUIVALENT (exit 0)`` with scan_en and test_mode at 0.
- Netlist checks with the ECO's variables (``make print-eco-check-vars``):
  scan shift passes on 16 chains in 831 shift cycles, BIST passes on 12
  macros in 5,522 core cycles, and ``VERSION`` reads 0x00010300 with each of
  the 32 bits flipping alone when its tie net is forced.
- Sign-off's checks, run with ``--only`` on
  ``tests/cases/eco_status_epoch.toml`` (``signoff/dir_slice.toml`` with the
  ECO's files and a ``[frozen]`` section against the release 1.3 layout):

  .. code-block:: text

     PASS  frozen       9 of 9 items passed
             note: placement: frozen.except allows 3 changes
     PASS  placement    4 of 4 items passed
     PASS  electrical   25 of 25 items passed
     PASS  parasitics   3 of 3 items passed
     PASS  slack        96 of 96 items passed
     PASS  corners      17 of 17 items passed
     PASS  routing      6 of 6 items passed
     figures: cell_area_um2=9586.5 wire_length_um=7.558e+05 period_ns=1.111
       setup_slack_ns=0.009784 hold_slack_ns=0.005245

  The first of these runs named the removed cells without a reason, and its
  frozen check stopped with an error; the frozen check was run again alone
  with the reason and passed. The other checks are from the first run.

Not run on the ECO layout: the bench, coverage, mutants and the logic checks
of sign-off (``design.json`` names ``rtl/``, not the patched copy), power and
IR drop, the clock and constraint audits, the hand-off views, and a whole
sign-off run. DRC and LVS are in the next section.

DRC and LVS
-----------

The first DRC and LVS run on the ECO layout was cut off when its machine
stopped. They were run again on commit ``008b2d1`` from an empty build
folder. ``make gds THREADS=8`` rebuilt the release 1.3 layout in 6 minutes,
and its final DEF has the SHA-256 that the release record gives
(``463092442465018a…``). The ``make eco eco-gds`` command above then gave the
same lines as the third run (7 cells added, 3 removed, 3,809 other nets
changed, 0 router violations, setup +9.8 ps, hold +5.2 ps). Then:

.. code-block:: text

   signoff run tests/cases/eco_status_epoch.toml --only drc,lvs -j 4 --out build/so-eco13d

   PASS  lvs          7 of 7 items passed, 160 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed, 779 s
           note: the deck ran on 87 of the die's 435 windows; --seed draws others
           note: 84893 markers lie in 17 rules that stock blocks break too, and are not judged

DRC ran on sign-off's default draw only (87 windows). The other seeds that
the release layout was drawn with (``runs/release_1.3.rst``, DRC over
several draws) were not run on the ECO layout.
