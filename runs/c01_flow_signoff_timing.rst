c01: the flow's timing against sign-off's
==========================================

In release 1.0 the flow's own timing read the top's worst sign-off path, from
the strip into slice 7, at +55.5 ps where sign-off gave +23.4 ps. We compared
the two endpoint by endpoint on the four-lane layouts r24 and r25, in
``func`` at SS for setup and in ``shift`` at FF for hold. The flow's side
times the routed database with the mode's constraints, as the stage reports
do (``flow/compare_timing.tcl``), and ``scripts/compare_timing.py`` joins its
slacks with the sign-off run's and splits the worst paths into clocks, data
path and check.

With the router's extraction the flow was kinder than sign-off on a few
hundred endpoints of the top, by up to 51 ps:

============================  =========  ===============  ======  =======  =======
run                           endpoints  worst, flow /    median  kindest  over +5
                                         sign-off (ps)    (ps)    (ps)
============================  =========  ===============  ======  =======  =======
slice, func, SS, setup        21,314     12.1 / 11.8      -3.6    +1.7     0
slice, shift, FF, hold        31,564     11.1 / 10.7      +0.9    +7.2     97
top, func, SS, setup          23,149     14.3 / 50.5      -5.1    +51.4    342
top, shift, FF, hold          31,587     12.2 / 12.1      +0.2    +19.9    593
============================  =========  ===============  ======  =======  =======

The difference is flow minus sign-off, so a positive figure is optimism in
the flow. The strip path of 1.0 showed again, on slice 3:

    g_slice[3].u_slice/cfg_depth_base[31]  flow      98.2  launch 429.5  data 644.1  capture 219.5
                                           sign-off  65.2  launch 433.4  data 680.2  capture 228.1

Cause. Reading sign-off's own SPEF into the flow's session brought the
kindest endpoint to +0.5, +0.2, +0.5 and +0.3 ps in the four runs, so the
libraries, derates, the slice's timing views and the clock latency agree, and
the parasitics alone differ. The router's extraction cuts a wire into pieces
of about 50 ohm and spreads its coupling along them. Sign-off's extraction
(OpenRCX) makes each straight run one resistor and puts all of that run's
coupling at its far node. On the top's resistors over 300 ohm, 58.2 pF of
coupling sits at the far node and 0.27 pF at the near one, so sign-off reads
the long strip, scan and BIST-status runs nearly twice as slow (61 ps against
118 ps on one of them). The router also extracts about 6% more capacitance in
all, which made most setup paths pessimistic and slice hold up to 7 ps kind.

No setting of the router's extraction closed the gap without a large
pessimism elsewhere. Its resistance limit, its older engines and LEF
resistances left the kindest endpoint near +51 ps. A wider context doubled
it. Derating late net delay by 1.8, or roughening the extraction, brought the
kindest endpoint near zero but put the flow's worst slack at -106 ps and
-155 ps.

Fix. Every routed stage is now timed on OpenROAD's extraction with the kit's
rules (``flow/rcx_extract.tcl``, called by ``extract_routed`` in
``flow/load.tcl``): the ECO, the stage reports, the path reports, the
hand-off SDC, the slice's timing views and the flat timing. On the flow's DEF
it writes the same SPEF as sign-off, apart from the header. Repeated on r24
and r25 with the fix, the kindest endpoint was +0.5, +0.2, +0.5 and +0.3 ps.
On the release's own layouts, r26 and r28, against their sign-off runs so9
and so10 (``make compare-timing``):

============================  =========  ===============  ======  =======  =======
run                           endpoints  worst, flow /    median  kindest  over +5
                                         sign-off (ps)    (ps)    (ps)
============================  =========  ===============  ======  =======  =======
slice, func, SS, setup        21,314     11.3 / 11.4      -0.0    +0.3     0
slice, shift, FF, hold        31,564     11.2 / 11.2      +0.0    +0.5     0
top, func, SS, setup          23,149     26.0 / 32.1      -0.0    +1.2     0
top, shift, FF, hold          31,587     9.8 / 10.1       +0.0    +0.5     0
============================  =========  ===============  ======  =======  =======

At both levels the flow's slack is now no kinder than sign-off's by more than
1.2 ps on any endpoint.

What stays apart, all of it pessimistic in the flow:

* Port paths. The flow takes the clock arrival at a port's reference pin
  early and with reconvergence credit, and sign-off takes it late without
  credit, so the top's port paths read up to 58 ps worse in the flow. That
  is why the flow's worst on the top (+8.1 ps) lies far below sign-off's.
* Gates with tied inputs, which the flow times as switching together, read
  up to 26 ps worse.

One more finding: on r25, sign-off's parasitics put an output buffer's input
(``output16666/A``) at 0.328 ns of slew against a limit of 0.32 ns, where the
router's extraction read 0.26 ns. The ECO of r27 now sees such limits as
sign-off does.

Run it with ``make compare-timing`` after a sign-off run of both levels;
``make compare-timing-bad`` shows the comparison refusing a sign-off table
that was cut short.
