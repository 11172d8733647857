r36 to r39: both levels laid out again for the reset, counter and read-hit mends
==================================================================================

Three faults of release 1.3 needed RTL changes at both levels, so both were
laid out again from their synthesis. The top's register file now takes the
AXI4-Lite reset at the first edge that samples it and holds a
``COUNTER_VALUE`` read until a new selection has arrived. The slice takes a
read hit on a cache whose 32 ways are all dirty without a write-back. The
byte strobes of revision 0x01 went into the RTL with them, and the base-layer
revision in ``ID`` became 0x02. The five internal checks that had been taken
out of the RTL are back, each qualified on a reset that has been seen; they
are not synthesized, so they change no netlist.

r36 and r37, the first layouts
------------------------------

The slice's netlist grew by 0.2% with the lookup on the ready path. r36
routed and its post-route ECO closed, but flat timing of r36 with its top
r37 read the unit's skew at 44.4 ps at SS, against the aim of 35 ps and
34.2 ps in release 1.3::

    func     slow  clock skew        44.4 ps  pass  limit 100, 439.5 at g_slice[4].u_slice/u_decoder.addend[1][1][25]$_DFFE_PP_/CLK
    func     slow  clock slice_registers           439.5 to 483.9 ps

The slice alone set it. Timed by itself, r36 spread its registers over
41.7 ps, and the 277 registers of the response queue's output (``xb_rsp_*``)
were the latest, 205 to 221.5 ps after the clock pin against 179.8 to 202.7
for every other register. They sit behind the queue's head clock gate, and
the flow put a ``BUFx2`` ahead of that gate's clock pin after the tree was
built (the setting ``clock_gate_delays``), to keep the gate's enable path
from the ``xb_rsp_ready`` pin within its budget. In r36 the placer left the
gate 20 to 40 um east of its registers, the tree builder hung three levels
under it, and the buffer's 16.8 ps came on top::

    clkbuf_gate_delay9006/Y         132.2 ps
    u_queue.u_head_gate.u_icg/GCLK  151.2 ps
    clkbuf_0__10545_/Y              173.7 ps
    clkbuf_2_0__f__10545_/Y         203.1 ps
    clkbuf_leaf_1__10545_/Y         237.2 ps

A trial from r36's placement without the buffer (run in a folder of its own)
spread the slice's registers over 27.3 ps, and the gate's enable still met
its budget, since the flow's setup slack came out at +7.9 ps where r36 had
+5.0 ps. The slice's settings no longer name the buffer, and a sign-off run
of r36 (so18) was stopped before its end, with the testbench still being
extended.

r38 and r39
-----------

r38 is r36's placement with the trial's tree, routing and ECO stages, taken
into the flow's folder. r39 is the top on r38's views.
The top's synthesis reads the slice's timing views, so it ran again too.

========================================  ==================  ==================  ==================
figure                                    release 1.3         r36 / r37           r38 / r39
                                          (r31 / r35)
========================================  ==================  ==================  ==================
slice setup, flow, SS                     +12.8 ps            +5.0 ps             +7.9 ps
slice hold, flow, FF                      +10.2 ps            +9.0 ps             +10.3 ps
slice cells (ECO added)                   53,505 (954)        55,485 (2,729)      53,241 (991)
slice cell area                           8,343.1 um2         8,516.5 um2         8,337.4 um2
slice spare groups, cells                 58, 754             51, 663             51, 663
top synthesis, cells                      25,960              25,789              26,002
top setup, flow, SS                       +78.0 ps            +65.7 ps            +61.9 ps
top hold, flow, FF                        +12.6 ps            +11.9 ps            +12.2 ps
top cells (ECO added)                     49,026              47,535 (3,397)      50,441 (4,547)
top cell area                             7,197.8 um2         7,057.5 um2         7,282.0 um2
unit setup, flat, SS                      +29.6 ps            +32.7 ps            +29.0 ps
unit hold, flat, FF                       +11.1 ps            +11.9 ps            +11.3 ps
top scan ports, func, flat, SS            +29.4 ps            +18.7 ps            +10.3 ps
slice registers, flat, SS                 (32.3 ps apart)     439.5-483.9 ps      452.2-482.5 ps
unit skew, flat, SS / FF                  34.2 / 31.4 ps      44.4 / 30.2 ps      34.2 / 26.6 ps
insertion, flat, SS / FF                  486.7 / 357.1 ps    483.9 / 347.8 ps    486.4 / 355.9 ps
========================================  ==================  ==================  ==================

The slice's pins are those of r36: the changed netlist moved them, and the
top was laid out on the new abstract. The slice's spare stage placed 51
groups, all with a flip-flop, where r31 had 58, since the placer packed the
logic differently.

What stays open
---------------

r38's stages from the tree on were run in the trial's folder and taken into
the flow's folder. They were run once more from r36's placement with the
committed settings, in a folder of their own, and the databases of stages 7
to 10 and the routed DEF came out byte for byte r38's (``10_eco.def``
SHA-256 ``5366e80c47c22856``). No rebuild from synthesis on has been made. The unit's skew keeps 0.8 ps to the aim, and the top's hold buffers
take 5.3% of its cell area, against the aim of under 5%.
