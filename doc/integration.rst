Integration notes
=================

This note lists what the GPU around the depth codec must provide, and what
the block hands over. Ports, registers and ordering rules are in the
*Depth codec interface*.

Clocks and resets
-----------------

``core_clk`` enters at the southwest corner and drives an internal tree of
about 420 to 470 ps at the slow corner, balanced with the slices' own trees.
The render backends should allow for that insertion delay. ``clk_div_phase``
must be high on alternate core cycles, distributed with the clock spine, and
the AXI4-Lite master must use the ``axil_clk`` edges that follow its high
samples. Both ``core_rst_n`` and ``axil_rst_n`` are synchronized inside, so
they may be driven from any clock, and a core reset must last at least two
core cycles. ``jtag_trst_n`` is an asynchronous reset.

Memory fabric
-------------

Each slice's port starts with zero credits and expects the fabric to grant
its full count when ``link_up`` rises. The fabric must cancel the responses
of every request made before a fall of ``link_up``, including those that
memory returns after it rises, and must hold room for twice its credit count
or drain before it grants again. Responses have no backpressure.

Software
--------

Software clears the mode table (every tile raw) before it sets
``CONTROL[0]``, and sets both base addresses first. A flush covers every
depth-test beat accepted before the ``COMMAND`` write. BIST invalidates every
tile, so software flushes first.

Hand-off views
--------------

``make handoff`` builds, for each level, the GDS, the LEF abstract, the
Liberty views of the slice, the routed netlist, the SPEF and the SDC of each
mode, into ``build/handoff/``. The slice's SRAM macros are the kit's and have
only a typical timing view, so paths through them carry a further 10%
derate.
