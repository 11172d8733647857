so19 to so22: sign-off of release 1.4
=====================================

The slice r38 was signed off once (so19) and the top r39 in two whole
runs (so20 and so22), all with ``--record`` and with the testbench that
holds the cases of the three mended faults. The slice's run::

    PASS  bench        15 of 15 items passed, 1504 s
    PASS  gatesim      24 of 24 items passed, 3005 s
    PASS  mutants      2 of 2 items passed, 3272 s
    SIGNOFF PASS codec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... synth_cells=44305 cell_area_um2=8337.4 power_mw=45.441 setup_slack_ns=0.005204
                 hold_slack_ns=0.010074 ...

The top's first run, so20::

    FAIL  structure    6 of 7 items passed, 76 s
            fail listed: 1 [[allow]] names that match no finding: unread_input axil_wstrb
    PASS  crossings    14 of 14 items passed, 262 s
    PASS  bench        16 of 16 items passed, 647 s
    PASS  drc          3 of 3 items passed, 6925 s
    SIGNOFF FAIL depth_codec (not signed off): 28 passed; failed: structure; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=25994 cell_area_um2=7282 power_mw=383.19 setup_slack_ns=0.061737
                 hold_slack_ns=0.012219 ...

The configuration still allowed ``axil_wstrb`` among the unread inputs,
which the RTL now reads, and sign-off fails an allowed name that matches
nothing. The entry was removed, and the whole run so21 on the same layout
passed its first 21 checks, structure among them, and was stopped in its
DRC after 2,466 s when the machine's runs were ended. so22 ran the whole
check again on the same layout and ended in ``SIGNOFF PASS``::

    PASS  structure    7 of 7 items passed, 74 s
    PASS  crossings    14 of 14 items passed, 290 s
    PASS  bench        16 of 16 items passed, 772 s
    PASS  drc          3 of 3 items passed, 7519 s
    SIGNOFF PASS depth_codec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=25994 cell_area_um2=7282 power_mw=383.19 setup_slack_ns=0.061737
                 hold_slack_ns=0.012219 ...

Its figures are so20's, and the 21 that it recorded left the committed
records as they were. It took 125 minutes at eight jobs, alone on the
machine, 7,519 s of them until its DRC had passed.

The crossing check passed with the AXI4-Lite reset as a timed input,
without the reset scheme that release 1.3 declared for it. so20 took 115
minutes at eight jobs, beside a second run of the slice's later stages and, at its
end, so21, most of it in DRC on the 493 windows that sign-off draws.

The own checks on r38 and r39 (``make own-checks``, the unit's drop on
so19 and so20)::

    FLAT TIMING PASS
    func     slow  setup unit          29.0 ps  pass
    func     slow  setup scan_ports    10.3 ps  pass
    func     fast  hold  unit          11.3 ps  pass
    func     slow  clock insertion    486.4 ps  pass  limit 590
    func     slow  clock skew          34.2 ps  pass  limit 100, 452.2 at g_slice[7].u_slice/u_decoder.addend[1][1][25]$_DFFE_PP_/CLK
    func     fast  clock skew          26.6 ps  pass  limit 100
    shift    slow  scan  scan_en arrival  1128.2 ps  pass  limit 1808.8
    capture settle: scan_en falls 1887 ps before the capture edge, 1887 ps required
    bist_cycles_through_tap 4237 core cycles, March C- alone 2,560
    VDD: 1.25 x (0.236 (codec_slice) + 0.655 (depth_codec)) = 1.113 % (at most 3.0): pass
    VSS: 1.25 x (0.225 (codec_slice) + 0.663 (depth_codec)) = 1.109 % (at most 3.0): pass
    RESET PASS: no control output unknown after its reset (2584 core cycles)
    after power-on reset: AXI4-Lite outputs known 1 axil_clk cycles after axil_rst_n fell

Release 1.3's base against release 1.4
--------------------------------------

==================================  =====================  =====================
figure                              1.3 base (r31, r35)    1.4 (r38, r39)
==================================  =====================  =====================
cells, slice / top                  53,505 / 49,026        53,241 / 50,441
cell area, slice / top              8,343.1 / 7,197.8 um2  8,337.4 / 7,282.0 um2
utilization, slice                  53.8%                  53.8%
spare cells, slice / top            754 / 1,166            663 / 1,189
setup, slice / top, SS              +12.1 / +78.4 ps       +5.2 / +61.7 ps
hold, slice / top, FF               +10.1 / +12.3 ps       +10.1 / +12.2 ps
setup / hold over the unit, flat    +29.6 / +11.1 ps       +29.0 / +11.3 ps
insertion, unit, SS / FF            486.7 / 357.1 ps       486.4 / 355.9 ps
skew, unit, SS / FF                 34.2 / 31.4 ps         34.2 / 26.6 ps
skew inside the slice (sign-off)    32.3 ps                28.6 ps
hold buffers, slice / top           3,440 / 5,215          3,765 / 4,678
                                    (3.3% / 6.0%)          (3.6% / 5.3%)
power, slice / unit                 45.6 / 384.4 mW        45.4 / 383.2 mW
drop, top, VDD / VSS                0.66% / 0.77%          0.65% / 0.66%
drop, unit, 1.25 x workload         1.116% / 1.248%        1.113% / 1.109%
==================================  =====================  =====================

Every target that release 1.3's base met is met again. The slice's setup
slack at sign-off fell from +12.1 to +5.2 ps and the top scan ports' from
+29.4 to +10.3 ps in flat timing, both still positive. The mutation
survivors are those of release 1.3.
