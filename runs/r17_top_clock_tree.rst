r17: top clock tree
===================

The top's tree runs from ``core_clk`` at the southwest corner to the strip,
then to the eight slice clock pins and the strip's 8,468 registers. The tree
builder reads each slice's insertion from the ``max_clock_tree_path`` arcs of
its slow view and reaches the slice pins that much earlier than the top's
registers, so the tree is balanced at the registers without any setting of
ours.

The first tree used LVT buffers of 4 to 12 drives under a BUFx12 root. It was
balanced, but late: the slice pins came at 362 to 385 ps and the top's
registers at 576 to 584 ps at the slow corner. With the routed slice's own
insertion of 189.7 to 227.2 ps behind its pin, the slices' registers reached
612 ps, over the cap of 590::

    [INFO CTS-0901]  Latency 364.7 - 618.9 ps, skew 254.2 ps, largest slew at a register 39.9 ps, wire 13333 um
    slow pins 378.8 362.0 384.0 384.7 378.9 361.9 380.5 384.0 regs 576.0..584.3

About 500 um of trunk lies between the corner port and the middle of the
strip. As in the slice (r13), strong SLVT buffers shortened the tree most. We
built the tree alone on the same placement with both lists, and kept the
second, which adds 355 buffers (1.4 % of the cells, all SLVT):

==============================  ==================  ==================
                                LVT x4 to x12       SLVT x6f to x24
==============================  ==================  ==================
slice clock pins, SS            362 to 385 ps       263 to 273 ps
top registers, SS               576 to 584 ps       466 to 478 ps
unit registers, SS              552 to 612 ps       453 to 500 ps
unit registers, FF              not read            317 to 351 ps
unit skew, SS / FF              60 ps / not read    47.5 ps / 34.2 ps
tree buffers                    472                 355
==============================  ==================  ==================

The unit figures count every register of ``core_clk`` and ``axil_clk`` at the
top, and each slice's registers as its pin's arrival plus the spread that the
routed slice reports (189.7 to 227.2 ps at SS, 126.8 to 149.0 ps at FF). The
stage report now prints them as ``unit slow`` and ``unit fast`` lines.

After the tree, setup and hold repair left the functional paths at -50.7 ps
(``u_strip_pipe.slice_mode_base`` to ``cfg_mode_base`` of the far slices,
through a chain of BUFx2 on placement wires) and hold at +5.2 ps. The scan
ports miss by up to 609.6 ps in the present constraints and are read apart.
Both the functional miss and the hold figure were settled by routing (r18 and
r19).
