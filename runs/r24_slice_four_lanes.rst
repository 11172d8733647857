r24 and r26: the four-lane slice laid out, with the post-route ECO
==================================================================

The slice is now built with four encoder lanes, and we laid it out on the
outline that the lane trial derived. Synthesis gave the trial's netlist byte
for byte (44,428 cells, 10,186 flops), and the floorplan came out as planned:

    floorplan: macros 3511 um2, cells as scanned 7506 um2, core 22071 um2
    floorplan: die 123.552 x 184.680 um, core 121.392 x 182.520 um

Detailed routing now only routes. Setup, hold and limit repair on the
extracted wires moved into a stage of its own, ``10_eco`` (``flow/eco.tcl``),
which writes the final database. It moves only new and resized cells and
routes again only the nets of changed cells, and it writes
``10_eco.changes.txt`` and ``10_eco.summary`` beside the database.

Head clock gate. The first route ended at -1.3 ps after the ECO, on
``xb_rsp_ready`` into the enable of ``u_queue.u_head_gate``. That gate is
clocked at 94 ps at SS while the registers sit at about 193 ps, and the port's
budget counts from the registers' mean arrival, so the enable keeps about a
quarter of the period. The path is a port buffer and one OA21 gate (58 ps),
and no sizing of them gained the missing 1.3 ps. The clock tree stage now puts
an SLVT ``BUFx2`` ahead of the gate's clock pin, which moves the gate and its
branch about 12 ps later. Sign-off's clock checks passed with it (so8), and
the slice came out of routing with +11.7 ps. The ECO's
setup aim is now 5 ps.

Extraction. Run r24 timed its routed stages on the router's own extraction.
After the comparison of run c01, every routed stage is timed on the
extraction that sign-off uses, and run r26 is the same layout flow with that
change alone. Stages 1 to 9 of r26 were byte for byte those of r24, and only
the ECO differs.

=====================  ============  ============  ============  ============
stage                  r24 setup     r24 hold      r26 setup     r26 hold
=====================  ============  ============  ============  ============
detailed placement     +23.8 ps      +2.3 ps       +23.8 ps      +2.3 ps
clock tree             +0.3 ps       +10.0 ps      +0.3 ps       +10.0 ps
global route           +7.2 ps       +10.1 ps      +7.2 ps       +10.1 ps
detailed route         +11.7 ps      +6.5 ps       +11.5 ps      +5.9 ps
ECO                    +11.6 ps      +11.1 ps      +11.3 ps      +11.2 ps
=====================  ============  ============  ============  ============

Setup is at SS and hold at FF, on the functional paths of ``core_clk`` (stage
reports, ``make build/codec_slice/reports/STAGE.summary``). Both routes ended
with no router violation and global routing with no overflow.

The ECO of r26 ran one round. Its table (``10_eco.summary``):

===========================  ============  ============
figure                       before        after
===========================  ============  ============
setup worst, SS              +11.5 ps      +11.3 ps
hold worst, FF               +5.9 ps       +11.2 ps
slew, capacitance, fanout    0             0
cells                        51,502        52,435
cell area                    8,191.0 um2   8,261.5 um2
===========================  ============  ============

It added 933 hold buffers (``BUFx2_ASAP7_75t_R``) and resized 116 cells, all
of them port buffers taken from ``BUFx3`` SLVT to ``BUFx2`` RVT where hold
asked for delay. It removed and moved nothing. In r24 the ECO had added 924
buffers and resized 134 cells.

The routed slice of r26 has 52,435 cells (SLVT 12.6%, hold buffers 3.3% of
cell area) and fills 53.5% of its core by the project's count. Its 16 chains
hold 636 or 637 flops. The clock reaches the registers at 180.3 to 210.9 ps
at SS (mean 190.9 ps). Sign-off of r24 (so8) and of r26 (so9) follows in the
release record.

What was not checked here: the slice's whole sign-off, the flat timing and
the scan and BIST simulations, which the release record covers.
