so2: first sign-off of the top, without function and DRC
========================================================

The sign-off ran on the routed top of r19 with the slice's views from r14,
leaving out the function checks, which CI runs, and DRC, which would take
hours on the merged GDS. It found::

    FAIL  structure    5 of 7 items passed
            fail constant_output: 4 constant outputs ...: axil_bresp[0], axil_bresp[1], axil_rresp[0], axil_rresp[1]
            fail unread_input: 9 unread inputs ...: axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], axil_wdata[3] and 4 more
    PASS  equiv        6 of 6 items passed
    FAIL  crossings    14 of 15 items passed
            fail reset/core_rst_n: core_rst_n to u_strip_pipe.reset_mid_n: stage 1 of 2 (u_strip_pipe.reset_mid_n)
                 must feed one flip-flop of its own clock and nothing else, and feeds ... and 44 more
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  electrical   24 of 25 items passed
            fail port_buffers: 1085 ports meet logic with no buffer or pad between
    FAIL  slack        87 of 96 items passed
            fail output_setup/func/SS: -0.19349 ns (at least 0), g_slice[5].u_slice/scan_out[11] to scan_out[91]; 136 of 2168 endpoints miss
    PASS  power        4 of 4 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 13.92 % (at most 1.8), 97.4 mV at g_slice[7].u_slice (489.98, 99.978)
            fail drop/VSS: 7.4371 % (at most 1.8), 52.1 mV at g_slice[5].u_slice (212.096, 99.924)

Every functional path meets setup and hold at every corner; only the scan
outputs miss, against the locked limit's 40% of the functional period.

Diagnosis and what follows:

* The AXI4-Lite responses are always OKAY and the register map decodes
  neither the two low address bits nor the write strobes. These are now
  listed with the register map's reasons.
* The reset crossing fails on the test-mode bypass multiplexer after the
  synchronizer. Synthesis builds it glitch-free, and its consensus term joins
  the raw reset to the synchronized one in every mode. The bypass needs a
  structure that synthesis keeps as written.
* The drop is the top's mesh: the M8 and M9 straps are 1.6 um wide at a
  25 um pitch, so the 400 mW of the unit crosses tens of squares of thin
  metal between a bump and a slice. The straps must widen, and each bump be
  fed as a pad-sized area rather than a point.
* No port of the top has a buffer yet.

The timing audits passed: ``clocks`` 44 of 44 items (insertion 457 ps,
skew 46 ps, clock slew 26.8 ps at the top's registers), ``sdc`` 39 of 39,
``constrained`` 33 of 33 and ``exceptions`` 3 of 3. Hold is +11.3 ps at FF
and the workload's power is 400 mW. ``levels`` fails because the slice's run
is not a pass, and ``goals`` could not be computed, because this run left out
the bench that measures the hit latency and the rate; CI's bench run gives
8 cycles and 8.00 x 8 = 64. The verdict was ``SIGNOFF FAIL``.
