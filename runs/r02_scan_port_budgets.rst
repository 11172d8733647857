r02 and r03: scan ports in the functional budgets
=================================================

With the project's flow constraints the placed stand-in slice (5,953 flops,
three SRAMs) read a worst setup slack of -405.8 ps at the slow corner, against
the limit of -47 ps::

    Startpoint: scan_lockup_9 (negative level-sensitive latch clocked by core_clk)
    Endpoint: scan_out[9] (output port clocked by core_clk)
                     0.0  471.7  471.7   clock core_clk (fall edge)
                        -707.5  207.9   output external delay
                               -405.8   slack (VIOLATED)

The lockup latch that ends each chain launches on the falling edge, and the
output budget of 75 % of the period leaves it nothing. The same budget on
``scan_en`` times the enable tree at the functional period. Repair spent its
effort on these ends: 384 of the 400 worst ends were functional, the worst at
-100.5 ps.

In r03 (an experiment, not a fix) the scan outputs and the scan enable were
taken out of the functional budgets with false paths. The functional worst
slack then came to -65.1 ps and the total negative slack fell to a third. The
rest of the miss is the stand-in's own logic: its worst paths are 28 cells
deep, and synthesis had already estimated them 30 ps short.

================  ===========  ===========
                  r02          r03
================  ===========  ===========
WNS (all ends)    -405.8 ps    -65.1 ps
functional WNS    -100.5 ps    -65.1 ps
TNS               -332 ns      -116 ns
hold WNS (fast)   -9.8 ps      -10.6 ps
overflow          0            0
area              8,256 um2    8,233 um2
================  ===========  ===========

The fix belongs in the constraints: the scan outputs and the scan enable
should be timed in shift mode, and left out of the functional budgets of the
flow constraints. Until then the placed slack of the slice cannot be judged
against the -47 ps limit. Hold was not repaired at this stage, and the real
slice netlist was not yet available, so neither number is final.
