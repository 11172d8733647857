r14: the routed slice
=====================

The slice was routed with no violations, and repair on extracted wires closed
setup and hold in one round::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO RCX-0911] Round 1 kept: setup slack 0.251, total 0.000, hold slack 11.131, pins at or over limits 0.

The first report of the routed stage read a mean insertion of 128 ps and a
hold slack of -22.4 ps. Its extraction was never handed to the timer, which
then timed the routed design without wires. The report and the abstract now
extract for timing, and read 199.6 ps and +11.1 ps, as the repair does.

The placement behind this run comes from a full rebuild in which the flow
read each corner's libraries through one loop. It differs a little from r12
and r13 (tree latency 204.9 to 226.5 ps), so the stage figures below are of
this run alone.

=================================  ==================  ==================
stage                              setup WNS (SS)      hold WNS (FF)
=================================  ==================  ==================
detailed placement                 +25.2 ps            -9.2 ps (not repaired)
clock tree                         -14.9 ps            +10.0 ps
global route                       -12.2 ps            +5.8 ps
detailed route, extracted          +0.2 ps             +11.1 ps
=================================  ==================  ==================

Global routing had no overflow at any stage; the tightest gcell is at 99 %.
The routed slice holds 60,872 cells with taps, 8,892 um2 of cells beside the
3,511 um2 of SRAMs, which is 53.4 % of the core. Hold repair added 4,365
buffers (355 um2, 4.0 % of cell area), most of them on scan inputs, where a
chain joins neighbouring flops. SLVT cells are 10.7 % of the cells.

The insertion delay at the slow corner is 199.6 ps on average over the
registers, from 189.7 to 227.2 ps, and 133.5 ps at the fast corner. The
sign-off run was not made on this layout.
