Tie cells on the shift inputs
=============================

The first full-size placement held 76,733 cells besides taps, against 58,669
in the floorplan of the scan-inserted netlist. Of the 18,000 cells that
detailed placement added, 11,942 were TIELOx1 cells.

Until the chains are stitched, the shift input of every scan flop is tied low,
with one tie cell for 32 flops. The electrical repair ahead of legalization
gave every one of those loads a tie cell of its own. The cells cost area and
placement sites and are all removed again when the chains are stitched.

The tie nets (``scan_tie_*``) are now set ``dont_touch`` in
``flow/detail_place.tcl``. The same global placement was placed again:

======================== ========= =========
Figure                   Before    After
======================== ========= =========
placed cells, no taps    76,733    64,721
TIELOx1 cells            12,316    783
cell area (um2)          10,129.5  9,584.5
worst setup slack (ps)   +6.6      +10.0
======================== ========= =========

The remaining 783 tie cells are the 374 shift-input ties and the functional
constants, which repair still gives a cell at each load. Hold was not judged,
because the clocks are ideal before the tree is built.
