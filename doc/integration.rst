Integration notes
=================

The node controller carries four ``dir_slice`` instances, interleaved by line
address bits [7:6]. Each is a hardened block with its own GDS, LEF and Liberty
views, placed with its north edge toward the crossbars.

Clocks
------

``core_clk`` enters at the southeast corner of the block on the south edge. The
block's own tree is built from that pin with an insertion delay of at most
350 ps and a skew of at most 80 ps, so that the four slices balance against
each other at the top. ``ctrl_clk`` is made inside the block by a clock gate
on ``core_clk``. Its enable, ``ctrl_phase``, comes from the controller's clock
unit, which toggles it every core cycle, so that all four slices and the
AXI4-Lite fabric see the same control phase. The AXI4-Lite fabric must be
clocked by the same divided clock, taken from the clock unit with that phase.
``tap_tck`` is asynchronous to both.

Resets
------

The three resets may be asserted asynchronously. Each is released inside the
block through a synchronizer of its own clock, so the top needs no
synchronization of its own. In scan test the core and control resets pass
around their synchronizers, so the test controller must then drive them
synchronously to ``core_clk`` (Test below).

A core reset alone is a recovery action. Before it is released the system must
stop traffic to the slice, flush the boards' copies of its lines, and reset
the crossbar end of every link of the slice together with it, so that no
message or credit from before the reset is still in flight. After the release
the slice initializes its arrays for 256 cycles and then grants its input
credits. The crossbar grants the output credits at the same time.

Configuration
-------------

``CONFIG`` sets the board number and the position of the home-board field in
the address. It must be written before traffic starts and only while the
slice is idle. The same value must be written to all four slices.

Test
----

Scan uses 16 chains on ``scan_in`` and ``scan_out``, with ``scan_en`` and
``test_mode`` from the chip's test controller. While ``test_mode`` is high,
``core_rst_n`` and ``ctrl_rst_n`` reset the registers directly and are timed
as scan inputs. They must come from the test controller on ``core_clk`` and
change at least two core periods before a capture edge. The TAP is the access
to the memory BIST and is not on a chain. Its IDCODE has a zero manufacturer
field, since no code has been assigned. BIST must be run at boot or with the
boards' caches flushed, because it ends by zeroing the directory.

Power
-----

The block is fed from bumps on a 50 um pitch over it, VDD and VSS in a
checkerboard, on the M8 and M9 mesh. The static IR-drop limit of 3% per rail,
at 1.25 times the heavier workload, is the block's share. The drop in the
package and the top level's grid comes on top of it and must be budgeted
there.

The bump map below is the block's side of that contract: the top places the
block so that its bumps fall on these centres, given from the die's lower
left corner. Each pad is taken as 16 um square. The M8 and M9 straps are 2 um
wide in VSS and VDD pairs on a 6.25 um pitch, with a pair centred under every
bump row and column, so each pad covers two M9 straps and two M8 straps of its
own rail. Sign-off feeds each rail at points 2 um apart along the M9 straps
under its pads (``[power]`` in ``signoff/dir_slice.toml``), and
``make check-bumps`` holds the grid and those feed points to the map.

=====  =====  =========  =========
Bump   Rail   x (um)     y (um)
=====  =====  =========  =========
R0C0   VDD    19.26      19.26
R0C1   VSS    69.26      19.26
R0C2   VDD    119.26     19.26
R0C3   VSS    169.26     19.26
R0C4   VDD    219.26     19.26
R0C5   VSS    269.26     19.26
R1C0   VSS    19.26      69.26
R1C1   VDD    69.26      69.26
R1C2   VSS    119.26     69.26
R1C3   VDD    169.26     69.26
R1C4   VSS    219.26     69.26
R1C5   VDD    269.26     69.26
R2C0   VDD    19.26      119.26
R2C1   VSS    69.26      119.26
R2C2   VDD    119.26     119.26
R2C3   VSS    169.26     119.26
R2C4   VDD    219.26     119.26
R2C5   VSS    269.26     119.26
=====  =====  =========  =========
