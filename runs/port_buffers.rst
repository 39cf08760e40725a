Buffers at the ports
====================

The first timing sign-off of the routed layout passed every slack item and
failed one electrical item:

.. code-block:: text

   FAIL  electrical   24 of 25 items passed
           fail port_buffers: 169 ports meet logic with no buffer or pad between:
           axi_araddr[0], axi_araddr[10], axi_araddr[11], axi_araddr[12], axi_araddr[13]
           and 164 more

No stage put a cell on the ports, and the repairs buffered only those whose
nets broke a limit. The tree stage now starts with ``buffer_ports``, which
added 286 input and 254 output buffers (``HB1xp67_ASAP7_75t_SL``) and leaves
out the clock inputs and the ports under case analysis. The repairs may size
these buffers but keep them.

The routed layout met the layout tool's extracted timing without a further
repair, and its detailed route closed in 10 minutes instead of 23:

============================ ============ ============
Figure (func)                Before       After
============================ ============ ============
setup after the tree (ps)    +2.4         +1.0
hold after the tree (ps)     +1.8         +0.5
setup, final (ps)            +6.3         +0.1
hold, final (ps)             +6.2         +6.4
router violations            0            0
cell area, final (um2)       21,022       21,059
============================ ============ ============

The new layout was not yet judged by the timing sign-off, and the way
macros ``u_dir0`` and ``u_dir1`` came out 17 ps later than their target at
the tree stage (261 ps for 244).
