so9 and so10: release 1.1 signed off
====================================

The four-lane slice (layout r26) and the top on its views (layout r28) both
ended their whole sign-off runs in ``SIGNOFF PASS`` with no pending list, and
both runs are recorded in ``runs/signoff.csv``:

    SIGNOFF PASS codec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS depth_codec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is marked not applicable in a run that writes the record.
The slice's earlier whole run on r24 (so8) passed every check but the record,
whose figures were still those of release 1.0. The top's layout checks ran
once on r27 as a partial run, whose electrical, power, drop, parasitics and
routing checks passed before it was stopped for r28.

Sign-off reads, for the slice::

    figures: setup_slack_ns=0.011446 hold_slack_ns=0.011161 power_mw=45.362 die_area_um2=22818
             cell_area_um2=8261.5 synth_cells=44425 bench_encode_cycles_per_tile=15.99 bench_encoder_lanes=4

and for the top::

    figures: setup_slack_ns=0.032054 hold_slack_ns=0.010101 power_mw=384.37 die_area_um2=2.4031e+05
             cell_area_um2=7413.4 synth_cells=25928 encode_rate=63.96 excepted_endpoints=472

Own checks on the routed netlists of r26 and r28 (``make own-checks``):

    FLAT TIMING PASS
    func     slow  setup unit          14.8 ps  pass  u_xbar.u_return_port1.read_select[2]$_DFFE_PP_/QN -> dt1_rsp_data[132]
    func     slow  setup scan_ports    11.4 ps  pass  g_slice[7].u_slice/scan_lockup_5/Q -> scan_out[117]
    shift    fast  hold  unit           2.8 ps  pass  dt0_req_tile[12] -> u_xbar.u_port_in0.hold_tile[9]$_DFFE_PP_/D
    func     slow  clock insertion    469.4 ps  pass  limit 590
    func     slow  clock skew          66.7 ps  pass  limit 100
    capture: 89951 bits shifted out, 279 unknown (X, or differing between seeds), 279 of them behind SRAM read data
    bist_cycles_through_tap 4237 core cycles, March C- alone 2,560
    VDD: 1.25 x (0.236 (codec_slice) + 0.654 (depth_codec)) = 1.112 % (at most 3.0): pass
    VSS: 1.25 x (0.225 (codec_slice) + 0.662 (depth_codec)) = 1.108 % (at most 3.0): pass
    RESET PASS: no control output unknown after its reset (2584 core cycles)

Release 1.0 against 1.1
-----------------------

==================================  =====================  =====================
figure                              1.0 (so5, so7)         1.1 (so9, so10)
==================================  =====================  =====================
encoder lanes, cycles a tile        8, 8                   4, 15.99
slice cells, synthesized            49,837                 44,425
top cells, synthesized              25,883                 25,928
slice die                           23,923 um2             22,818 um2
top die                             250,450 um2            240,310 um2
slice cell area                     8,813 um2              8,262 um2
slice setup / hold                  +8.4 / +9.9 ps         +11.4 / +11.2 ps
top setup / hold                    +23.4 / +12.0 ps       +32.1 / +10.1 ps
unit setup / hold, flat             +15.0 / +11.2 ps       +14.8 / +2.8 ps
top scan ports, func, flat          +71.3 ps               +11.4 ps
insertion, unit, SS                 452.1 ps               469.4 ps
skew, unit, SS / FF                 28.6 / 33.4 ps         66.7 / 62.0 ps
power, slice / unit                 47.4 / 399.8 mW        45.4 / 384.4 mW
drop, slice, VDD / VSS              0.24% / 0.22%          0.24% / 0.22%
drop, top, VDD / VSS                0.68% / 0.71%          0.65% / 0.66%
drop, unit at 1.25 x, VDD / VSS     1.149% / 1.155%        1.112% / 1.108%
SLVT, slice / top                   12.0% / 13.0%          12.6% / 12.5%
hold buffers, slice / top           3.3% / 4.6%            3.3% / 7.8%
chains, slice                       16 of 634 to 635       16 of 636 to 637
chains, top                         8 of 1,057 to 1,058    8 of 1,057 to 1,058
BIST through the TAP                4,237 cycles           4,237 cycles
==================================  =====================  =====================

The slice is smaller and faster at four lanes. The unit's flat figures are
tighter than in 1.0 for two reasons. The flow and the flat check now read
the extraction that sign-off uses (run c01), which is slower on long wires
than the router's own, and the top's clock tree leaves the east column of
slices about 30 ps later than the others (slice clock pins at 226 to 262 ps
at SS, against 241 to 253 ps in 1.0), so the unit's skew doubled. The far
slices' scan outputs and the crossbar's input hold paths carry that skew.

What went unchecked
-------------------

* The top's DRC ran on the windows that sign-off draws, not on the whole die.
* The power figures are estimates: the SRAMs count with their typical views
  and a fixed power each, and the activity comes from a simulation without
  cell delays.
* The slice's timing views and the top's flat timing now share sign-off's
  extraction, so flat timing no longer checks the router's extraction
  against another one.
* The mutation checks pass, with survivors that ``tb/README.rst`` lists: the
  slice's ``start_ok`` term (29 of 30 caught) and three control mutants of
  the top (17 of 20 caught, two proved equivalent), among them a new one in
  the slice's tile packer that only four lanes leave unreached. The
  testbench is held unchanged in this release, so no test was added for it.
* The top's own timing has +10.1 ps of hold at FF, and the unit's flat timing
  +2.8 ps, on the depth ports into the crossbar's input registers.
