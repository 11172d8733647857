Design review
=============

The plan was reviewed before design work by reading it against the
requirements: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each row gives a failing case found that way, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs (see the testbench's README).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's SRAM model ORs each write into the stored word. A tile
       written with 0xFFFFFFFF and then with 0x3F000000 reads back
       0xFFFFFFFF, and March C- fails every macro.
     - blocker
     - The project's own model of each macro overwrites the word and gives
       read data only in the cycle after a read. Both sign-off
       configurations name it.
     - ``test=formats`` (rewrite with a smaller value); ``test=bist``
   * - R2
     - A single 384-bit packer buffer cannot hold both compressed forms until
       row 7 decides between them, so a victim would be read twice and the
       rate halved.
     - serious
     - 256-bit one-plane and 384-bit two-plane buffers are built at once; the
       memory port's request buffer holds at least four beats; only a raw
       victim is read twice.
     - ``test=workload`` (64 / lanes cycles a tile); ``test=formats`` (plane
       break in row 7)
   * - R3
     - Two tile writes interleaved on one port deadlock when each slice locks
       on its first transfer.
     - serious
     - The eight beats of a write are consecutive on their port. The
       interface states it and the bench asserts it.
     - bench assertion; ``test=ports`` (crossed writes on both ports)
   * - R4
     - The mode cache's valid bits are in SRAM, which no reset clears, so the
       first miss after reset reads an unknown mode.
     - minor
     - The slice writes all 256 words to zero after a core reset, an
       invalidate and a BIST run, with its ports not ready.
     - ``test=core_reset`` (access in the first cycle after reset); four-state
       reset check
   * - R5
     - Steady depth traffic cannot keep eight slices encoding a tile every 8
       cycles.
     - minor
     - The sustained workload is a flush of full dirty caches; steady figures
       of 16 and 24 store cycles a tile are stated.
     - ``test=workload``
   * - R6
     - A reset on the ``axil_clk`` gate's enable register stops ``axil_clk``
       during a core reset or doubles its rate, so an AXI4-Lite read is
       answered twice or a write never.
     - serious
     - The phase register has no reset and is on no chain.
     - ``test=core_reset`` (core reset during an AXI4-Lite read and write)
   * - R7
     - A core reset in mid-traffic clears the credit counter while the fabric
       still holds entries; stale fill beats later pair with a new read.
     - serious
     - Link-up handshake: a fall of link-up cancels the responses and credits
       of every earlier request; the fabric grants full credits when it
       rises, and the slice starts from zero.
     - ``test=core_reset`` (fill and raw eviction in flight)
   * - R8
     - The single-ported tile store makes steady traffic 16 to 24 cycles a
       tile, so a rate goal on steady traffic could never read 8.
     - serious
     - Rate and power are defined on the flush.
     - ``test=workload``; rate goal
   * - R9
     - An unsynchronized BIST start reaches the engines on different core
       edges, and a good macro fails; leaving BIST leaves tags that describe
       overwritten tiles.
     - serious
     - One two-flop synchronizer and one registered core pulse to all
       engines; done and flags synchronized back to TCK and bounded by
       ``set_max_delay``; the slice invalidates its tags at the end of a run.
     - ``test=bist`` (func, then BIST, then func); BIST on the routed
       netlists
   * - R10
     - A TCK-clocked synchronizer on ``jtag_trst_n`` makes the TAP ignore the
       first TMS edges after release.
     - serious
     - The TAP's flops take ``jtag_trst_n`` directly.
     - ``test=bist`` (TAP access in the first TCK cycle after reset)
   * - R11
     - A top tree balanced at the slice clock pins leaves every slice
       register about 150 ps behind the top's registers, failing the 100 ps
       skew cap and hold at the nearest slices.
     - blocker
     - The top's tree is balanced at the registers, reaching each slice pin
       earlier by the slice's insertion delay.
     - flat timing script (insertion delay and skew at every corner)
   * - R12
     - Boundary shares that add to one period leave nothing for uncertainty,
       the clock offset between levels and OCV.
     - serious
     - Slice ports 75% external, offset between levels at most 40 ps, top
       share 614 ps.
     - flat timing script on every crossing path
   * - R13
     - The slice's north edge had room for 560 pins, while arbitration of both
       ports inside the slice needs 820 to 1,100.
     - minor
     - Arbitration sits in the strip beside each slice, so the slice has one
       request and one return stream, about 570 pins.
     - floorplan check (pin sides and counts)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset asserted asynchronously just before a clock edge reaches
       synchronous-reset flops as a data input: some see it at that edge and
       some do not, so a request buffer pointer may reset while its count and
       link-up do not, and stale data is written to memory.
     - serious
     - Both edges of each reset pass through two plain flops on their own
       clock, and the output is distributed as an ordinary timed path.
     - ``test=core_reset``; timing of the reset paths in every mode
   * - S2
     - A requester that stops taking returns until its own write is accepted
       hangs both ports, because the write waits behind reads that wait for
       return space.
     - serious
     - The interface requires that a requester accepts returns independently
       of its requests and sends a read only with room for its eight rows.
     - bench requesters obey the rule; ``test=ports``
   * - S3
     - A read issued before a core reset shorter than the memory latency is
       answered after link-up rises, and a fabric that only drops responses
       while link-up is low pairs it with a new read.
     - serious
     - The interface states that a fall of link-up cancels the responses and
       credits of every earlier request, including late ones.
     - ``test=core_reset`` (reset shorter than the memory latency);
       protocol model
   * - S4
     - An AXI4-Lite reset alone clears the base addresses under dirty tiles,
       and an eviction then writes to another surface.
     - serious
     - The configuration registers are reset by the core reset only.
     - ``test=axil_reset``
   * - S5
     - A scanned phase register loaded with 1 lets two ``axil_clk`` edges
       943 ps apart through the gate at capture.
     - serious
     - The phase register is on no chain, and the tester drives
       ``clk_div_phase`` alternately from the last shift edge through
       capture.
     - scan chain check (the phase register is on no chain)
   * - S6
     - A flush can report completion while two rows of an accepted write
       still wait in the crossbar, so memory receives a mixed tile.
     - serious
     - A flush covers every beat accepted before the command: the top stops
       new transfers, drains the crossbar and the slices' held transfers, and
       only then flushes.
     - ``test=flush``

Encoder lanes review
--------------------

The plan for four encoder lanes was read against the requirements and the
rest of the specification before the four-lane encoder was written. Four
lanes are now the default of the define ``DEPTH_CODEC_ENCODER_LANES``, and
eight remain a build option. Runs at eight lanes set the define to 8 (``make
bench BENCH_LANES=8``, and ``make function-lanes8`` with the configuration
``signoff/codec_slice_lanes8.toml``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - With only fit bits held from the first half, rows 0 and 1 cannot be
       checked against plane B, whose anchor and first differences lie in
       the east half. Row 0 = 1000, 1000, 5015, 5012, 5009, 5006, 5003, 5000
       (columns 0 and 1 on ``1000 + 10r``, the rest on ``5000 + 3(7 - c) +
       7r``) finds no break and goes raw, where the model sends two planes.
     - serious
     - The west half's residuals are held, and the break search of rows 0
       and 1 runs in the row's second cycle with its own checkers. The
       four-lane encoder's output equals the eight-lane encoder's for every
       tile, with no third cycle for those rows.
     - ``encode_left_breaks`` (that tile and every break pair of 2 or 3 in
       row 0 and 1 to 3 in row 1) and every ``encode_*`` case in
       ``test=cases`` and ``unit-encoder`` at four lanes; run t01 counts the
       search's logic
   * - L2
     - The SRAM model gives read data for one cycle only, so a victim row
       read once cannot feed its east half a cycle later, and a second read
       would cost 16 store cycles a victim.
     - minor
     - Each victim row is read once and held whole in the encoder's input
       register for both cycles. A write with a dirty eviction takes 16
       cycles of store and encoder, and a read miss stays bound by the store.
     - ``unit-slice`` at both lane counts (8 reads of each macro a victim, 8
       more for a raw one); ``test=evict`` and ``test=flush`` at four lanes;
       the steady-traffic table of the specification
   * - L3
     - The bench cannot read the lane count from an RTL parameter on a
       synthesized or routed netlist, which sign-off also simulates.
     - minor
     - The read-only ``CONFIG`` register gives the lane count. The bench
       prints ``encoder_lanes`` from it and holds the flush to 64 / lanes
       cycles a tile.
     - ``test=workload`` at both lane counts on the RTL (``function`` at four,
       ``function-lanes8`` at eight) and on the four-lane trial netlist;
       ``bench-rate-bad``
   * - L4
     - Both lane counts lie above 26,000 cells, so "nearer" means "fewer",
       and a four-lane slice only a little smaller would be adopted at half
       the rate and the cost of two new layouts.
     - minor
     - A difference under 5% of the slice's cells keeps eight lanes. The row
       recurrence's placed slack is read and reported.
     - run t01: both counts synthesized with the same settings, the
       four-lane slice placed, with its worst and recurrence paths

Four-lane layout review
-----------------------

The four-lane layouts of release 1.1 showed two faults in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan gives each slice port 25% of the period from the registers'
       mean clock arrival, but the response queue's head clock gate takes
       its enable from ``xb_rsp_ready`` through one gate while the tree
       clocks it about 100 ps ahead of the registers. The routed slice
       missed that enable by 1.3 ps.
     - minor
     - A delay buffer ahead of the gate's clock pin moves the gate and its
       branch about 12 ps later.
     - run r24 (+11.7 ps after routing); sign-off so9
   * - P2
     - The plan counts the top's scan-port budget from the mean arrival at
       the top's registers, while flat timing counts it from the unit's,
       about 10 ps earlier, and the tree reaches the east column of slices
       30 ps after the others. Slice 7's scan outputs met the budget at
       +1.1 ps in the top's timing and missed it by 13.2 ps in flat timing
       (run r27).
     - minor
     - The tree is designed: the slice pins are reached within 1.1 ps and
       the top's registers sit in the middle of the slices' own, so both
       references coincide and the ECO aims at 5 ps again (run r29). In
       release 1.1 the ECO aimed at 25 ps of setup, past both references.
     - flat timing of r30 (+35.4 ps); sign-off so12

Release 1.3 review
------------------

Release 1.3 adds spare cells at both levels, a kept buffer on every unread
input and a metal revision in the ``ID`` register, and proves them with a
metal ECO on the routed top (*Depth codec specification*, sections *Spare
cells*, *Unread inputs*, *Metal revision* and *Metal ECO*). The review of
that plan found the five cases below, and each fix is now in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The unread ``axil_wstrb[3:0]`` had no port buffer, and its pins lay
       205 um south of the other AXI4-Lite pins. After the ECO each strobe
       would drive its gates through a long wire beside the clock trunk with
       no buffer, and no cell may be added.
     - serious
     - Every port is placed with its interface, and every unread input has
       a kept port buffer.
     - base pin map (``axil_wstrb`` among the AXI4-Lite pins); the ECO's
       record (length and slew of the strobe nets); sign-off's electrical
       check on the ECO
   * - E2
     - A spare flip-flop set dont_touch before the tree is built stops the
       tree builder, and with it the clock stage of both levels.
     - serious
     - The gates and ties are kept from the spare stage on, the flip-flops
       only once the tree is built.
     - base clock stage at both levels; spare check (spare flops on the
       clock)
   * - E3
     - A spare flip-flop in a group of the top's edge rows would hang on
       186 um of channel wire from the strip. On a leaf of the register
       tree its clock would slew about 65 ps (limit 60 ps), and behind a
       leaf buffer of its own it would be clocked about 45 ps after the
       strip's registers, which raises the unit's skew to about 65 ps.
     - minor
     - Flip-flops go only where core-clock registers lie, and none into the
       edge rows.
     - base flat timing; spare check (edge-row rule)
   * - E4
     - A reach of 30 um gives about 15 groups in the slice, 0.25% of its
       cell area.
     - minor
     - A reach of about 15 um, about 1% of the cell area, with the count in
       the specification.
     - base cell check (spare count and share)
   * - E5
     - The ECO's router moves neighbouring nets and the clock trunk, which a
       check of the base layers alone would not catch.
     - minor
     - Only the changed nets are routed and all others are held. The ECO's
       frozen check also keeps the layers that the change does not need,
       M7 to M9 and the vias between them.
     - the ECO's frozen check; the held-wire comparison; the record of wire
       changes by layer

The review also corrected the plan on one point. It had said that a spare
flip-flop is timed like the registers around it. With its D on the group's
tie-low net and its output free, the flop begins and ends no timed path, so
it is no timing endpoint and adds no unconstrained one.

Protocol models
---------------

The Murphi models of the memory port and of the slice's pipeline found these
cases in the plan before the cache controller was written. Each broken variant
is a make target that is expected to fail.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A victim's mode update sent while a mode fetch of its group is
       outstanding finds no word; the fetch then installs the old mode, and a
       later fill decodes the tile in the wrong form.
     - serious
     - The victim's mode update is queued before the next transfer looks up
       the mode cache.
     - ``test=evict``; ``broken-mode-update``
   * - M2
     - A transfer that finishes while its victim waits for credits lets the
       next eviction drop the first victim's mode update.
     - serious
     - Victims are queued in order and none is dropped.
     - ``test=evict``; ``broken-victim-overlap``
   * - M3
     - A raw victim's way reused before its second read sends the new tile's
       rows as the victim.
     - serious
     - The way stays the victim's until its second read is done, and a write
       takes its first beat only once its way is free.
     - ``test=evict``; ``broken-victim-way``
   * - M4
     - After a fall of link-up, the fabric may still hold a full credit count
       of old writes when it grants the full count again, and overflows.
     - minor
     - The interface requires room for twice the credit count, or a drain
       before the grant.
     - bench fabric model; ``broken-fabric-buffer``
