r40 to r43 and so23 to so26: the read hit on a full dirty cache, laid out and signed off
========================================================================================

Release 1.4 still took 11 cycles for a read hit on slices 0, 1, 4 and 5 when
all 32 ways were dirty, and accepted evicting writes a cycle later than the
*Rate* table allows. The slice's RTL was mended at commit ``762e739``: such a
read hit starts from the pin register in the cycle its ready rises, and a
write or read miss there starts its eviction in the cycle the lookup shows it
needs a way. Both levels were laid out again and signed off with
``--record``.

Layouts
-------

r40 is the slice. The flow times the clock gates 110 ps ahead of their
registers in synthesis and placement (``clock_gate_lead``), reads the port
budgets on each stage's wires, and its post-route ECO pads hold only while
hold misses and takes out 22 hold buffers where routed hold slack covered
them. Its worst path is the response queue's head clock gate, whose enable
comes from ``xb_rsp_ready`` (the slice's path report, ``make
path-reports``)::

    xb_rsp_ready  u_queue.u_head_gate.u_icg  core_clk  0.7  216.6  102.1  -114.5  in 710.5  44.7  4.6  49.3  2  no  clock arrival
    xb_req_op     u_req_if.beats_left[0]     core_clk  1.3  216.6  181.1   -35.5  in 709.0 134.5 16.3 150.8  6  no  clock arrival

r41 is the top on r40's views. Sign-off's timing of it alone (``--only
slack``) passed at +44.6 ps, but the unit's flat timing (``make own-checks``)
failed the top's scan outputs in ``func``, ``capture`` and ``bist``::

    func     slow  setup scan_ports   -9.7 ps  FAIL  g_slice[4].u_slice/scan_lockup_7/Q -> scan_out[71]

Each slice's last chain ends in a lockup latch behind a tag clock gate, which
opens half a period late, and reaches the top's port over a long wire (66.6
ps of wire delay into a ``BUFx2``). The flow counts the top's outputs from a
virtual clock at the late-derated mean arrival of the top's registers, as
sign-off takes its reference; flat timing takes the reference at the mean
arrival of all the unit's registers, most of them in the slices, with the
early derate of a capture clock. For this path the flow read +25.6 ps, 34 ps
more than flat timing. The scan outputs have no budget outside the unit, so
flat timing is the one that judges them.

r42 counted the scan outputs from a copy of the clock at the top's mean
arrival with the early derate. The flow then read +3.0 ps and flat timing
-1.1 ps, now on slice 1's last chain (``scan_out[23]``); its sign-off run
so25 passed every check up to LVS and was stopped. r43 counts them 15 ps
sooner still (``scan_reference_lead`` in the top's layout constraints, commit
``0f694e1``). The flow leaves ``scan_out[71]`` at -1.3 ps against that
reference, and flat timing reads +10.3 ps.

=====================================  ===========  ===========  ===========  ===========
figure                                 r40 slice    r41 top      r42 top      r43 top
=====================================  ===========  ===========  ===========  ===========
setup, flow, SS                        +0.5 ps      +36.6 ps     +3.0 ps      -1.3 ps
                                                                              (scan_out)
hold, flow, FF                         +11.1 ps     +11.9 ps     +12.5 ps     +12.3 ps
cells after the ECO                    54,134       51,016       51,060       49,677
cell area                              8,370.5 um2  7,313.1 um2  7,297.6 um2  7,335.6 um2
top scan ports, func, flat, SS         --           -9.7 ps      -1.1 ps      +10.3 ps
=====================================  ===========  ===========  ===========  ===========

Sign-off
--------

so23 ran the whole check on r40 and failed only its gate-level simulation,
because nothing failed any more under the pending row of the new cases'
gate-level runs. The pending list was removed, and so24 passed::

    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed, 792 s
    PASS  mutants      2 of 2 items passed, 932 s
    SIGNOFF PASS codec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... bench_hit_latency_cycles=10 synth_cells=44950 cell_area_um2=8370.5 power_mw=45.147
                 setup_slack_ns=0.000433 hold_slack_ns=0.01109 ...

so26 passed on r43 in 57 minutes at ten jobs, 3,047 s of them in DRC on the
493 windows that sign-off draws::

    PASS  mutants      2 of 2 items passed, 1946 s
    SIGNOFF PASS depth_codec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... bench_hit_latency_cycles=10 synth_cells=25894 cell_area_um2=7335.6 power_mw=380.97
                 setup_slack_ns=0.041831 hold_slack_ns=0.012309 ...

The own checks on r40 and r43 (``make own-checks``, the unit's drop on so24
and so26)::

    FLAT TIMING PASS
    func     slow  setup unit          11.6 ps  pass  u_xbar.u_return_port0.read_select[1]$_DFFE_PP_/QN -> dt0_rsp_data[229]
    func     slow  setup scan_ports    10.3 ps  pass  g_slice[4].u_slice/scan_lockup_7/Q -> scan_out[71]
    func     fast  hold  unit          11.1 ps  pass
    func     slow  clock insertion    474.9 ps  pass  limit 590
    func     slow  clock skew          25.6 ps  pass  limit 100, 449.3 at g_slice[2].u_slice/u_counters.stat_count[15]$_DFF_P_/CLK
    func     fast  clock skew          26.3 ps  pass  limit 100
    shift    slow  scan  scan_en arrival  1006.9 ps  pass  limit 1823.9
    capture settle: scan_en falls 1887 ps before the capture edge, 1887 ps required
    bist_cycles_through_tap 4237 core cycles, March C- alone 2,560
    VDD: 1.25 x (0.388 (codec_slice) + 0.650 (depth_codec)) = 1.298 % (at most 3.0): pass
    VSS: 1.25 x (0.219 (codec_slice) + 0.658 (depth_codec)) = 1.096 % (at most 3.0): pass
    RESET PASS: no control output unknown after its reset (2584 core cycles)

Release 1.4 against r40 and r43
-------------------------------

==================================  =====================  =====================
figure                              1.4 (r38, r39)         r40, r43
==================================  =====================  =====================
cells, slice / top                  53,241 / 50,441        54,134 / 49,677
cell area, slice / top              8,337.4 / 7,282.0 um2  8,370.5 / 7,335.6 um2
utilization, slice                  53.8%                  53.9%
spare cells, slice / top            663 / 1,189            728 / 1,254
setup, slice / top, SS              +5.2 / +61.7 ps        +0.4 / +41.8 ps
hold, slice / top, FF               +10.1 / +12.2 ps       +11.1 / +12.3 ps
setup / hold over the unit, flat    +29.0 / +11.3 ps       +11.6 / +11.1 ps
top scan ports, func, flat, SS      +10.3 ps               +10.3 ps
insertion, unit, SS / FF            486.4 / 355.9 ps       474.9 / 346.1 ps
skew, unit, SS / FF                 34.2 / 26.6 ps         25.6 / 26.3 ps
hold buffers, slice / top           3,765 / 4,678          3,858 / 4,926
                                    (3.6% / 5.3%)          (3.7% / 5.6%)
power, slice / unit                 45.4 / 383.2 mW        45.1 / 381.0 mW
drop, slice, VDD / VSS              0.24% / 0.22%          0.39% / 0.22%
drop, top, VDD / VSS                0.65% / 0.66%          0.65% / 0.66%
drop, unit, 1.25 x workload         1.113% / 1.109%        1.298% / 1.096%
hit latency, every way dirty        11 cycles              10 cycles
==================================  =====================  =====================

Every target is met. The unit's skew fell from 34.2 to 25.6 ps; the slices'
registers now span 449.3 to 469.1 ps in flat timing. Three margins are
thinner: the slice's setup slack at sign-off is +0.4 ps, set by the head clock
gate's enable from ``xb_rsp_ready``; the unit's flat setup slack fell from
+29.0 to +11.6 ps, on port 0's return data (``dt0_rsp_data``), where r41 had
+22.3 ps inside a slice's decoder and r42 +18.9 ps on the same port; and the
top's hold buffers take 5.6% of its cell area against the aim of under 5%. The slice's VDD drop rose from 0.24% to 0.39%,
its worst point at a leaf clock buffer, within the limit of 0.6%. The
mutation survivors are those of release 1.4.
