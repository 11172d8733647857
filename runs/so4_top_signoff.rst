so4: whole sign-off of the top
==============================

The whole sign-off ran on the routed top of r22, with the slice's views and
GDS from r21 and the RTL of commit ``246ae50``. It took 87 minutes at 8 jobs,
most of it in DRC, and ended in ``SIGNOFF OPEN``: 28 checks passed, five were
not applicable, and the one that failed is on the pending list::

    PASS  crossings    15 of 15 items passed
    PASS  electrical   25 of 25 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 513 of the die's 2565 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    OPEN  slack        87 of 96 items passed
            fail output_setup/func/SS: -0.26473 ns (at least 0), g_slice[1].u_slice/scan_out[10] to scan_out[26];
                 136 of 2168 endpoints miss

Every functional, capture and BIST path meets setup and hold at every
corner. The scan outputs miss the locked port limit, which gives every port
40% of its clock in every mode, although scan outputs carry data in shift
alone, at 100 MHz, where they meet it. The miss grew from 193 to 265 ps once
every port had a buffer. It stays in ``signoff/pending``.

=================================  ==================  ==================
                                   so2 (r19)           so4 (r22)
=================================  ==================  ==================
setup, register paths, SS          met                 +2.3 ps
hold, FF                           +11.3 ps            +11.5 ps
scan outputs, 40% limit, SS        -193 ps             -265 ps (pending)
reset crossing                     fail                pass
ports without a buffer             1,085               0
static drop, VDD / VSS             13.9% / 7.4%        0.68% / 0.71%
power, workload                    400 mW              403 mW
clock slew, top registers, TT      26.8 ps             21.8 ps
DRC                                not run             pass, 513 windows
gate simulation                    not run             24 of 24
line and branch coverage           not run             99.9%, 99.7%
mutants caught, all and control    not run             100%, 90%
=================================  ==================  ==================

The worst register path at SS runs from a slice's ``stat_count[27]`` output
to the strip's ``count_mid[27]`` register. The uncovered line and branch are
in ``xbar_return_ctrl.sv`` (line 90) and the ``else`` at line 245 of
``slice_ctrl.sv``. Two control mutants survived: ``beats_left == 3'd0`` stuck
at 1 in the first-beat logic of ``slice_req_if.sv`` (line 60) and
``read_full`` stuck at 0 in ``xbar_return_local.sv`` (line 60); both call
for a better test. The top holds 25,665 logic cells and 7,211 um2 of cells;
the die is 563.544 x 444.42 um, 80.0% of its core filled with cells and the
eight slices.
