r25, r27 and r28: the top on the four-lane slice
=================================================

The top was synthesized again on the four-lane slice's slow view, with the
``CONFIG`` field, and laid out on the die that the floorplan rule gives for
the narrower slice:

    floorplan: macros 182541 um2, cells as scanned 5128 um2, core 246933 um2
    floorplan: die 551.448 x 435.780 um, core 549.288 x 433.620 um

The channels, the strip, the pin sides, the clock entry at the southwest
corner and the M8 and M9 mesh are those of release 1.0. Run r25 used the
views of slice r24 and timed its routed stages on the router's extraction.
Run r27 is the same flow on the views of slice r26, timed on sign-off's
extraction (run c01).

scan_en. At global route the worst path ran from ``scan_en`` to the slices'
``scan_en`` pins at -196.6 ps: the port sits on the west edge, the far slices
lie 500 um away, and a slice asks for its scan enable 392 ps before its clock
pin. Hold repair then lengthens the same tree. No sign-off mode times this
path at the functional period, because ``func``, ``capture`` and ``bist``
hold ``scan_en`` by case analysis and ``shift`` runs at 10 ns. The flow's
constraints now give ``scan_en`` two functional periods for setup, with hold
at the launch edge, and the repair stopped stringing buffers across the die
for it.

=====================  ============  ============  ============  ============
stage                  r25 setup     r25 hold      r27 setup     r27 hold
=====================  ============  ============  ============  ============
detailed placement     +83.8 ps      -3.3 ps       +11.9 ps      -3.2 ps
clock tree             +19.8 ps      +9.6 ps       +46.9 ps      +10.0 ps
global route           +23.3 ps      +1.5 ps       -22.4 ps      +1.3 ps
detailed route         +43.8 ps      +7.4 ps       +29.6 ps      +4.4 ps
ECO                    +43.7 ps      +12.2 ps      +29.9 ps      +10.1 ps
=====================  ============  ============  ============  ============

The figures are the functional paths of ``core_clk``, setup at SS and hold at
FF. The placed and global-route figures come from trial routes of the stage
report and move between runs. The routed figures of r27 are lower than those
of r25 because sign-off's extraction puts the coupling of long runs at their
far end (run c01). Detailed routing ended with no violation in both runs.

The ECO of r27 ran one round:

===========================  ============  ============
figure                       before        after
===========================  ============  ============
setup worst, SS              +7.5 ps       +7.5 ps
hold worst, FF               -12.9 ps      +10.1 ps
hold ends failing            10            0
slew, capacitance, fanout    0             0
cells                        48,034        51,611
cell area                    7,106.5 um2   7,413.1 um2
===========================  ============  ============

It added 3,577 hold buffers (2,374 ``BUFx2`` and 1,203 ``BUFx4``, RVT),
resized 363 cells and moved one. The setup worst of the whole flow SDC is the
scan output of slice 7 at its falling-edge lockup, which sign-off times with
its own port budget. In r25 the ECO had added 1,464 buffers and resized 809
cells.

The routed top of r27 has 51,611 cells, SLVT 12.5% and hold buffers 7.8% of
its cell area, against 4.6% in release 1.0. About 1,500 of the ECO's hold
buffers end, alone or in chains, at output ports, almost all of them the
memory-fabric request outputs (``mf*_req_*``), which come from the slices'
registers and meet a minimum output budget of zero at the port. Most of the
rest lie ahead of port buffers and on the slices' response inputs. Its 8 chains hold 1,057 or 1,058 flops.

Clock. The slices' clock pins are reached at 226 to 262 ps at SS, the far
east column last. Over every register of the unit the stage report gives an
insertion of 406.5 to 472.6 ps at SS (skew 66.1 ps) and 279.1 to 340.7 ps at
FF (skew 61.6 ps), against limits of 590 ps and 100 ps.

Run r28. Flat timing of r27 failed on the scan outputs of slice 7 at SS,
-13.2 ps on ``scan_out[113]``, where the top's own timing with the slice's
views read +1.1 ps in ``func``:

    func  slow  setup scan_ports  -13.2 ps  FAIL  g_slice[7].u_slice/scan_lockup_1/Q -> scan_out[113]

The slice's view gave the same arrival at its pin as the flat netlist (1,168
against 1,170 ps). The difference lies in the port budget's reference, which
counts from the mean clock arrival of the top's registers in the top's timing
(405.9 ps) and of every register of the unit in flat timing (396.0 ps), with
5 ps less reconvergence credit. Slice 7 is also the latest column, whose
lockup latches open at 503 ps. The top's ECO had stopped at +7.5 ps, so it
now aims at 25 ps of setup slack. Run r28 is r27 with that setting alone. Its
ECO resized 7 more cells than r27's and added 2 more hold buffers, among them
``scan_out[113]``'s port buffer (``BUFx2`` to ``BUFx6f``) and the wire buffer
ahead of it (LVT to SLVT), and ended at +26.2 ps (``core_clk`` +30.2 ps) and
+10.1 ps of hold. Flat timing of r28 passes, with the scan outputs at
+11.4 ps. The clock figures of r28 are those of r27.

What was not checked here: the top's whole sign-off, which the release record
covers.
