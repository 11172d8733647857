so5 to so7: both levels signed off
==================================

The specification now gives the top's scan ports no budget outside the unit
in the functional, capture and BIST modes, because they carry data only in
shift. The limits gained that entry (``scan_*``, input and output ``[0, 0]``
of the period in those modes) and a die-area goal for each level. so4 had
ended ``SIGNOFF OPEN`` on one item only, the scan outputs against the old 40%
budget::

    fail output_setup/func/SS: -0.26473 ns (at least 0), g_slice[1].u_slice/scan_out[10] to scan_out[26];
         136 of 2168 endpoints miss

Scan ports
----------

The top's port constraints now set an external delay of 0 on ``scan_en``,
``scan_in`` and ``scan_out`` whenever a mode uses the interfaces' own budgets,
which the functional, capture and BIST modes do. The paths to and from those
pins are then held to the core period alone and keep their hold checks. In
shift they keep 40% of the 10 ns clock, as before. No exception was added.

The layout flow reads the same budgets, so the top was laid out again (run
r23) on the slice of r21. The router no longer spent repair on scan outputs
that a lockup latch, opening half a period late, can never bring to 40%, and
its own view of the worst ``core_clk`` register path rose from +25.8 to
+32.5 ps. Its worst figure is now ``scan_en`` into the slices at -12.4 ps,
a path that no sign-off mode times at speed, because ``scan_en`` is held low
by case analysis in every at-speed mode. The slice's layout did not change;
it was rebuilt from the same inputs and gave the same sign-off figures.

Sign-off
--------

The slice's whole run (so5, 10 jobs, 26 minutes) ended in ``SIGNOFF PASS``
with 29 checks passed, among them the new ``rebuilt`` (the committed LEF and
Liberty views equal to those written from the routed slice) and ``goals``
(die area 23,923 of at most 24,000 um2).

The top's first whole run on r23 (so6) passed every slack item, 96 of 96,
but failed the budget check on the scan ports, which were written with an
outside delay of exactly 0::

    FAIL  sdc          33 of 39 items passed
            fail input_delay/func: scan_in[0], scan_in[100], scan_in[101] and 133 more: [0, 0] ns against
                 the mean clock arrival at SS (max above 0)
            fail output_delay/func: scan_out[0], scan_out[100], scan_out[101] and 133 more: [0, 0] ns ...

An early run on the synthesized top, with ideal clocks, failed the same six
items "as written", and passed them with 1 ps, so the check reads an outside
delay of 0 as a budget that is missing. The sign-off modes now set 1 ps on the
scan ports, which is no easier than no budget at all: the unit keeps the
period less 1 ps. The layout flow keeps 0. The top's synthesis reads the
functional constraints, and its netlist came out byte for byte the same, so
the layout of r23 stands. so6 was stopped once the failure was plain, before
its DRC had ended, and recorded nothing.

The top's second whole run (so7, 13 jobs, 61 minutes) ended in
``SIGNOFF PASS`` with 29 checks passed, and ``signoff/pending`` was
deleted::

    PASS  slack        96 of 96 items passed
    PASS  sdc          39 of 39 items passed
    PASS  clocks       44 of 44 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 513 of the die's 2565 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS depth_codec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ================  ================
                                       so3 / so4         so5 / so7
=====================================  ================  ================
slice verdict                          PASS              PASS
top verdict                            OPEN              PASS
top scan outputs, func, SS             -264.7 ps         +71.3 ps (flat)
top setup, SS                          +2.3 ps           +23.4 ps
top hold, FF                           +11.5 ps          +12.0 ps
slice setup / hold                     +8.4 / +9.9 ps    +8.4 / +9.9 ps
top static drop, VDD / VSS             0.68% / 0.71%     0.68% / 0.71%
unit drop at 1.25 x, VDD / VSS         not checked       1.149% / 1.155%
top power, workload                    403 mW            399.8 mW
top cells, synthesized                 25,679            25,883
top cell area                          7,211 um2         7,006 um2
top SLVT share / hold buffers          18.8% / 4.8%      13.0% / 4.6%
flat setup / hold over the unit        +15.0 / +11.2 ps  +15.0 / +11.2 ps
flat insertion, skew SS / FF           456.3, 37.4 /     452.1, 28.6 /
                                       35.3 ps           33.4 ps
=====================================  ================  ================

Own checks
----------

Each check of ``make own-checks`` ran on the routed netlists and parasitics
of r21 and r23 and passed:

* Flat timing of both levels together, in all four modes at SS and FF:
  setup +15.0 ps and hold +11.2 ps over the unit, scan ports +71.3 ps in
  ``func`` at SS, insertion delay 452.1 ps (SS) and 314.2 ps (FF), and skew
  28.6 ps (SS) and 33.4 ps (FF) over all 89,652 core registers. Scan and TAP
  ports are now judged with the rest.
* Scan shift and capture through all 136 chains (634 to 635 flops in each
  slice chain and 1,057 to 1,058 in the top's).
* BIST of all 24 macros through the TAP, done after 4,237 core cycles.
* The four-state reset check.
* Cell shares: SLVT 12.0% (slice), 13.0% (top), 12.1% (unit of eight slices
  and the top); hold buffers 3.3%, 4.6% and 3.5% of cell area.
* Floorplan, pin sides, chains and utilization of both routed levels (slice
  53.4% of its core, top 80.0%).
* The unit's static drop: 1.25 x (0.241% + 0.678%) = 1.149% on VDD and
  1.25 x (0.216% + 0.708%) = 1.155% on VSS, against 3%.

The unit drop check was shown to fail on a slice report without the VSS
figure (``make unit-ir-bad``)::

    UNIT IR FAIL: tests/cases/unit_ir/no_vss.json: no drop figure for VSS

Worst paths
-----------

The tables are written by ``scripts/path_summary.py``. The first four are
sign-off's own reports of so5 and so7, whose rows do not list input pins, so
wire and cell delay are not told apart there. The next two are the flat
timing's, and the last four come from our own timing session on each routed
level with its extracted wires (``flow/path_report.tcl``, ``make
path-reports``), which lists each input pin and so splits wire from cell
delay. A path is limited by clock arrival where its capture clock comes more
than 30 ps early (setup) or late (hold), by wire where wires take over 40% of
the data path, by the SRAM derate where an SRAM is on it, and by its cells
otherwise.

Sign-off, slice (so5), setup in ``func`` at SS and hold in ``shift`` at FF:

.. table:: Worst 5 of 5 max paths (all groups) in build/signoff/codec_slice/timing/func/SS/setup.rpt, report in ns (from the clock edges)

   ===================  ======================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   Startpoint           Endpoint                                Group         Slack (ps)  Launch clock (ps)  Capture clock (ps)  Skew (ps)  External (ps)  Cell (ps)  Wire (ps)  Data path (ps)  Stages  SRAM  Limited by
   ===================  ======================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   ``xb_rsp_ready``     ``u_queue.u_head_gate.u_icg``           ``core_clk``  8.4         212.6              102.0               -110.6     in 713.1       no split   no split   44.4            2       no    clock arrival
   ``mf_rsp_data[42]``  ``u_mem_port.rsp_in_data[42]$_DFF_P_``  ``core_clk``  11.2        212.6              180.1               -32.5      in 710.3       no split   no split   101.2           1       no    clock arrival
   ``mf_rsp_data[0]``   ``u_mem_port.rsp_in_data[0]$_DFF_P_``   ``core_clk``  11.9        212.6              182.7               -29.9      in 709.1       no split   no split   135.3           3       no    cell or wire
   ``bist_enable``      ``bist_enable_q$_DFF_P_``               ``core_clk``  12.4        212.6              183.5               -29.1      in 708.9       no split   no split   146.6           4       no    cell or wire
   ``mf_rsp_data[66]``  ``u_mem_port.rsp_in_data[66]$_DFF_P_``  ``core_clk``  12.8        212.6              183.1               -29.5      in 709.1       no split   no split   133.6           3       no    cell or wire
   ===================  ======================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============

.. table:: Worst 5 of 5 min paths (all groups) in build/signoff/codec_slice/timing/shift/FF/hold.rpt, report in ns (from the digits)

   ===================  ==================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  ============
   Startpoint           Endpoint                            Group         Slack (ps)  Launch clock (ps)  Capture clock (ps)  Skew (ps)  External (ps)  Cell (ps)  Wire (ps)  Data path (ps)  Stages  SRAM  Limited by
   ===================  ==================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  ============
   ``xb_req_tile[3]``   ``u_req_if.beat_tile[3]$_DFF_P_``   ``core_clk``  9.9         122.3              139.5               +17.2      in 0.6         no split   no split   39.6            3       no    cell or wire
   ``xb_req_data[37]``  ``u_req_if.beat_data[37]$_DFF_P_``  ``core_clk``  10.3        122.3              139.7               +17.4      in 0.6         no split   no split   40.4            3       no    cell or wire
   ``xb_req_data[32]``  ``u_req_if.beat_data[32]$_DFF_P_``  ``core_clk``  10.3        122.3              139.0               +16.7      in 0.6         no split   no split   39.3            3       no    cell or wire
   ``xb_req_tile[15]``  ``u_req_if.beat_tile[15]$_DFF_P_``  ``core_clk``  10.3        122.3              139.4               +17.1      in 0.6         no split   no split   40.7            3       no    cell or wire
   ``xb_req_data[42]``  ``u_req_if.beat_data[42]$_DFF_P_``  ``core_clk``  10.3        122.3              139.5               +17.2      in 0.7         no split   no split   40.2            3       no    cell or wire
   ===================  ==================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  ============

Sign-off, top (so7), setup in ``func`` at SS and hold in ``shift`` at FF:

.. table:: Worst 5 of 25 max paths (all groups) in build/signoff/depth_codec/timing/func/SS/setup.rpt, report in ns (from the clock edges)

   ==================================================  ==========================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   Startpoint                                          Endpoint                                    Group         Slack (ps)  Launch clock (ps)  Capture clock (ps)  Skew (ps)  External (ps)  Cell (ps)  Wire (ps)  Data path (ps)  Stages  SRAM  Limited by
   ==================================================  ==========================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   ``u_strip_pipe.slice_depth_base[28]$_DFF_P_``       ``g_slice[7].u_slice``                      ``core_clk``  23.4        476.2              255.0               -221.2     none           no split   no split   710.2           10      no    clock arrival
   ``dt0_rsp_ready``                                   ``u_xbar.u_return_port0.count[1]$_DFF_P_``  ``core_clk``  40.0        491.9              432.9               -59.0      in 376.5       no split   no split   404.2           6       no    clock arrival
   ``dt0_rsp_ready``                                   ``u_xbar.go_mid[0]$_DFF_P_``                ``core_clk``  47.2        491.9              433.1               -58.8      in 376.5       no split   no split   415.6           6       no    clock arrival
   ``u_strip_pipe.slice_depth_base[28]$_DFF_P_``       ``g_slice[3].u_slice``                      ``core_clk``  53.5        476.2              255.2               -221.0     none           no split   no split   677.0           11      no    clock arrival
   ``u_xbar.u_return_port0.read_select[1]$_DFFE_PP_``  ``dt0_rsp_data[19]``                        ``core_clk``  82.4        493.5              491.9               -1.6       out 375.0      no split   no split   456.4           5       no    cell or wire
   ==================================================  ==========================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============

.. table:: Worst 5 of 20 min paths (all groups) in build/signoff/depth_codec/timing/shift/FF/hold.rpt, report in ns (from the digits)

   ========================================================  ========================================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   Startpoint                                                Endpoint                                                  Group         Slack (ps)  Launch clock (ps)  Capture clock (ps)  Skew (ps)  External (ps)  Cell (ps)  Wire (ps)  Data path (ps)  Stages  SRAM  Limited by
   ========================================================  ========================================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   ``u_xbar.strip_data[0][150]$_DFF_P_``                     ``u_xbar.u_port_in0.hold_data[123]$_DFFE_PP_``            ``core_clk``  12.0        301.9              344.2               +42.3      none           27.5       0.1        27.6            0       no    clock arrival
   ``u_xbar.u_return_port1.read_select[1]$_DFFE_PP_``        ``u_xbar.u_return_port1.read_select[2]$_DFFE_PP_``        ``core_clk``  12.3        302.7              344.2               +41.5      none           24.7       0.2        24.9            0       no    clock arrival
   ``u_xbar.g_slice[4].u_return_local.bus_gate[1]$_DFF_P_``  ``u_xbar.g_slice[4].u_return_local.bus_gate[0]$_DFF_P_``  ``core_clk``  12.4        302.6              343.8               +41.2      none           27.3       0.1        27.4            0       no    clock arrival
   ``u_strip_pipe.slice_mode_base[9]$_DFF_P_``               ``u_strip_pipe.slice_mode_base[31]$_DFF_P_``              ``core_clk``  12.9        283.2              321.6               +38.4      none           28.8       0.1        28.9            0       no    clock arrival
   ``u_xbar.strip_data[1][198]$_DFF_P_``                     ``u_xbar.strip_tile[1][1]$_DFF_P_``                       ``core_clk``  13.3        303.3              344.8               +41.5      none           29.2       0.2        29.4            0       no    clock arrival
   ========================================================  ========================================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============

Flat timing of the unit (r21 and r23), setup in ``func`` at SS and hold in
``shift`` at FF:

.. table:: Worst 5 of 36 max paths (all groups) in build/checks/flat/func_slow_setup.rpt, report in ps (from the clock edges)

   =======================================================  =================================================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   Startpoint                                               Endpoint                                                           Group         Slack (ps)  Launch clock (ps)  Capture clock (ps)  Skew (ps)  External (ps)  Cell (ps)  Wire (ps)  Data path (ps)  Stages  SRAM  Limited by
   =======================================================  =================================================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   ``g_slice[5].u_slice/u_encoder.delay_row[1]$_DFFE_PP_``  ``g_slice[5].u_slice/u_encoder.u_planes.value_a1[159]$_DFFE_PP_``  ``core_clk``  15.0        466.4              406.9               -59.5      none           858.3      13.0       871.3           17      no    clock arrival
   ``g_slice[7].u_slice/u_encoder.delay_row[1]$_DFFE_PP_``  ``g_slice[7].u_slice/u_encoder.u_planes.value_a1[159]$_DFFE_PP_``  ``core_clk``  15.0        476.0              415.2               -60.8      none           858.3      13.0       871.3           17      no    clock arrival
   ``g_slice[0].u_slice/u_encoder.delay_row[1]$_DFFE_PP_``  ``g_slice[0].u_slice/u_encoder.u_planes.value_a1[159]$_DFFE_PP_``  ``core_clk``  15.0        471.0              410.8               -60.2      none           858.3      13.0       871.3           17      no    clock arrival
   ``g_slice[4].u_slice/u_encoder.delay_row[1]$_DFFE_PP_``  ``g_slice[4].u_slice/u_encoder.u_planes.value_a1[159]$_DFFE_PP_``  ``core_clk``  15.0        470.4              410.3               -60.1      none           858.3      13.0       871.3           17      no    clock arrival
   ``g_slice[2].u_slice/u_encoder.delay_row[1]$_DFFE_PP_``  ``g_slice[2].u_slice/u_encoder.u_planes.value_a1[159]$_DFFE_PP_``  ``core_clk``  15.0        469.0              409.1               -59.9      none           858.3      13.0       871.3           17      no    clock arrival
   =======================================================  =================================================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============

.. table:: Worst 5 of 31 min paths (all groups) in build/checks/flat/shift_fast_hold.rpt, report in ps (from the clock edges)

   =============================================================  =============================================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   Startpoint                                                     Endpoint                                                       Group         Slack (ps)  Launch clock (ps)  Capture clock (ps)  Skew (ps)  External (ps)  Cell (ps)  Wire (ps)  Data path (ps)  Stages  SRAM  Limited by
   =============================================================  =============================================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   ``g_slice[0].u_slice/u_encoder.u_head.slope_b[10]$_DFFE_PP_``  ``g_slice[0].u_slice/u_encoder.u_head.slope_a[10]$_DFFE_PP_``  ``core_clk``  11.2        287.1              328.9               +41.8      none           27.9       0.2        28.1            0       no    clock arrival
   ``g_slice[4].u_slice/u_encoder.u_head.slope_b[10]$_DFFE_PP_``  ``g_slice[4].u_slice/u_encoder.u_head.slope_a[10]$_DFFE_PP_``  ``core_clk``  11.2        286.7              328.4               +41.7      none           27.9       0.2        28.1            0       no    clock arrival
   ``g_slice[1].u_slice/u_encoder.u_head.slope_b[10]$_DFFE_PP_``  ``g_slice[1].u_slice/u_encoder.u_head.slope_a[10]$_DFFE_PP_``  ``core_clk``  11.2        279.2              319.9               +40.7      none           27.9       0.2        28.1            0       no    clock arrival
   ``g_slice[5].u_slice/u_encoder.u_head.slope_b[10]$_DFFE_PP_``  ``g_slice[5].u_slice/u_encoder.u_head.slope_a[10]$_DFFE_PP_``  ``core_clk``  11.2        280.1              320.9               +40.8      none           27.9       0.2        28.1            0       no    clock arrival
   ``g_slice[2].u_slice/u_encoder.u_head.slope_b[10]$_DFFE_PP_``  ``g_slice[2].u_slice/u_encoder.u_head.slope_a[10]$_DFFE_PP_``  ``core_clk``  11.2        283.4              324.6               +41.2      none           27.9       0.2        28.1            0       no    clock arrival
   =============================================================  =============================================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============

Our own sessions on each level, with the wire split:

.. table:: Worst 5 of 5 max paths (all groups) in build/checks/paths/codec_slice_func_slow.rpt, report in ps (from the clock edges)

   ====================  =======================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   Startpoint            Endpoint                                 Group         Slack (ps)  Launch clock (ps)  Capture clock (ps)  Skew (ps)  External (ps)  Cell (ps)  Wire (ps)  Data path (ps)  Stages  SRAM  Limited by
   ====================  =======================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   ``mf_rsp_data[42]``   ``u_mem_port.rsp_in_data[42]$_DFF_P_``   ``core_clk``  6.3         214.3              183.3               -31.0      in 710.2       79.3       27.6       106.9           1       no    clock arrival
   ``xb_rsp_ready``      ``u_queue.u_head_gate.u_icg``            ``core_clk``  7.3         214.3              103.4               -110.9     in 712.8       41.8       3.7        45.5            2       no    clock arrival
   ``mf_rsp_data[91]``   ``u_mem_port.rsp_in_data[91]$_DFF_P_``   ``core_clk``  7.8         214.3              181.7               -32.6      in 709.1       92.7       19.2       111.9           2       no    clock arrival
   ``mf_rsp_data[127]``  ``u_mem_port.rsp_in_data[127]$_DFF_P_``  ``core_clk``  8.6         214.3              184.1               -30.2      in 711.1       81.2       24.0       105.2           1       no    clock arrival
   ``mf_rsp_data[0]``    ``u_mem_port.rsp_in_data[0]$_DFF_P_``    ``core_clk``  9.9         214.3              184.5               -29.8      in 709.0       131.6      6.2        137.8           3       no    cell
   ====================  =======================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============

.. table:: Worst 5 of 5 min paths (all groups) in build/checks/paths/codec_slice_shift_fast.rpt, report in ps (from the digits)

   ===================  ==================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  ==========
   Startpoint           Endpoint                            Group         Slack (ps)  Launch clock (ps)  Capture clock (ps)  Skew (ps)  External (ps)  Cell (ps)  Wire (ps)  Data path (ps)  Stages  SRAM  Limited by
   ===================  ==================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  ==========
   ``xb_req_tile[3]``   ``u_req_if.beat_tile[3]$_DFF_P_``   ``core_clk``  9.4         122.9              141.0               +18.1      in 0.5         39.7       0.6        40.3            3       no    cell
   ``xb_req_data[64]``  ``u_req_if.beat_data[64]$_DFF_P_``  ``core_clk``  9.5         122.9              140.9               +18.0      in 0.7         40.0       0.4        40.4            3       no    cell
   ``xb_req_data[32]``  ``u_req_if.beat_data[32]$_DFF_P_``  ``core_clk``  9.5         122.9              140.4               +17.5      in 0.6         39.3       0.4        39.7            3       no    cell
   ``xb_req_data[37]``  ``u_req_if.beat_data[37]$_DFF_P_``  ``core_clk``  9.5         122.9              141.2               +18.3      in 0.6         40.5       0.3        40.8            3       no    cell
   ``xb_req_data[0]``   ``u_req_if.beat_data[0]$_DFF_P_``   ``core_clk``  9.6         122.9              140.9               +18.0      in 0.7         40.0       0.4        40.4            3       no    cell
   ===================  ==================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  ==========

.. table:: Worst 5 of 25 max paths (all groups) in build/checks/paths/depth_codec_func_slow.rpt, report in ps (from the clock edges)

   ==================================================  ==========================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   Startpoint                                          Endpoint                                    Group         Slack (ps)  Launch clock (ps)  Capture clock (ps)  Skew (ps)  External (ps)  Cell (ps)  Wire (ps)  Data path (ps)  Stages  SRAM  Limited by
   ==================================================  ==========================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   ``dt0_rsp_ready``                                   ``u_xbar.u_return_port0.count[1]$_DFF_P_``  ``core_clk``  34.1        465.6              407.8               -57.8      in 376.7       393.3      18.0       411.3           6       no    clock arrival
   ``dt0_rsp_ready``                                   ``u_xbar.go_mid[0]$_DFF_P_``                ``core_clk``  41.8        465.6              408.0               -57.6      in 376.7       404.5      17.9       422.4           6       no    clock arrival
   ``u_strip_pipe.slice_depth_base[28]$_DFF_P_``       ``g_slice[7].u_slice``                      ``core_clk``  55.5        453.3              231.9               -221.4     none           570.2      106.6      676.8           10      no    clock arrival
   ``u_xbar.u_return_port0.read_select[1]$_DFFE_PP_``  ``dt0_rsp_data[19]``                        ``core_clk``  57.8        466.0              406.6               -59.4      out 375.0      438.1      20.2       458.3           5       no    clock arrival
   ``u_xbar.u_return_port1.read_select[0]$_DFFE_PP_``  ``dt1_rsp_data[242]``                       ``core_clk``  64.5        464.3              406.6               -57.7      out 375.0      430.1      23.5       453.6           7       no    clock arrival
   ==================================================  ==========================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============

.. table:: Worst 5 of 20 min paths (all groups) in build/checks/paths/depth_codec_shift_fast.rpt, report in ps (from the digits)

   ========================================================  ========================================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   Startpoint                                                Endpoint                                                  Group         Slack (ps)  Launch clock (ps)  Capture clock (ps)  Skew (ps)  External (ps)  Cell (ps)  Wire (ps)  Data path (ps)  Stages  SRAM  Limited by
   ========================================================  ========================================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============
   ``u_xbar.u_return_port1.read_select[1]$_DFFE_PP_``        ``u_xbar.u_return_port1.read_select[2]$_DFFE_PP_``        ``core_clk``  12.4        278.9              317.8               +38.9      none           24.8       0.2        25.0            0       no    clock arrival
   ``u_xbar.g_slice[4].u_return_local.bus_gate[1]$_DFF_P_``  ``u_xbar.g_slice[4].u_return_local.bus_gate[0]$_DFF_P_``  ``core_clk``  12.6        277.9              316.5               +38.6      none           27.6       0.1        27.7            0       no    clock arrival
   ``u_xbar.strip_data[0][150]$_DFF_P_``                     ``u_xbar.u_port_in0.hold_data[123]$_DFFE_PP_``            ``core_clk``  12.7        277.3              317.1               +39.8      none           28.1       0.1        28.2            0       no    clock arrival
   ``u_strip_pipe.slice_mode_base[9]$_DFF_P_``               ``u_strip_pipe.slice_mode_base[31]$_DFF_P_``              ``core_clk``  13.1        262.7              299.0               +36.3      none           29.0       0.1        29.1            0       no    clock arrival
   ``u_strip_pipe.slice_depth_base[23]$_DFF_P_``             ``u_strip_pipe.slice_depth_base[24]$_DFF_P_``             ``core_clk``  13.4        262.9              299.5               +36.6      none           28.6       0.1        28.7            0       no    clock arrival
   ========================================================  ========================================================  ============  ==========  =================  ==================  =========  =============  =========  =========  ==============  ======  ====  =============

Setup in the slice is bound by its port budget: 75% of the period is outside
delay, and the pin's registers are clocked about 30 ps before the mean that
the budget counts from, so the one to three cells and the wire behind the pin
use up what is left. The top's worst setup path runs from the strip's
configuration copy into slice 7, the farthest one, whose clock pin is reached
221 ps before the strip's registers, because the slice adds its own tree
behind it. Ten stages of buffers carry the bit across the strip, and our
session gives them 107 ps of wire out of 677 ps. The next paths start or end
at the depth-test ports, whose 375 ps budget counts from the mean arrival
while the crossbar's registers sit about 58 ps earlier. Over the unit the
worst path is the slice encoder's 17-stage plane-value cone, almost all of it
cell delay, whose capture register is clocked 60 ps before its launch
register.

Hold is bound by clock arrival everywhere: at FF the capture register of each
worst path is clocked 17 to 42 ps after its launch, against a data path of
25 to 40 ps with the repair's hold buffers already in it. No worst path of
either kind touches an SRAM.

Our own session agrees with sign-off within 5 ps on the slice and on the
top's hold and port paths, but gives the strip-to-slice path +55.5 ps where
sign-off gives +23.4 ps: sign-off has both clock arrivals about 23 ps later
and the data path 33 ps longer. The flow's figures for that path are
therefore optimistic, and a change to the strip or the slice pins should be
judged by sign-off's timing.

What was not checked
--------------------

The top's DRC ran on the 513 windows that the sign-off draws, a fifth of the
die. The mutation survivors of both levels are unchanged (two in the slice,
two at the top), and ``tb/README.rst`` gives why no test at the pins
reaches them.
