r22: the top's power mesh, reset bypass and port buffers
=========================================================

The top's first sign-off (so2) failed on three items that needed the design
or the layout to change::

    fail reset/core_rst_n: core_rst_n to u_strip_pipe.reset_mid_n: stage 1 of 2 (u_strip_pipe.reset_mid_n)
         must feed one flip-flop of its own clock and nothing else, and feeds ... and 44 more
    fail drop/VDD: 13.92 % (at most 1.8), 97.4 mV at g_slice[7].u_slice (489.98, 99.978)
    fail port_buffers: 1085 ports meet logic with no buffer or pad between

Reset bypass
------------

In test mode the tester drives each reset directly, past its synchronizer.
Synthesis had built that multiplexer glitch-free, and its consensus term
(raw reset AND synchronized reset) stays sensitive to the raw reset with
``test_mode`` held low. The bypass is now a module of two kit cells, an
inverter and an AO22, so that a low ``test_mode`` blocks the raw reset inside
the cell that it enters. The testbench passes 12 of 12 runs, and the crossing
check passes 16 of 16 items on the new netlist.

Power mesh
----------

Sign-off reads M8 and M9 at 0.4 ohm a square and feeds each bump where the
configuration says. Straps of 1.6 um every 25 um, each bump a single point,
put 97 mV between a bump and the far side of a slice. We tried meshes at the
power-grid stage with the router's own drop analysis, with the eight slices
at their signed-off power (47.2 mW each) and no other load, before placing
anything. The trial script was not kept; the figures of record are the
sign-off's below.

==========================================================  ==========
mesh (each net; pads feed their own straps)                 VDD drop
==========================================================  ==========
M8 and M9 1.6 um every 25 um, one point a bump (so2's)      13.3%
M8 2.0 um every 6 um, M9 4.0 um every 12.5 um               1.57%
M8 2.0 um every 6 um, M9 2.124 um every 6.25 um             1.27%
as above, the slice's M7 straps every 2.7 um                0.95%
as above, the slice's M7 straps every 1.35 um               0.67%
==========================================================  ==========

With each layer's resistance taken to nearly zero in turn, the slices' M7
straps held most of what was left (0.07% without them), then M8 and M9. M8
allows no strap wider than 2 um, and wide metal needs 1 um of spacing, so M8
and M9 now have about 2 um straps with 1 um gaps. M9 repeats eight times in a
bump pitch, so two or three straps of a pad's own net run under each 16 um
pad, and every one of them gets a feed point each 2 um along the pad. The
slice's M7 straps went from 5.4 to 1.35 um apart (r21). The M8 to M9 vias
use a cut pitch of 0.25 um, which gives 64 cuts where a strap of each net
crosses.

The sign-off on this layout, with the workload's power, read::

    drop/VDD pass 0.52514 % (at most 1.8), 3.68 mV at clkbuf_13_5__f_core_clk (454.032, 240.57)
    drop/VSS pass 0.56414 % (at most 1.8), 3.95 mV at clkbuf_leaf_248_core_clk (528.066, 209.52)

Port buffers
------------

The top uses the same port buffering as the slice (r21): 1,763 input and
2,168 output buffers went in at detailed placement, and no repair took one
out.

Results
-------

==============================  ==================  ==================
                                r19                 r22
==============================  ==================  ==================
setup WNS, core_clk (SS)        +23.3 ps            +25.8 ps
hold WNS (FF)                   +11.2 ps            +12.5 ps
scan inputs, flow's budget      -454.1 ps           -429.8 ps
scan outputs, flow's budget     -237.1 ps           -301.4 ps
cell area                       198,533 um2         198,680 um2
hold buffers, share of area     8.1%                4.8%
SLVT share of cells             15.9%               18.8%
unit insertion, SS              417.9 to 465.6 ps   418.9 to 462.0 ps
unit skew, SS / FF              47.8 / 32.1 ps      43.0 / 37.1 ps
router violations               0                   0
global-route overflow           0                   0
==============================  ==================  ==================

The stage figures of r22 (functional paths of ``core_clk``):

=====================  ============  ============
stage                  setup (SS)    hold (FF)
=====================  ============  ============
detailed placement     +37.4 ps      -1.8 ps
clock tree             -59.3 ps      +9.3 ps
global route           -26.8 ps      +1.0 ps
detailed route         +25.8 ps      +12.5 ps
=====================  ============  ============

Flat timing over both levels (own script, each level's netlist and SPEF)
reads +15.0 ps of setup at SS and +11.2 ps of hold at FF, a unit insertion of
456.3 ps and a skew of 37.4 ps at SS (35.3 ps at FF). The scan shift check,
BIST through the TAP (4,237 core cycles in all, 2,560 of them March C-) and
the four-state reset check pass on the routed netlists.

The scan ports still miss the flow's functional budget, as they did in r19;
they carry data in shift alone (see so2 and ``signoff/pending``).
