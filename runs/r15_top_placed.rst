r15 and r16: the top on the real slice
======================================

The top was synthesized against the slice's slow view (25,688 cells in r15,
25,682 in r16) and placed with eight slices of 126.576 x 189.000 um on a die
of 563.544 x 444.420 um. In r15, on views of the slice at global route, the
functional paths met by 40.2 ps, but the scan ports missed by far, and setup
repair left slew misses on long nets::

    scan_inputs max worst -738.9
    scan_outputs max worst -204.2
    g_slice[5].u_slice/cfg_depth_base[11]  318.92  413.48  -94.56 (VIOLATED)

Setup repair took out 3,141 buffers, among them many of the 2,729 that the
first electrical repair had put in, after it judged the target out of reach
because of the scan ports. Detailed placement now runs ``repair_design`` once more after
``repair_timing``. In r16, on the routed slice's views, three slew misses of
under 7 ps remain.

The scan ports of the top keep 40 % of the functional period in the flow
constraints. ``scan_en`` crosses the die to every slice, and the slice's view
asks it about 450 ps ahead of its clock pin, so it cannot meet at 943 ps. The top's own
chain ends in a lockup latch that launches on the falling edge, and the
slices' chains pass straight to the top's ports::

    Startpoint: scan_lockup_7 (negative level-sensitive latch clocked by core_clk)
    Endpoint: scan_out[135] (output port clocked by core_clk)
                      -377.4  538.0   output external delay
                               -165.6   slack (VIOLATED)

These paths only move data in shift mode, at 10 ns.

===================  ===========  ===========
                     r15          r16
===================  ===========  ===========
core_clk WNS         +40.2 ps     +53.2 ps
axil_clk WNS         +216.6 ps    +213.3 ps
scan inputs WNS      -738.9 ps    -599.3 ps
scan outputs WNS     -204.2 ps    -137.9 ps
hold WNS (fast)      -15.0 ps     -15.3 ps
slew misses          36 and more  3
overflow             0            0
tightest gcell       117 %        118 %
===================  ===========  ===========

Hold is not repaired before the top's clock tree, which was not built. Global
routing has no overflow, but 2 % of the die lies above 100 % of what detailed
routing can fill, all in the crossbar strip.
