so3: the slice signed off
=========================

The whole sign-off ran on the routed slice of r21, with the RTL of commit
``246ae50``, and ended in ``SIGNOFF PASS`` with 27 checks passed and six not
applicable (frozen, antenna, rebuilt, levels, goals, and record, which this
run wrote to ``runs/signoff.csv``). It took 23 minutes at 10 jobs.

Against so1, the slice's earlier misses are gone::

    PASS  electrical   25 of 25 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        72 of 72 items passed
    PASS  clocks       20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed

=================================  ==================  ==================
                                   so1 (r14)           so3 (r21)
=================================  ==================  ==================
setup, func, SS                    +7.6 ps             +8.4 ps
hold, FF                           +9.6 ps             +9.9 ps
shift-mode scan outputs            -2.68 ns            met
clock slew at registers, TT        62.4 ps             33.4 ps
clock skew, tree                   not read            18.8 ps
ports without a buffer             21                  0
static drop, VDD / VSS             0.31% / not read    0.24% / 0.22%
power, workload                    47.2 mW             47.4 mW
gate simulation                    0 of 24             24 of 24
line and branch coverage           100%, 99.8%         100%, 99.8%
mutants caught, all and control    90%, 100%           90%, 100%
=================================  ==================  ==================

The single uncovered branch is the ``else`` at line 245 of
``slice_ctrl.sv``. The DRC deck ran 258 rules on the 50 windows that the
sign-off draws, with no marker beyond the kit's stock blocks. The slice holds
49,596 logic cells and 8,813 um2 of cells in a 23,246 um2 core (53.3%), and
the die is 126.576 x 189.0 um.
