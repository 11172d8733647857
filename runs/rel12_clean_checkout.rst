rel12 and rel12b: the release check of 1.2 from a clean clone
=============================================================

rel12b: the whole run
---------------------

``make signoff SIGNOFF_FULL_JOBS=14`` ran whole in a fresh clone of commit
``1aff467``, with ``build/`` a link to an empty folder and ``HOME`` an empty
folder, alone on the machine's 15 cores. It synthesized both levels, laid
them out to GDS, wrote the slice's views, ran both levels' whole sign-off and
then the project's own checks. It took 95 minutes: 12 for synthesis, both
layouts, both GDS files and the views, 22 for the slice's sign-off, 48 for
the top's (DRC alone 2,910 s of it) and 12 for the own checks. Make exited
with status 0, which the target gives only when both levels end in
``SIGNOFF PASS``.

The builds came out identical to those that the README's figures come from:

=======================================  ====================================
file                                     against layouts r26 and r30
=======================================  ====================================
slice and top netlists                   equal byte for byte
slice and top routed DEFs                equal byte for byte
slice and top placed DEFs                equal byte for byte
slice LEF abstract, three timing views   equal byte for byte, and to the
                                         committed ``views/codec_slice``
slice and top GDS                        equal in content (KLayout's layout
                                         comparison); the files differ only
                                         in their stream dates
=======================================  ====================================

Verdicts and main figures against the README:

==================================  =======================  ===================
figure                              README (so9, so12, r30)  clean clone
==================================  =======================  ===================
slice verdict                       SIGNOFF PASS             SIGNOFF PASS (30)
top verdict                         SIGNOFF PASS             SIGNOFF PASS (30)
slice setup / hold                  +11.4 / +11.2 ps         +11.4 / +11.2 ps
top setup / hold                    +60.4 / +12.7 ps         +60.4 / +12.7 ps
slice power                         45.36 mW                 45.36 mW
unit power                          382.3 mW                 382.31 mW
top drop, VSS                       0.66%                    0.662%
die area, slice / top               22,818 / 240,310 um2     22,818 / 240,310
cells synthesized, slice / top      44,425 / 25,928          44,425 / 25,928
mutants, top, all / control         100% / 85%               100% / 85%
flat setup / hold over the unit     +21.0 / +11.2 ps         +21.0 / +11.2 ps
flat scan ports, func, SS           +35.4 ps                 +35.4 ps
flat insertion, skew SS / FF        483.1, 31.7 / 31.0 ps    483.1, 31.7 / 31.0
scan_en's latest arrival, SS        930.1 of 1,813.6 ps      930.1 of 1,813.6
SLVT share, slice / top / unit      12.6 / 12.3 / 12.5%      12.6 / 12.3 / 12.5%
hold buffers, slice / top / unit    3.3 / 6.0 / 3.6%         3.3 / 6.0 / 3.6%
top hold buffers                    5,242                    5,242
unit drop at 1.25 x, VDD / VSS      1.112% / 1.108%          1.112% / 1.108%
BIST through the TAP                4,237 core cycles        4,237 core cycles
scan chains                         136 pass                 136 pass
==================================  =======================  ===================

The slice's run passed 30 checks, ``rebuilt`` among them (the committed
views against the rebuild), and the top's run passed 30, ``levels`` among
them, since the slice's run had judged the slice GDS that the top's run
read. ``record`` passed on both (21 and 23 items) against
``runs/signoff.csv``. The top's ``drc`` ran on the same 493 sampled windows
as so12. The own checks ended::

    RESET PASS: no control output unknown after its reset (2584 core cycles)
    capture settle: scan_en falls 1887 ps before the capture edge, 1887 ps required
    depth_codec BIST: PASS
    FLAT TIMING PASS
    UNIT IR PASS
    PASS unit of the top and 8 slices
    build/codec_slice/10_eco.def: PASS
    build/depth_codec/10_eco.def: PASS

Every main figure equals the README's. so12, the recorded run, passed 29
checks, with ``record`` not applicable since it wrote the record; the clone
passed the same 29 and ``record``. The notes of the top's mutants check
still name survivors 96, 101 and 104, of which 104 is proved equivalent at
four lanes (``make mutant-equiv``).

rel12: the first attempt, stopped
---------------------------------

``make signoff SIGNOFF_FULL_JOBS=6`` started in a fresh clone of commit
``c7f2f77`` and was fast-forwarded to ``0797b3e`` while the slice's sign-off
ran. It rebuilt both netlists, the routed DEFs and the slice's views byte for
byte, and the slice's run ended in ``SIGNOFF PASS`` with 30 checks. The
top's run was stopped in DRC after 141 of its 493 windows, 123 minutes after
the clone started: the recorded run so12 on the same layout ran beside it,
each at about 3.5 windows a minute against about 8 for one run alone, and
neither would have ended in time. rel12b repeated the check alone on the
machine.
