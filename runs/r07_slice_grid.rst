r07: slice grid for the 0.6 % drop
==================================

The specification allows the slice 0.6 % of static drop at the workload
power. We read the drop of the placed stand-in slice with the grid fed at its
M7 straps, the SRAMs at 6 mW and 3 mW, and the cells at an input activity of
0.1 (32 mW in all, at the slow corner's 0.63 V)::

    Net              : VDD
    Worstcase IR drop: 3.54e-03 V
    Percentage drop  : 0.56 %
    Net              : VSS
    Percentage drop  : 0.63 %

That is at the limit before the real netlist, with more cells and a real
workload, has been measured. The M5 straps (5.4 um pitch) and the M7 straps
(10.8 um) were halved in pitch. With the same placement the drop fell by half
on VDD and by a third on VSS, and global routing still shows no overflow.

===================  ==============  ==============
                     before          after
===================  ==============  ==============
M5 strap pitch       5.4 um          2.7 um
M7 strap pitch       10.8 um         5.4 um
VDD drop             0.56 %          0.28 %
VSS drop             0.63 %          0.42 %
setup WNS            -405.8 ps       -405.8 ps
overflow             0               0
===================  ==============  ==============

This used an assumed activity, not the workload, and the slow corner, not the
typical one that the sign-off takes. The sign-off's drop check on the real
netlist is still to be run.
