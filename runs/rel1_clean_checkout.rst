rel1: the release check from a clean checkout
==============================================

``make signoff`` ran whole in a fresh clone of the release commit
``6ea3f57``, with ``build/`` a link to an empty folder and
``SIGNOFF_FULL_JOBS=12``. It synthesized both levels, laid them out to GDS,
wrote the slice's views, ran both levels' whole sign-off and then the
project's own checks. It took 104 minutes, and make exited with status 0,
which the target gives only when both levels end in ``SIGNOFF PASS``.

The builds came out identical to those signed off in so5 and so7: both
synthesized netlists, both routed DEFs, the slice's LEF abstract and the
power bumps matched byte for byte. The slice's Liberty views differed only
in their first line, a comment, where the shell had left ``$corner``
unexpanded; commit ``107e4fa`` fixed that line, and sign-off's ``rebuilt``
check, which compares the views' entries, passed on them.

Verdicts and main figures against the README:

==================================  ===================  ===================
figure                              README (so5, so7)    clean checkout
==================================  ===================  ===================
slice verdict                       SIGNOFF PASS         SIGNOFF PASS
top verdict                         SIGNOFF PASS         SIGNOFF PASS
slice setup / hold                  +8.4 / +9.9 ps       +8.4 / +9.9 ps
top setup / hold                    +23.4 / +12.0 ps     +23.4 / +12.0 ps
slice drop, VDD / VSS               0.241% / 0.216%      0.241% / 0.216%
top drop, VDD / VSS                 0.678% / 0.708%      0.678% / 0.708%
unit drop at 1.25 x, VDD / VSS      1.149% / 1.155%      1.149% / 1.155%
power, slice / unit                 47.35 / 399.8 mW     47.35 / 399.8 mW
die area, slice / top               23,923 / 250,450     23,923 / 250,450
cells synthesized, slice / top      49,837 / 25,883      49,837 / 25,883
clock slew at registers, TT         33.4 / 27.1 ps       33.4 / 27.1 ps
flat setup / hold over the unit     +15.0 / +11.2 ps     +15.0 / +11.2 ps
flat scan ports, func, SS           +71.3 ps             +71.3 ps
flat insertion, skew SS / FF        452.1, 28.6 / 33.4   452.1, 28.6 / 33.4
SLVT share, slice / top / unit      12.0 / 13.0 / 12.1%  12.0 / 13.0 / 12.1%
hold buffers, slice / top / unit    3.3 / 4.6 / 3.5%     3.3 / 4.6 / 3.5%
BIST through the TAP                4,237 core cycles    4,237 core cycles
==================================  ===================  ===================

The clone has no lock folder beside it, so both runs skipped the lock check
(not applicable) where the recorded runs passed it. The ``record`` check
compared every recorded figure of both levels with ``runs/signoff.csv`` and passed (21 of 21 items at each level).

Own checks::

    RESET PASS: no control output unknown after its reset (2584 core cycles)
    simulated: chains 128 to 135 of 1057 to 1058 flops, spread 0.1% (limit 3%)
    build/checks/netlist/depth_codec.v: PASS
    bist_cycles_through_tap 4237 core cycles, March C- alone 2,560
    depth_codec BIST: PASS
    FLAT TIMING PASS
    VDD: 1.25 x (0.241 (codec_slice) + 0.678 (depth_codec)) = 1.149 % (at most 3.0): pass
    VSS: 1.25 x (0.216 (codec_slice) + 0.708 (depth_codec)) = 1.155 % (at most 3.0): pass
    UNIT IR PASS
    PASS unit of the top and 8 slices
    build/codec_slice/9_detail_route.def: PASS
    build/depth_codec/9_detail_route.def: PASS
