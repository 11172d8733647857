r18 and r19: the routed top
===========================

The top of r17 was routed with no violations. Its functional paths met at the
slow corner and hold met at the fast one, but hold repair had added 12,406
buffers, 1,046 um2 or 13.9 % of the cell area, against the budget of 10 %.
Most of them (7,367) came from the repair at global route::

    [INFO RSZ-0046] Found 1267 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -8.529 | -317.615 | ...
        final |    1013 |    7367 |            0 |    +0.3% |   8.743 |   0.000 | ...

The global routes price the long clock wires of the top slower than
extraction does. At the fast corner the reference register of the port
budgets was at 372 ps on global routes and at 323 ps once extracted, while
the clock pin of slice 0 moved only from 172 to 153 ps. Ports and slice pins
then looked short of hold by up to 30 ps that the routed top never lacked,
and a memory-fabric output got seven buffers and met hold by 101.9 ps::

    g_slice[0].u_slice/mf_req_data[5] (codec_slice)  320.0
    hold28668/Y ... hold32790/Y (BUFx2, BUFx4)       +98.6
    mf0_req_data[5] (out)                            419.9   slack 101.9 (MET)

In r19 the top repairs hold after the tree, on placement wires, and again on
extracted wires after detailed routing, and the global-route stage repairs
setup alone (``route_hold_repair`` in the top's settings; the slice keeps its
repair there). The hold buffers fell to 7,061 and 8.1 % of the cell area.
They now sit on paths that start at a port or end at a slice's registered
input with no external hold delay, where a 10 ps margin asks for one or two
buffers on each bit: 2,297 before top registers (among them those of
``dt*_req_data``), 1,959 before the slices' ``mf_rsp_data`` and 1,405 on
memory-fabric outputs.

=================================  ==================  ==================
                                   r18                 r19
=================================  ==================  ==================
functional setup WNS (SS)          +18.5 ps            +23.3 ps
hold WNS (FF)                      +12.8 ps            +11.2 ps
hold buffers                       12,406 (13.9 %)     7,061 (8.1 %)
unit insertion, SS                 not read            417.9 to 465.6 ps
unit insertion, FF                 not read            289.5 to 321.6 ps
unit skew, SS / FF                 not read            47.8 ps / 32.1 ps
router violations                  0                   0
global-route overflow              0                   0
=================================  ==================  ==================

The stage figures of r19, from each stage's report (setup at SS and hold at
FF, functional paths of ``core_clk``; the scan ports apart):

=====================  ============  ============  ============  ===========
stage                  setup (SS)    hold (FF)     scan in       scan out
=====================  ============  ============  ============  ===========
detailed placement     +53.2 ps      -15.3 ps      -599.3 ps     -137.9 ps
clock tree             -50.7 ps      +5.2 ps       -609.6 ps     -247.5 ps
global route           -95.4 ps      -3.8 ps       -538.0 ps     -211.6 ps
detailed route         +23.3 ps      +11.2 ps      -454.1 ps     -237.1 ps
=====================  ============  ============  ============  ===========

Timed with one corner loaded at a time, as sign-off does, the routed top of
r19 reads +22.2 ps of setup at SS and +12.8 ps of hold at FF on the functional
paths (+244.2 ps and +27.8 ps at the other corners).

The report at global route times a fresh trial route, which is slower than the
stage's own; the routed figures come from extraction. Hold before the tree is
not repaired. The slice clock pins come at 228 to 238 ps at SS and 163 to 173
ps at FF, and the top's registers at 426 to 441 ps and 290 to 311 ps.

Congestion
~~~~~~~~~~

Global routing ended with no overflow after three extra rounds. The tightest
gcell is in the strip, at 117 % of what detailed routing can fill, and 2.1 %
of the die is above 100 %. Detailed routing still closed in six rounds
(6,062, 1,988, 1,148, 636, 327 and 0 violations), so we kept the strip at
55 um and its cells as placed. We counted the routed horizontal wires
that cross the strip at eight places. The busiest is near the east end of
the third slice column, at x = 410 um:

======  ========  ======================  ==========
layer   wires     tracks across 55 um     used
======  ========  ======================  ==========
M2      601       1,412                   43 %
M4      805       1,147                   70 %
M6      489       860                     57 %
======  ========  ======================  ==========

The other cuts carry 1,250 to 1,560 wires, and the one west of the first
column 645. These counts hold the local wiring of the strip's cells besides
the plan's 1,100 bus wires, and each layer keeps room, so the hot spots are
local (pin access among the strip's registers) and not a shortage of tracks.

Scan ports keep 40 % of the period in the flow constraints and are not judged
here. No sign-off run was made on the top's layout.
