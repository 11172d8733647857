r21: slice port buffers, SRAM clock buffers and a denser M7
=============================================================

The first whole sign-off of the slice (so1) failed on two layout items that
the flow had to mend, and the top's drop analysis (so2) asked for more metal
in the slice's supply pins:

    fail port_buffers: 21 ports meet logic with no buffer or pad between: bist_enable, bist_start, ...
    fail slew/func/TT: 62.39 ps (at most 60), u_req_if.beat_tile[9]$_DFF_P_/CLK; 13 of 10164 pins over

Port buffers. The flow now runs ``buffer_ports`` ahead of the first
electrical repair at detailed placement. Setup repair then removed one of
them again (``xb_req_valid`` came out driving an inverter), so each repair
stage ends by giving a new buffer to any input whose net meets anything but
one buffer. The clock input is left alone. That put back one buffer at
detailed placement and two after the tree, and none at global route.

Clock slew. The 13 pins sat on the leaf that also carried the west SRAM's
clock pin, which has 25 fF against about 0.5 fF for a flop. Each SRAM now
gets a buffer of its own, of the same cell as the nearest leaf buffer and fed
from that buffer's input, so it stays at the leaf level of the tree.

Supply straps. The slice's M7 straps are its supply pins, and the top's drop
analysis feeds the slice through them. At 5.4 um apart they held most of the
top's drop (see r22). M7 takes no wider strap than 0.544 um, so the straps now
stand 1.35 um apart. M7 carries no signals in the slice, and routing was not
affected.

The stage figures (setup at SS, hold at FF, functional paths of ``core_clk``):

=====================  ============  ============  ============  ============
stage                  r14 setup     r14 hold      r21 setup     r21 hold
=====================  ============  ============  ============  ============
detailed placement     +25.2 ps      -9.2 ps       +19.0 ps      +2.5 ps
clock tree             -14.9 ps      +10.0 ps      -3.8 ps       +9.9 ps
global route           -12.2 ps      +5.8 ps       -4.1 ps       +9.6 ps
detailed route         +0.2 ps       +11.1 ps      +2.2 ps       +11.2 ps
=====================  ============  ============  ============  ============

The routed slice has no router markers, and global routing ended without
overflow. Cell area is 8,813 um2 and utilization 53.3% of a 23,246 um2 core.

A sign-off run on this layout (kept as the working run ``r21a``, not recorded)
read::

    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    FAIL  clocks       20 of 21 items passed
            fail pending/slew/*: nothing fails under the pending row codec_slice:clocks:slew/*: remove the row
    FAIL  electrical   25 of 26 items passed
            fail pending/port_buffers: nothing fails under the pending row ...: remove the row

with setup +8.4 ps at SS, hold +9.9 ps at FF, the worst clock slew 33.4 ps at
TT and the tree's skew 18.8 ps. Its function checks did not build, because
the slice's bench did not list the top's new reset bypass cells; the bench
list was fixed, and the whole run that followed is so3.
