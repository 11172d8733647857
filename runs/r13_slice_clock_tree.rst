r13: slice clock tree
=====================

The first tree on the placed slice of r12 used SLVT buffers of 4, 8 and 12
drives under a skew limit of 25 ps. It reached the registers late for the
plan's 200 ps, and a limit of 40 ps changed nothing::

    [INFO CTS-0901]  Latency 224.2 - 242.2 ps, skew 18.0 ps, largest slew at a register 37.8 ps

The clock enters at the north end of the west edge, so the tree must cross the
whole core to the southeast corner, about 300 um of wire. Stronger and
faster buffers along that way shortened it most. We tried these lists on the
same placement, building the tree alone:

==================================================  ============  ========  =======
buffers (SLVT)                                      latency ps    skew ps   cells
==================================================  ============  ========  =======
x4, x8, x12, root x12                               224.2-242.2   18.0      474
x6f, x12f, x16f, x24, root x16f                     199.1-217.5   18.4      444
x8, x12f, x24, root x24, 40 sinks a leaf, NDR half  215.8-234.1   18.3      385
x6f, x12f, x16f, x24, root x24, NDR half            199.4-224.7   25.2      383
x6f, x12f, x16f, x24, root x16f, 32 sinks a leaf    193.9-218.1   24.2      426
==================================================  ============  ========  =======

The second row was kept. The SRAM clock pins are taken off the clock net
before the tree is built and joined after it to the nearest leaf net of the
ungated register tree (6 to 10 um from its driver), so that the tree builder
does not give them a tree of their own ahead of the registers.

The stage report also read the constraints without the tree at first, so its
port budgets counted from an ideal clock. Reading them again with the tree
built moved the worst setup slack after the tree from +5.4 ps to -8.7 ps, on
``xb_rsp_ready`` into the clock gate ``u_queue.u_head_gate``. That gate is
clocked about 100 ps before the registers, and the port reaches its enable
through logic, so the path keeps only about a quarter of the period.

==========================  ===========  ===========
                            before       after
==========================  ===========  ===========
CTS latency at SS           224-242 ps   199-218 ps
insertion, mean at SS       not read     200.4 ps
setup WNS behind the tree   not read     -8.7 ps
hold WNS (fast)             not read     +9.9 ps
==========================  ===========  ===========

Skew between clock gates and registers (about 120 ps) is reported by
``report_clock_skew`` and is not the register skew of the plan.
