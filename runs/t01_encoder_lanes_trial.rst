t01: the slice with four encoder lanes, synthesized and placed
===============================================================

The encoder's lane count is now a build setting. ``DEPTH_CODEC_ENCODER_LANES``
(8 by default, or 4) sets ``LANES`` of ``codec_slice``, and with four lanes
each encoder stage takes a row in two cycles, west half then east half, so a
tile takes 16 cycles instead of 8. In this trial we synthesized and placed
the slice at both lane counts from commit ``0369b2b``, with the release's
synthesis script, constraints and layout flow unchanged, so that the two can
be weighed side by side. The lane count is not decided here.

Eight lanes against the frozen RTL
----------------------------------

First we made sure that the eight-lane build is still the released slice.
``make equiv-slice-frozen`` proves the eight-lane trial netlist against a
reference written from the slice RTL of ``246ae50``, taken out of git. It
passed on the define's own commit ``9ee89e7`` and again on ``0369b2b``, with
the four-lane encoder in::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
      registers free (not paired one to one), ... boxes, compared at their pins alone: 3

At eight lanes both commits give exactly the netlist that the frozen RTL gives
through the same script, byte for byte (SHA-256 ``b910c7b6503ed403...``). The
script's new ``define=`` word changes nothing when it is left out: the
committed script wrote the same netlist. Its 49,840 cells and 10,148
registers are the FLOW-040 figures of the release, and the 49,837 cells of
the slice's sign-off run are its standard cells, without the three SRAMs.

The bad case, ``equiv-slice-frozen-bad``, subtracts the fit check's bias
instead of adding it in a copy of the frozen RTL. eqcheck answered
``NOT-EQUIVALENT (exit 1)`` after 183 to 222 s, and the target passes only on that
answer. Each trial netlist was also proved against the RTL at its own lane
count (``make equiv-trial``), and both were equivalent.

Synthesis
---------

``make trial-synth LANES=4`` and ``LANES=8`` run the release's script at the
slow corner with the lane define alone. The encoder's and the packer's shares
come from a second run of each, which keeps the modules as groups of the same
cells, and are counted by instance (``u_encoder`` and ``u_encoder.u_packer``).
``make trial-figures`` prints the table:

==============================  ===============  ===============
figure                          8 lanes          4 lanes
==============================  ===============  ===============
cells (SRAM macros among them)  49,840 (3)       44,428 (3)
registers                       10,148           10,186
cell area, um2                  10,734.3         10,203.5
estimated slack                 +30 ps           +1 ps
encoder cells                   25,091 (50.3%)   20,718 (46.6%)
encoder area, um2               3,356 (31.3%)    2,890 (28.3%)
encoder registers               3,074 (30.3%)    3,112 (30.6%)
packer cells                    3,677 (7.4%)     3,425 (7.7%)
packer area, um2                569 (5.3%)       565 (5.5%)
==============================  ===============  ===============

Four lanes save 5,412 cells (10.9%) and 531 um2 (4.9%) of the slice. The
encoder loses 4,373 of its cells (17.4%), nearly all in the plane stage
(13,085 to 9,235 cells), whose checkers and adders are halved. It gains 38
registers: 24 hold the west half's fits and codes, 12 sit in the one-plane
check and two are the half-row flags. The plan had estimated about 12% of the
encoder.

About a fifth of the slice's saving is not the encoder's. Synthesis trades
spare time for area over the whole slice, so the other modules moved too:
the decoder, whose RTL did not change, came out 835 cells smaller. The
estimate's margin fell from +30 to +1 ps, and its latest path now runs in
the decoder (``u_decoder.recur`` to ``u_decoder.last_row[1][3][14]``) rather
than from ``xb_rsp_ready``.

Outline
-------

The floorplan sizes the core as the plan's Floorplan section does. With four
lanes the standard cells take 7,506 um2 once every flop is a scan flop, so
the core must be (3,511 + 1.12 x 7,506) / 0.54 = 22,071 um2. As a 1:1.5
rectangle that is 121.30 um wide, 121.392 um on the grid of four sites, and
182.088 um tall, 182.520 um in whole pairs of rows. A die of that height
(184.680 um) already keeps a mirrored copy's M4 pins on the top's tracks, so
no rows were added.

===========================  =======================  =======================
outline                      8 lanes                  4 lanes
===========================  =======================  =======================
cells as scanned             8,034 um2                7,506 um2
core needed                  23,166 um2               22,071 um2
core                         124.416 x 186.840 um     121.392 x 182.520 um
core area                    23,247 um2               22,156 um2
die                          126.576 x 189.000 um     123.552 x 184.680 um
die area                     23,923 um2               22,818 um2 (-4.6%)
===========================  =======================  =======================

The macros are the same three, placed by the same rules. Between the
macros' keep-outs the core is 79.3 um wide (82.3 um at eight lanes), and the
east pair leaves 40.4 um between them (44.7 um).

Placement
---------

``make trial-place LANES=4`` and ``LANES=8`` take each netlist through the
slice's own stages to detailed placement, with the scan swap and stitching,
the instantiated clock gates and the flow's constraints, in
``build/trial_lanes4`` and ``build/trial_lanes8``. The report at placement
times the slow corner against the flow SDC: 28 ps of setup uncertainty, the
ports at 75% of the period (707.5 ps) and 5% derates on cells and nets.
With the derates taken off, the worst slack at four lanes rose from +23.8 to
+31.5 ps, which shows that they were applied. The eight-lane trial
reproduces r21's figures at detailed placement (+19.0 ps setup, +2.5 ps
hold), so both lane counts are compared at the same point of the flow.

===============================  ================  ================
placed, SS, flow SDC             8 lanes           4 lanes
===============================  ================  ================
setup WNS                        +19.0 ps          +23.8 ps
setup TNS                        0                 0
hold WNS, FF (before the tree)   +2.5 ps           +2.1 ps
scan inputs, setup               +127.8 ps         +162.6 ps
scan outputs, setup              +67.2 ps          +121.0 ps
design area, utilization         12,006 um2, 52%   11,498 um2, 52%
scan flops, chains               10,148 in 16      10,186 in 16
===============================  ================  ================

The five worst ends at four lanes are four crossbar input paths into the
request interface, which the lane count does not change, and one encoder
path. The first of them also leads at eight lanes:

======  =======================  ===============================================  ======
slack   start                    end                                              stages
======  =======================  ===============================================  ======
+23.8   ``xb_req_op``            ``u_req_if.beats_left[1]``                        6
+28.7   ``xb_req_valid``         ``u_req_if.beats_left[2]``                        6
+30.3   ``xb_req_valid``         ``u_req_if.beats_left[0]``                        6
+37.7   ``xb_req_valid``         ``u_req_if.waiting``                              5
+37.9   ``u_encoder.delay_row``  ``u_encoder.u_planes.value_a1[47]``               22
======  =======================  ===============================================  ======

At eight lanes the five worst are ``xb_req_valid`` into
``u_req_if.beats_left[1]`` (+19.0 ps), two decoder row paths (+20.6 and
+21.6 ps) and two encoder paths from the row's depth into the packer's and
the head's slopes (+20.8 and +22.3 ps).

The row recurrence
------------------

The recurrence runs from the plane value registers
(``u_encoder.u_planes.value_*``) through the fit check and the break back to
the value registers. The path report counts the stages of each path that lie
in the fan-in of the two-plane fit register, which holds the fit check and
the break but none of the adders. None of the five worst paths at four lanes
is on the recurrence. The fifth, which is also the worst encoder path, runs
from the row index through the operand select of the plane adders (a chain
of full adders) into a value register.

==========  ====================  ====================  ==================  ========
lanes       start                 end                   slack               stages
==========  ====================  ====================  ==================  ========
8           ``value_a1[170]``     ``value_b1[72]``      +23.7 ps            11 of 18
8           ``value_a1[170]``     ``value_a1[70]``      +25.1 ps            11 of 18
8           ``value_a1[170]``     ``value_a1[134]``     +26.6 ps            11 of 18
4           ``value_b1[200]``     ``value_b1[24]``      +89.2 ps            13 of 22
4           ``value_b1[234]``     ``value_b1[5]``       +93.2 ps            14 of 22
4           ``value_b1[200]``     ``value_a1[23]``      +103.9 ps           13 of 22
==========  ====================  ====================  ==================  ========

The stages column gives those in the fit check and the break. At eight lanes
the recurrence is 4.7 ps behind the slice's worst end. At four lanes it has
89 ps to spare, because in the row's second cycle only the east half's
checks are computed, and the west half's fits come from registers. Its
worst path starts at an east value register (column 6) and ends at a west
one. The worst value-to-value path at four lanes goes through the adders
instead (+72.9 ps, ``value_a2[32]`` to ``value_a1[47]``, one stage in the
fit check), and the fit check and break alone reach the fit register with
+138.7 ps.

Floorplan check
---------------

``scripts/check_floorplan.py`` passed on the placed DEF of both trials::

    utilization 0.520 of a 121.39 x 182.25 um core
    chains: 16 of 636 to 637 flops
    build/trial_lanes4/codec_slice/6_detail_place.def: PASS

It finds each macro on its core edge in its orientation with no cell in its
keep-out, and every pin on its side and layer. The narrower north edge holds
all 559 crossbar pins, 343 on M3 and 216 on M5, two tracks apart between
x = 16.4 and 100.7 um. At that spacing the 123.552 um edge has about 1,700
places on M3 and 1,290 on M5.

.. image:: ../doc/images/codec_slice_lanes4_placed.png
   :width: 300
   :alt: the four-lane slice after detailed placement, its three SRAMs on the east and west edges

The picture shows the four-lane slice after detailed placement. The
eight-lane trial's picture, drawn the same way, is kept beside it.

Function at four lanes
----------------------

The decision also needs the four-lane slice's bench to pass at its own rate.
The testbench reads the lane count from ``CONFIG`` and fails the workload
when a slice needs more than 31 x 64 / lanes cycles over the 31 intervals
between its first and last mode update. Sign-off's function checks ran on
the slice's RTL with four lanes (``make function-lanes4
LANES4_CHECKS=design,bench,coverage,mutants``, out folder
``build/signoff/lanes4_function``)::

    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        15 of 15 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 252 s
            note: survivor 22 (all): rtl/slice/slice_ctrl.sv:297: '~invalidate_pending_next' stuck at 1, in the logic of u_ctrl.start_ok
    figures: ... bench_encode_cycles_per_tile=15.99 bench_encoder_lanes=4 bench_hit_latency_cycles=8

=================================  ===============  ===============
function figure                    8 lanes (CI)     4 lanes
=================================  ===============  ===============
bench runs passed                  12 of 12         12 of 12
cycles a tile in the flush         8.00             15.99
lines, branches covered            100%, 99.8%      100%, 99.8%
mutants caught, all and control    93.3%, 100%      96.7%, 100%
=================================  ===============  ===============

The eight-lane column comes from the function step of ``make ci`` in a clean
clone of ``c9df738``, on the new RTL and bench; it equals so5's. The printed
15.99 is the flush time over the bench's clock of 943 ps; in
core cycles the slowest slice takes exactly 496 cycles over its 31
intervals, the most the check allows. The one survivor is the controller's
invalidate term of ``start_ok``, which also survives at eight lanes and
which the testbench's README argues is out of reach of the pins. The
encoder's and the slice's unit testbenches pass at both lane counts
(``make unit-encoder unit-slice``): every ``encode_*`` case and the random
tiles of seeds 1 and 2 bit for bit, one row taken every two cycles, and 8
reads of each tile-store macro a victim.

The synthesized four-lane netlist ran every bench run in sign-off's
gate-level simulation (``signoff run signoff/codec_slice_lanes4.toml --only
gatesim``, out folder ``build/signoff/lanes4_gatesim``), the slices as that
netlist and the rest as RTL. All 12 passed from three random starts and from
all ones, the workload among them with ``encoder_lanes 4`` read from
``CONFIG`` and 15.99 cycles a tile. The check itself ended in an error, and
is not a pass, because its second half needs the routed netlist, which a
trial does not have::

    ERROR gatesim      12 of 13 items passed, 309 s
            error final/build: the configuration has no files.odb (the routed database; files.def serves too)

Decision
--------

The slice is sized by its lane count, toward the plan's 26,000 cells. Both
counts lie above it, so the nearer is the smaller, and a difference under 5%
of the slice's cells (2,492 of 49,840) keeps eight lanes. Four lanes save
5,412 cells (10.9%), their bench passes at 16 cycles a tile (64 / 4), and
their placed slack of +23.8 ps at SS is 2.5% of the period, well inside the
test's 5%. **Four lanes are adopted.**

=====================================  ==============================
next layout                            outline
=====================================  ==============================
slice core                             121.392 x 182.520 um
slice die                              123.552 x 184.680 um, 22,818 um2
top die (the plan's rule, rounded)     551.448 x 435.780 um, 240,310 um2
=====================================  ==============================

The top keeps its channels of 11 um, its strip of 55.08 um, its margins,
pin sides, clock plan and power plan, and its die follows the slice's as in
the specification's Floorplan section. Until that layout is signed off the
build stays at eight lanes, the define's default, and the released layout
stands.

Reproduction
------------

A clean clone of commit ``c9df738`` with an empty build folder rebuilt both
trials (``make trial-synth trial-place LANES=8``, then ``LANES=4``, and
``make trial-figures``). Both netlists and both placed DEFs were equal byte
for byte to those reported here, and so was the placement picture. ``make
ci`` in the same clone, with an empty HOME, passed 10 of 10 steps in 1,118 s.

Run times
---------

=====================================================  ========================
run (8 threads, one at a time)                         time
=====================================================  ========================
synthesis of one netlist                               7 to 9 s
trial synthesis, flat and grouped, 8 / 4 lanes         16 to 19 / 22 to 24 s
equivalence to the frozen RTL                          20 to 22 s
its bad case                                           183 to 222 s
equivalence of each trial to its own RTL               17 to 21 s
placement to stage 6 with reports and picture, 8 / 4   54 to 57 / 53 to 58 s
=====================================================  ========================

A second placement of the four-lane slice from scratch gave the same DEF
and the same reports.

What was not checked
--------------------

* The four-lane slice was not taken through the clock tree, routing or
  sign-off. The placed slack is from before the tree: at eight lanes r21
  went from +19.0 ps at placement to -3.8 ps after the tree and +2.2 ps
  routed.
* The gate-level runs on a routed four-lane netlist did not run, since no
  four-lane layout exists; the synthesized netlist passed them all.
* The top was not synthesized or laid out at four lanes. Its outline is
  derived from the plan's rule, not from a floorplan run.
* Power, hold repair and drop were not estimated.
* The release's own placed DEF was not rebuilt, so the eight-lane trial
  matches it by the stage figures, not byte for byte.
* The counts by module rest on the grouped run. Its cells equal the flat
  run's by type and count, but which module a cell belongs to is
  synthesis's assignment.
