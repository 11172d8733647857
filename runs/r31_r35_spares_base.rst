r31 to r35: the base of release 1.3, spares, kept port buffers and the metal revision
=====================================================================================

The layout flow gained a stage of its own after global placement,
``4_spare_cells`` (``flow/spare_cells.tcl``), kept buffers on unread inputs,
one pin group for the AXI4-Lite port and streams without dates. The top's RTL
gained the metal revision's tie pairs. The slice's synthesized netlist came
out byte for byte that of r26, since its RTL is unchanged.

r31, the slice
--------------

The spare stage put 58 groups over the slice's core, all with a flip-flop::

    spare cells: 58 groups, 58 with a flip-flop, 754 cells, 78.6 um2, pitch 18.9 um (other logic 75.6 um)
    port buffers: test_mode is unread, kept buffer unread_port_buffer_0

The tree builder took the spare flops as sinks, and the ECO stage left the
58 tie-low nets alone, as it should (``RSZ-9918 58 constant output(s) ...
dont_touch ... hold them``). The pins, die and core are those of r26, PINS
section byte for byte.

============================  ==================  ==================
figure (flow, after the ECO)  r26 (release 1.2)   r31
============================  ==================  ==================
setup, SS                     +11.3 ps            +12.8 ps
hold, FF                      +11.2 ps            +10.2 ps
cells                         52,435              53,505
cell area                     8,261.5 um2         8,343.1 um2
ECO                           933 added, 116      954 added, 88
                              resized             resized
============================  ==================  ==================

The slice was laid out a second time in the same folder when the floorplan
script changed for the top's pin group, which the slice does not use. Its GDS
from the second database was equal byte for byte to the first stream, and so
were two streams of the same database: the stream writes no dates now
(``flow/gds_no_dates.py``, and ``flow/pin_metal.py`` for the slice).

r32 to r34, the top
-------------------

All three runs placed 91 groups (72 to 74 with a flip-flop, 14 in the edge
rows without one) and kept buffers on the nine unread inputs. They differ in
the pin constraint of the AXI4-Lite port and the delay chain of its clock
gate.

r32 constrained the AXI4-Lite pins to the west face of the strip, one region
for all. The unread pins went to the region's ends (``axil_wstrb[3:1]`` at
190.1 um, the other five at 244.6 to 245.1 um, 30 um from the others), and
the placer put the AXI4-Lite clock gate at x = 40 um, among its registers.
The tree under the gate came out about 23 ps shorter than with the gate at
the west edge, and flat timing read the unit's skew at 46.8 ps, the
registers of the AXI4-Lite file 11 ps ahead of every other::

    func     slow  clock skew        46.8 ps  pass  limit 100, 444.2 at u_axil_regs.rdata[1]$_DFFE_PP_/CLK

r33 made the AXI4-Lite port one pin group (``pin_groups``), which put the
unread pins among the others, and gave the gate's chain two more delay cells.
With the group the gate came back to the west edge (x = 3.0 um), where it
stood in release 1.2, so the two cells put its registers 40 ps late
(506 to 510 ps) and the skew at 54.2 ps.

r34 keeps the pin group with release 1.2's three delay cells, and the
AXI4-Lite registers lie at 461.5 to 465.9 ps, within the top's own
registers. The pins of the port now stand side by side from 207.6 to
217.0 um up the west edge, ``axil_wstrb[3:0]`` at 207.6 to 207.9 um beside
``axil_wdata``.

================================  ==================  ==================  ==================  ==================
figure                            r30 (release 1.2)   r32                 r33                 r34
================================  ==================  ==================  ==================  ==================
setup, flow, SS                   +59.7 ps            +40.8 ps            +50.2 ps            +70.8 ps
hold, flow, FF                    +12.7 ps            +12.8 ps            +12.6 ps            +12.6 ps
cells (ECO added)                 50,035 (5,136)      49,475 (5,376)      48,727 (4,677)      50,885 (4,816)
AXI4-Lite registers, flat, SS     467.7-470.3 ps      444.2-451.9 ps      506.4-510.1 ps      461.5-465.9 ps
unit skew, flat, SS / FF          31.7 / 31.0 ps      46.8 / 48.3 ps      54.2 / 31.1 ps      38.6 / 35.2 ps
================================  ==================  ==================  ==================  ==================

Skew on r34
-----------

r34 misses the unit's skew aim of 35 ps at SS. The AXI4-Lite branch no longer
sets it: the earliest register is a slice's (455.1 ps) and the latest a
slice's response-queue head (493.7 ps). Each slice spreads its own registers
over 32.3 ps, against 31.6 in release 1.2, and the spare flops take 0.4 ps of
that. The rest comes from the H-tree, which reaches the east slices later:

=====================  ============  ============
slice clock pin, SS    r30           r34
=====================  ============  ============
flow's extraction      275.2-276.3   272.8-278.3
flat, sign-off's       293.3-294.3   290.5-296.6
extraction
=====================  ============  ============

The east half's buffer is reached 2.4 ps after the west half's, and the east
column nets were routed 142.2 um long against 135.2 um for the west ones,
through the crowded east of the strip. The H-tree's wires are the same
length by design, so the spread is the router's: one buffer drove both
halves, and one drove both columns of a half, so each of those nets had two
long branches that the router laid out apart. A trial of release 1.2 (r29)
showed the same 4 ps shift.

r34 also left the revision's tie-high cells where the placer put them
without a load, 150 to 175 um east of their tie-low cells, so bit 0 of
revision 0x01 took a wire of that length.

r35, a driver for each span
---------------------------

r35 gives every span of the H-tree a buffer of its own: one at the centre for
each half and one at each half's middle for each column, side by side, so
that no designed net branches on its way. The spare stage puts each unloaded
tie-high cell beside its tie-low cell. It was first laid out as a trial in a
folder of its own, and then by the flow in its own folder, where its routed
DEF came out byte for byte the trial's.

======================================  ================  ================  ================
figure                                  r30               r34               r35
======================================  ================  ================  ================
slice clock pins, SS (flow's report)    275.2-276.3 ps    272.8-278.3 ps    270.5-272.2 ps
unit skew, SS / FF                      31.7 / 31.0 ps    38.6 / 35.2 ps    34.2 / 31.4 ps
insertion, SS / FF                      483.1 / 349.9 ps  493.7 / 357.3 ps  486.7 / 357.1 ps
setup, flow, SS                         +59.7 ps          +70.8 ps          +78.0 ps
hold buffers, top                       5,242 (6.0%)      4,936 (5.6%)      5,215 (6.0%)
======================================  ================  ================  ================

The slice pins now lie within 1.7 ps, and the unit's skew meets the aim of
35 ps again, with 0.8 ps to spare: the slices spread their own registers
over 32.3 ps, and that sets the skew. The tie pairs stand within 0.7 um of
each other. The hold buffers came back to release 1.2's share.

