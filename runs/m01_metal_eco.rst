m01 and m02: the metal-only ECO of revision 0x01
================================================

Revision 0x01 makes the AXI4-Lite register file honour the write strobes and
reads 0x0DC0_0101 in ``ID``. It was made on the routed base top of r34 by the
scripted stages of ``eco/eco.mk``: the RTL and testbench changes are the
patches ``eco/rtl.patch`` and ``eco/tb.patch`` to copies, the netlist change
is ``eco/metal_eco.tcl``, and only the changed nets are routed, with every
other net held (``flow/hold_route.tcl``, ``flow/splice_nets.py``). No cell
was added, removed, moved or resized, so the fallback of a functional ECO was
not needed.

Spares used
-----------

The script finds each register's select by query and builds one select and
one inverse a lane. It found every register and every lane::

    metal eco: DEPTH_BASE select _16207_ from _33590_, inverse _16208_
    metal eco: DEPTH_BASE lane 1, 8 flops, 8 select and 8 inverse pins moved
    metal eco: MODE_BASE select _16170_ from _33553_, inverse _16172_
    metal eco: COMMAND lane 0, 3 flops, 3 select and 2 inverse pins moved
    metal eco: 27 cells reconnected, 55 nets to route

==============================  =============  ================  ==================
new net                         spare          cell              at (um)
==============================  =============  ================  ==================
eco_lane_0_term                 spare_4_or2    OR2x2 RVT         61.9, 212.2
eco_lane_1_term to _3_term      spare_1 to 3   OR2x2 RVT         51.4-63.2, 203-212
                                _or2
eco_depth_base_select           spare_2_buf    BUFx2 RVT         53.5, 212.8
eco_mode_base_select            spare_4_buf    BUFx2 RVT         64.5, 212.2
eco_control_0_select, inverse   spare_4        AND2x2, NAND2x1   61.0-61.8, 212.0
eco_depth_base_1 to 3           spare_1 to 3   AND2x2, NAND2x1   50.2-62.9, 203-212
eco_mode_base_0 to 3            spare_6, 75,   AND2x2, NAND2x1   52.5-102.2,
                                5, 7                             191-218
eco_counter_select_0            spare_10       AND2x2, NAND2x1   122.2-122.9, 212.6
eco_command_0                   spare_80       AND2x2, NAND2x1   108.2-109.0, 191.4
revision bit 0                  g_bit[0]       TIEHIx1 RVT       (its tie-low's
                                .u_tie_high                      pair)
==============================  =============  ================  ==================

``build/depth_codec_eco/eco_spares.tsv`` lists every cell with its inputs.
The strobes come from the free outputs of the kept port buffers of
``axil_wstrb``.

Wires
-----

The 55 nets that the edit touched lost their wires and were routed alone, M2
to M7, with the other 55,674 nets as special wires and 6,048 guard boxes
around the 80 nets of the clock rule::

    hold route: 4560 violations at the end of the route, guards included
    hold route: 0 violations after detailed route
    hold route: 4 changed shapes nearer to a clock net than its rule, by layer: M2 4
    compare DEF: 55674 nets and 2 special nets held, 179862 components, 55 nets listed of which 55 changed
    compare DEF: PASS

The guards' own width and spacing count in the router's last check, so the
route is judged by a check without them. The four shapes within a clock
net's rule on M2 lie beside clock-cell pins, where the flow's own routing has
548 such places. Wiring of the 55 nets (``flow/eco_wires.py``):

=======  ==============  =============  =========  ========
layer    base wire (um)  ECO wire (um)  base vias  ECO vias
=======  ==============  =============  =========  ========
M1       0.0             0.0            378        403
M2       96.5            467.0          237        405
M3       70.6            295.3          81         218
M4       143.8           863.3          18         104
M5       2.0             147.3          6          10
M6       65.9            62.4           0          0
total    378.8           1,835.3        720        1,140
=======  ==============  =============  =========  ========

The vias are counted at their lower layer. M7 and above are untouched. The
strobe nets are 150.8, 57.5, 55.4 and 65.1 um long, driven by the kept
``BUFx3`` port buffers with 82 ps of slew at SS.

Timing of the changed registers
-------------------------------

On the flow's extraction, ``make eco-timing``, before (r34) and after (m01):

==============  =========  ===========  ===========  ==========  ==========
register        endpoints  setup, base  setup, ECO   hold, base  hold, ECO
==============  =========  ===========  ===========  ==========  ==========
CONTROL         1          +471.7 ps    +418.9 ps    +27.3 ps    +26.8 ps
DEPTH_BASE      24         +370.7 ps    +317.2 ps    +18.1 ps    +13.9 ps
MODE_BASE       28         +344.1 ps    +265.8 ps    +17.6 ps    +14.3 ps
COUNTER_SELECT  6          +504.1 ps    +410.9 ps    +20.7 ps    +22.0 ps
COMMAND         3          +605.8 ps    +509.6 ps    +27.8 ps    +28.0 ps
==============  =========  ===========  ===========  ==========  ==========

The worst strobe path, ``axil_wstrb[0]`` into ``COUNTER_SELECT``, keeps
481.5 ps of setup, and the worst hold is a strobe into ``DEPTH_BASE`` at
+13.9 ps.

What failed on the way
----------------------

* The register patterns of the first script matched nothing: the database
  keeps the escapes of bracketed names, and a Tcl list takes them off
  again. The script now matches names without escapes, by field and bit.
* Sign-off's testbench takes at most 12 runs, and the patched testbench had
  13 with the strobe run (``bench/runs: 13 runs (at most 12)``). The strobe
  cases now also run at the end of the AXI4-Lite run, and the strobe run
  stays for the failing case on the base RTL.
* The first routed ECO failed sign-off's slew limit on ten pins, all on
  ``MODE_BASE``'s select, whose ``AO21x1`` driver now reached the gates of
  four lanes 50 um apart::

      fail slew/func/SS: 10 pins over; worst spare_7_and2/A 0.3642 ns (at most 0.32), spare_7_nand2/A 0.3642 ns (at most 0.32)

  A select that spreads over several lanes now reaches them through a spare
  ``BUFx2`` beside its driver, which took two more spares and two more nets.
  That run was stopped, and the ECO was made again.
* The route depends on the thread count: a trial at 4 threads with M6 as
  the top layer wired 1,346 DEF lines differently. The stage pins 8 threads.

m02, the same ECO on r35
------------------------

Once the base was laid out again as r35 (``runs/r31_r35_spares_base.rst``),
the ECO was made again on it by the same stages. The synthesized netlist is
the same, so the script found the same selects, and the placer had put the
spare groups near the register file in the same places, so it took the same
27 cells. The first route on r35 took 18.4 um of M7 and two vias to it,
which the ECO's frozen table keeps as the base's, so that route was stopped
before its sign-off and the change is now routed on M2 to M6 alone
(``ECO_TOP_LAYER``). The route then held every other net again::

    hold route: 0 violations after detailed route
    compare DEF: PASS

=======  ==============  =============  =========  ========
layer    base wire (um)  ECO wire (um)  base vias  ECO vias
=======  ==============  =============  =========  ========
M1       0.0             0.0            377        402
M2       153.0           453.0          238        415
M3       72.9            284.5          79         217
M4       138.2           673.9          8          96
M5       0.6             149.8          2          17
M6       13.4            95.2           0          0
total    378.1           1,656.4        704        1,147
=======  ==============  =============  =========  ========

The strobe nets are 149.7, 57.3, 55.3 and 65.1 um long, with 78 ps of slew
at the port buffers' outputs at SS. The flow's limits report finds no slew,
load or fanout violation.

==============  =========  ===========  ===========  ==========  ==========
register        endpoints  setup, r35   setup, m02   hold, r35   hold, m02
==============  =========  ===========  ===========  ==========  ==========
CONTROL         1          +500.7 ps    +444.0 ps    +22.3 ps    +24.0 ps
DEPTH_BASE      24         +343.7 ps    +281.5 ps    +20.2 ps    +10.8 ps
MODE_BASE       28         +363.9 ps    +254.2 ps    +19.3 ps    +12.6 ps
COUNTER_SELECT  6          +459.4 ps    +371.3 ps    +22.4 ps    +25.5 ps
COMMAND         3          +600.6 ps    +515.7 ps    +22.0 ps    +22.5 ps
==============  =========  ===========  ===========  ==========  ==========

The revision's tie-high cell of bit 0 now stands beside its tie-low cell, so
the bit's new wire is short.
