r11 and r12: the real slice at placement
========================================

The first placement of the synthesized slice (49,840 cells, 10,148 flops,
three SRAMs) on an outline of 126.576 x 189.000 um read a worst setup slack of
-404.4 ps at the slow corner, with 10,562 ends missing after repair::

       Iter   | Removed | Resized | Inserted | ... |    WNS   |    TNS     |  Viol  |  Worst
            0 |       0 |       0 |        0 | ... | -464.721 |  -581577.6 |  10830 | scan_out[0]
        final |    6386 |   31342 |     3490 | ... | -404.631 |  -443797.1 |  10562 | scan_out[0]

With the scan ports in path groups of their own, the ends fell into three
sets::

    group core_clk: worst -102.9, 430 failing ends
    group scan_enable: worst -90.6, 10055 failing ends
    group scan_output: worst -404.4, 16 failing ends

Almost every failing end was a scan enable pin. The flow constraints gave
``scan_en`` the functional input budget of 75 % of the period, so its tree to
10,148 flops could not meet, and the lockup latches, which launch on the
falling edge, could not meet the output budget of ``scan_out``. Repair works
on the worst ends and the total, so the functional ends (mostly in the
encoder's head and planes, then the decoder) were left at -102.9 ps.

The constraints now give the scan ports the whole period at the functional
clock and the shared budget only in shift mode. The same netlist and flow then
met at placement (r12), and the scan ports moved into their own report groups
for good.

==================  ===========  ===========
                    r11          r12
==================  ===========  ===========
functional WNS      -102.9 ps    +20.0 ps
scan inputs WNS     -90.6 ps     +203.5 ps
scan outputs WNS    -404.4 ps    +243.1 ps
TNS                 -436 ns      0
hold WNS (fast)     -9.6 ps      -9.5 ps
overflow            0            0
cell area           11,996 um2   11,934 um2
==================  ===========  ===========

Hold is repaired behind the clock tree, so the placed hold figure is not
judged. A trial with higher repair effort in r11 was left out, because the
constraints changed during it.
