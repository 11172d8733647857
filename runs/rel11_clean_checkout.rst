rel11: the release check from a clean clone
===========================================

``make signoff SIGNOFF_FULL_JOBS=8`` ran whole in a fresh clone of commit
``01ea3c3``, with ``build/`` a link to an empty folder. It synthesized both
levels, laid them out to GDS, wrote the slice's views, ran both levels'
whole sign-off and then the project's own checks. While the slice's sign-off
ran, the clone was fast-forwarded to the release commit ``3b84ce8``, which
adds only documents and the run records of so10, so that the top's
``record`` check compared with the recorded figures of so10. The clone
lies beside the lock folder, so both runs passed the lock check. It took 153 minutes, and make exited with status 0, which the target gives
only when both levels end in ``SIGNOFF PASS``.

The builds came out identical to those signed off in so9 and so10: both
synthesized netlists, both routed DEFs and the slice's LEF abstract matched
byte for byte, as did the power bumps, and the committed slice views passed
sign-off's ``rebuilt`` check. The GDS files are not equal byte for byte and
were not compared further; sign-off's lvs and drc passed on the clone's.

Verdicts and main figures against the README:

==================================  ===================  ===================
figure                              README (so9, so10)   clean clone
==================================  ===================  ===================
slice verdict                       SIGNOFF PASS         SIGNOFF PASS (30)
top verdict                         SIGNOFF PASS         SIGNOFF PASS (30)
slice setup / hold                  +11.4 / +11.2 ps     +11.4 / +11.2 ps
top setup / hold                    +32.1 / +10.1 ps     +32.1 / +10.1 ps
slice power                         45.36 mW             45.36 mW
unit power                          384.4 mW             384.4 mW
die area, slice / top               22,818 / 240,310     22,818 / 240,310
cells synthesized, slice / top      44,425 / 25,928      44,425 / 25,928
flat setup / hold over the unit     +14.8 / +2.8 ps      +14.8 / +2.8 ps
flat scan ports, func, SS           +11.4 ps             +11.4 ps
flat insertion, skew SS / FF        469.4, 66.7 / 62.0   469.4, 66.7 / 62.0
SLVT share, slice / top / unit      12.6 / 12.5 / 12.6%  12.6 / 12.5 / 12.6%
hold buffers, slice / top / unit    3.3 / 7.8 / 3.8%     3.3 / 7.8 / 3.8%
unit drop at 1.25 x, VDD / VSS      1.112% / 1.108%      1.112% / 1.108%
BIST through the TAP                4,237 core cycles    4,237 core cycles
==================================  ===================  ===================

The slice's run passed 30 checks and the top's 30, among them ``record``
(21 and 23 items), which compared every recorded figure with
``runs/signoff.csv``. The own checks ran at the end of the target:

    RESET PASS: no control output unknown after its reset (2584 core cycles)
    build/checks/netlist/depth_codec.v: PASS
    depth_codec BIST: PASS
    FLAT TIMING PASS
    VDD: 1.25 x (0.236 (codec_slice) + 0.654 (depth_codec)) = 1.112 % (at most 3.0): pass
    VSS: 1.25 x (0.225 (codec_slice) + 0.662 (depth_codec)) = 1.108 % (at most 3.0): pass
    build/codec_slice/10_eco.def: PASS
    build/depth_codec/10_eco.def: PASS

Every main figure equals the README's.
