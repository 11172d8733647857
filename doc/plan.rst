Depth codec specification
=========================

The depth codec stores 8x8 tiles of 32-bit depth for one render backend of the
GPU. Tiles are held uncompressed in a write-back cache inside each of eight
codec slices, compressed losslessly on their way out to memory and decompressed
on their way back in. Two depth-test ports reach the slices through a crossbar
at the top, and each slice owns one 128-bit memory-fabric port. The unit is
built in ASAP7 at 1.06 GHz as two levels: ``codec_slice``, hardened once and
placed eight times, and ``depth_codec``, the top, which holds the crossbar, the
AXI4-Lite registers, the TAP and the clock and reset logic.

The ports, registers and ordering rules are given in the interface document
(*Depth codec interface*). This document gives the formats, the algorithms,
the clocking, the test scheme, the floorplan and the budgets.

Tiles and addresses
-------------------

A tile is eight rows of eight pixels, and a pixel is a 32-bit unsigned depth
value. Pixel ``z[r][c]`` (row ``r``, column ``c``) travels in bits
``[32c+31:32c]`` of the 256-bit beat of row ``r``. Depth arithmetic in the
formats below is modulo 2\ :sup:`32`.

A tile address is 20 bits. Its low three bits select the slice, and the upper
17 bits are the slice's local tile number. Sixteen consecutive local tiles form
a mode group, so the local group number is ``local[16:4]``.

Every tile keeps a raw-sized slot of 256 bytes in memory, at byte address
``depth_base + tile * 256``. A compressed tile uses the first 32 or 48 bytes of
its slot, so compression saves bandwidth and not capacity.

The modes live in a mode table in memory, 16 bytes for each mode group of each
slice. The entry of local group ``g`` of slice ``s`` is at byte address
``mode_base + (g * 8 + s) * 16``, and byte ``j`` of it holds the mode of local
tile ``g * 16 + j`` in its two low bits (the upper six bits are written as
zero and ignored on reads). One byte per tile means that a mode update is a
single-byte write with a byte strobe, and needs no read of the entry first.
Software clears the mode table (every tile raw) before it enables the unit.

Tile formats
------------

The mode of a tile is two bits.

============  ==========  ===========  ==============================
mode          format      bits used    transferred as
============  ==========  ===========  ==============================
``2'b01``     one plane   218          256 bits, 2 beats
``2'b10``     two planes  340          384 bits, 3 beats
``2'b00``     raw         2,048        2,048 bits, 16 beats
``2'b11``     reserved    \            never written; read as raw
============  ==========  ===========  ==============================

A beat is 128 bits. Compressed bit ``i`` is bit ``i mod 128`` of beat
``i / 128``, and unused bits are written as zero. A raw tile sends row ``r`` as
beat ``2r`` (bits ``[127:0]``) and beat ``2r+1`` (bits ``[255:128]``).

Residuals
~~~~~~~~~

A residual is a 2-bit two's complement number. The encoder writes ``2'b00``
(0), ``2'b01`` (+1) and ``2'b11`` (-1). The decoder sign-extends every code, so
``2'b10``, which the encoder never writes, is read as -2.

Planes and prediction
~~~~~~~~~~~~~~~~~~~~~

A compressed tile is described by one or two planes. Plane A is anchored at
the top-left pixel and plane B at the top-right pixel. Plane B works exactly
like plane A on the tile mirrored left to right, so below we describe plane A
and write ``c'`` = 7 - ``c`` for plane B.

Each plane ``P`` carries a value ``v_P[r][c]`` for every pixel of the tile,
whether or not the pixel belongs to it. A pixel that belongs to the plane has
``v_P = z``. For any other pixel ``v_P`` is the plane's prediction ``p_P``, so
a plane simply continues across the part of the tile that it does not own.
The prediction of plane A is:

==================  ==========================================================
pixel               ``p_A[r][c]``
==================  ==========================================================
(0,0)               anchor ``a_A`` (exact)
(0,1)               ``a_A + dx_A`` (exact)
(1,0)               ``a_A + dy_A`` (exact)
row 0, c >= 2       ``2 v_A[0][c-1] - v_A[0][c-2]``
row 1, c >= 1       ``v_A[1][c-1] + v_A[0][c] - v_A[0][c-1]``
row r >= 2          ``2 v_A[r-1][c] - v_A[r-2][c]``
==================  ==========================================================

Here ``a_A = z[0][0]``, ``dx_A = z[0][1] - z[0][0]`` and
``dy_A = z[1][0] - z[0][0]``. For plane B, ``a_B = z[0][7]``,
``dx_B = z[0][6] - z[0][7]`` and ``dy_B = z[1][7] - z[0][7]``. The three exact
pixels of each plane are stored in full and carry no residual. Every other
pixel of a plane stores its residual ``e = z - p_P``, which must be -1, 0 or
+1.

Rows 0 and 1 are second differences along the row, and the other rows are
second differences down each column. A tile rendered from one triangle with
rounded linear interpolation gives residuals of -1, 0 or +1 everywhere.

For decoding, the recurrences along rows 0 and 1 can be written in closed form,
with ``e_A[r][k]`` the residual of pixel ``(r,k)`` if it belongs to plane A and
zero otherwise::

    v_A[0][c] = a_A + c*dx_A + sum(k = 2..c) (c - k + 1) * e_A[0][k]
    v_A[1][c] = v_A[0][c] + dy_A + sum(k = 1..c) e_A[1][k]
    v_A[r][c] = 2*v_A[r-1][c] - v_A[r-2][c] + e_A[r][c]        (r >= 2)

The last line is the decoder's row recurrence: a three-input 32-bit add for
each plane and lane, followed by the plane select, in one cycle.

One plane (mode 2'b01)
~~~~~~~~~~~~~~~~~~~~~~

Every pixel belongs to plane A. The 61 residuals are stored in raster order,
skipping the three exact pixels: row 0 columns 2 to 7, row 1 columns 1 to 7,
then rows 2 to 7 columns 0 to 7.

==============  ================================
bits            field
==============  ================================
[31:0]          ``a_A``
[63:32]         ``dx_A``
[95:64]         ``dy_A``
[96+2i +: 2]    residual ``i``, i = 0 to 60
[255:218]       zero
==============  ================================

Two planes (mode 2'b10)
~~~~~~~~~~~~~~~~~~~~~~~

Each row ``r`` has a break column ``b[r]``: pixel ``(r,c)`` belongs to plane A
if ``c < b[r]`` and to plane B otherwise. The exact pixels fix the range of the
first two breaks: ``b[0]`` is 2 to 6, ``b[1]`` is 1 to 7, and the other breaks
are 0 to 8. The 58 residuals are stored in raster order, skipping the six exact
pixels: row 0 columns 2 to 5, row 1 columns 1 to 6, then rows 2 to 7 columns 0
to 7. Each residual belongs to the plane of its pixel.

==============  ================================
bits            field
==============  ================================
[31:0]          ``a_A``
[63:32]         ``dx_A``
[95:64]         ``dy_A``
[127:96]        ``a_B``
[159:128]       ``dx_B``
[191:160]       ``dy_B``
[192+4r +: 4]   ``b[r]``, r = 0 to 7
[224+2i +: 2]   residual ``i``, i = 0 to 57
[383:340]       zero
==============  ================================

A decoder that finds a break outside its range uses it as written, clamped to
8; the encoder never writes one.

Encoding and the break search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The encoder takes the victim a row at a time and builds both compressed forms
at once.
The one-plane form uses the tile's own rows as its history. The two-plane form
keeps ``v_A`` and ``v_B`` of the last two rows.

For every row, the encoder computes the plane A residual and the plane B
residual of every pixel. Because plane A owns a prefix of each row and plane B
a suffix, the residual that a pixel would have in either plane does not depend
on the break of its own row. A break ``b`` is valid when every non-exact pixel
left of ``b`` fits plane A, every non-exact pixel from ``b`` on fits plane B,
and ``b`` is in the row's range. The encoder takes the largest valid break.
If a row has no valid break, the two-plane form fails. The search is greedy:
an earlier row's choice is never revisited, so a tile that some other choice
of breaks could describe may still be sent raw.

Once the break is chosen, the row's ``v_A`` and ``v_B`` are formed: the pixel's
depth where the pixel belongs to the plane, and the plane's prediction
elsewhere. Beyond the break in row 0, the prediction continues the line of the
last two pixels of the plane; beyond it in row 1, the plane keeps the offset to
row 0 of its last pixel.

After row 7, the victim is sent in the first form that fits, in the order one
plane, two planes, raw.

Example: the tile ``z[r][c] = 1000 + 3c + 5r`` fits one plane with every
residual zero, and is sent as 256 bits with ``a_A`` = 1000, ``dx_A`` = 3 and
``dy_A`` = 5.

Encoder lanes
~~~~~~~~~~~~~

The encoder is built with four lanes, or with eight as a build option, and
the define ``DEPTH_CODEC_ENCODER_LANES`` sets one count for every slice, which
``CONFIG`` reports (interface document, AXI4-Lite registers). With eight
lanes it takes a row a cycle, as above. With four it takes half a row a
cycle, the west half (columns 0 to 3, the west macro's bits) and then the east
half, so each of its stages spends two cycles on a row and a tile takes 16
cycles. Both give the same output for every tile, so the reference model and
its cases serve both.

In the first cycle of a four-lane row the west columns are checked against
both planes and predicted. Their fits and codes are held, and their
predictions are written straight into the last row's plane values, whose old
contents move on to the row before. The second cycle checks the east columns,
chooses the break from all eight, writes the east values and, where a plane
owns a west pixel, puts the pixel over its prediction. The next row's first
cycle reads these values at once, so the row recurrence still closes in one
cycle and no bubble is added.

Rows 0 and 1 need the east half in two ways: plane B is anchored at
``z[0][7]`` with its first differences in the east half, and in row 0 plane
A's prediction of columns 4 and 5 needs west pixels. Their break search
therefore runs in the row's second cycle, once the east half's residuals are
in, with the west half's residuals held by the one-plane lanes and its own
checkers for the west columns against plane B. Example: a tile whose columns
0 and 1 follow ``1000 + 10r`` and whose other columns follow ``5000 + 3(7 - c)
+ 7r`` has row 0 = 1000, 1000, 5015, 5012, 5009, 5006, 5003, 5000. Its break
of 2 in row 0 is valid only because columns 2 and 3 are checked against plane
B, which needs 5009 and 5006 from the east half. A search in the first cycle
would find no break, and the tile would go raw instead of as two planes.

The encoder keeps the whole row in its input register for both cycles, so
every victim row is read from the tile store once and no other register holds
its east half. The row queue fills while the encoder works, and the
write-back engine then reads a row every other cycle: a victim still costs 8
store accesses, spread over 16 cycles.

Decoding
~~~~~~~~

The decoder receives the beats of the compressed tile and rebuilds one row a
cycle from row 0. Mode ``2'b11`` is fetched and decoded as raw (16 beats), and
counts as a decode error in the slice's counter. Decoding is defined for every
bit pattern, so a corrupt tile gives wrong depth but never stalls the slice.
The decoder ignores the bits above the used ones (218 to 255 of one plane,
340 to 383 of two planes). Where an out-of-range break makes a plane own a
pixel that stores no residual, that pixel takes a zero residual.

Slice operation
---------------

A slice owns every tile whose address has its slice number in its low three
bits. It contains the units below.

===================  =========================================================
unit                 job
===================  =========================================================
crossbar interface   registers request beats at the north pins, returns rows
tag array            32 tags, fully associative, with valid, dirty and reference bits
tile store           32 tiles of 8 rows on two 256x128 SRAMs, one row an address
encoder and packer   both compressed forms of a victim, a row in one or two
                     cycles
memory port          credits, request buffer, in-order responses, link-up
decoder              rebuilds one row a cycle from a fill
mode cache           direct mapped, 256 words on one 256x64 SRAM
BIST engine          March C- on the three macros at the core clock
===================  =========================================================

The slice serves one tile transfer at a time, in the order its arbiter
presents them. A read that hits returns its eight rows from the tile store.
A read that misses first sends any victim that it needs to memory, then looks
up the tile's mode (fetching the mode entry on a mode-cache miss), reads the
compressed tile from memory and decodes it into the tile store, returning
rows as they are written. Because a transfer never overlaps another, no
lookup can see a tile in the middle of its fill, and the tags need no busy
bit. A full-tile write always goes to a clean or free way without a fill. It
takes its way by the victim rule with the tile's old copy still counted, and
the old copy is dropped when the write starts. So on a cache whose ways are
all dirty, a write to a cached tile first writes back one dirty tile and
takes its way.

The victim is the first invalid way, else the first clean way that has not
been used since the reference bits were last cleared, else the first clean
way. Each access sets its way's reference bit, and when all bits would be set
the others are cleared. A dirty way is never the victim while a clean or
free one is left. On a cache whose ways are all dirty, only a write or a read
miss first writes one dirty tile back, so a full dirty cache stays full until
a flush. A read hit needs no way, so it never waits for a write-back, even
when every way is dirty.

An eviction or a flush reads the victim's rows once, encodes them into both
compressed forms and sends the smaller one that fits, followed by a one-byte
write of the tile's mode. A raw victim keeps its way in the tile store until
it has been read a second time to send it. A clean victim is dropped.
Victims are queued in order and none is dropped, and a victim's mode update
is queued before the next transfer looks up the mode cache, so a mode fetch
can never install a mode older than an update of the same group.

The memory port holds a request buffer of four beats behind its pin register
and a response buffer of 16 beats, so that a raw fill always fits. Address
arithmetic wraps modulo 2\ :sup:`32`.

The mode cache has 256 words, indexed by ``local[11:4]``. A word holds the 16
modes of a group in bits ``[31:0]`` (tile ``j`` in ``[2j+1:2j]``), the tag
``local[16:12]`` in bits ``[36:32]`` and a valid bit in bit 37. A mode update
writes the word in place when it is present and goes to memory in every case,
so the mode cache is never dirty. The valid bits are in the SRAM, which no
reset clears, so after a core reset, an invalidate and a BIST run the slice
writes all 256 words to zero (256 cycles) with its ports not ready. An
invalidate and the end of a BIST run also clear the reference bits.

Rate
~~~~

The tile store allows one row access a cycle for both macros together. A flush
of a full dirty cache codes a tile every 8 cycles with 8 lanes (32 tiles in
256 cycles) and every 16 cycles with 4 lanes (512 cycles). That flush on all
eight slices at once is the sustained workload behind the rate and power
targets: ``encode_cycles_per_tile`` times ``encoder_lanes`` must not exceed 64.
The testbench reads ``encoder_lanes`` from ``CONFIG`` and fails the workload
when the flush takes more than 64 / ``encoder_lanes`` cycles a tile. With four
lanes the workload's power window is twice as long, at about half the
encoder's switching power.

In steady depth-test traffic the tile store alone would allow 16 store cycles
a tile for a write that evicts a dirty victim and 24 for a read miss that is
later written back. The slice serves one transfer at a time, so each transfer
takes the cycles below. The slice's unit testbench measured the transfers at
the slice's request pins, each in a run of 32 (16 evicting writes) with the
next always waiting, and the workload run measured the flush as the spacing
of its mode updates. At a depth-test port a write takes about four cycles
more. Hits do not change with the lanes, because the decoder keeps a row a
cycle. A write that evicts a dirty two-plane victim waits for the victim's
last row, so four lanes add about 9 cycles to it. A read miss stays bound by
the store and the memory latency.

==============================================  ==========  ==========
cycles a transfer                               8 lanes     4 lanes
==============================================  ==========  ==========
read hit                                        10.1        10.1
write hit                                       9.0         9.0
write evicting a dirty two-plane victim         25.1        34.1
flush of a full dirty cache, a tile             8.0         16.0
==============================================  ==========  ==========

Hit latency
~~~~~~~~~~~

A read that hits returns its first row at most 10 core cycles after its request
beat was accepted at a depth-test port, when no other transfer contends for the
crossbar, the slice or the return port. This holds when all 32 ways are dirty
too. A slice with a clean or free way is ready before the beat arrives and
starts the read in the next cycle. A slice whose ways are all dirty holds the
beat at its pins until its lookup shows a read hit, one cycle after the beat
arrived. It then raises its ready and starts the read from its pin register
in the same cycle, one cycle later than with a clean way, and makes no
write-back for it. A write or a read miss there starts its eviction in the
cycle the lookup shows that it needs a way.

===================  ==================  =====================
slices               clean or free way   all 32 ways dirty
===================  ==================  =====================
0, 1, 4 and 5        9 cycles            10 cycles
2, 3, 6 and 7        8 cycles            9 cycles
===================  ==================  =====================

The rows of slices 0, 1, 4 and 5 pass the register in the middle of the
crossbar strip on their way to the ports, which adds the cycle.

Clocks
------

=============  ==============  ==========================================
clock          period          source
=============  ==============  ==========================================
``core_clk``   943.4 ps        port at the southwest corner (10 ns in shift)
``axil_clk``   1,886.8 ps      clock gate on ``core_clk``
``jtag_tck``   40 ns           port on the west edge, asynchronous
=============  ==============  ==========================================

``axil_clk`` is a gated branch of the core clock. Its gate is enabled by a
register that samples ``clk_div_phase`` on every core edge. When that register
has sampled ``clk_div_phase`` high at core edge ``n``, edge ``n+1`` passes to
``axil_clk``. The GPU drives ``clk_div_phase`` high on alternate core cycles,
distributed with the clock spine, so the AXI4-Lite master and the unit see the
same 530 MHz edges. The phase register has no reset and is not on a scan chain,
so ``axil_clk`` runs through every reset. Paths between the two domains are
timed as synchronous, and the tree builder balances them.

In ``shift`` mode the gate's test enable is ``scan_en``, so every core edge
passes. In ``capture`` mode, the tester drives ``clk_div_phase`` high on
alternate core cycles from the last shift edge through the capture burst, so
an ``axil_clk`` path always gets two core periods.

Resets
------

``core_rst_n`` passes through two plain flops on ``core_clk``, so both its
assertion and its release are synchronous, and the synchronizer output is
distributed as an ordinary timed path. AXI4 lets ARESETn fall at any time
and requires its rise to be synchronous to ACLK. The AXI4-Lite interface
takes ``axil_rst_n`` at the first ``axil_clk`` edge that samples it low, and only its release passes
through two flops on ``axil_clk``. In ``capture`` and ``shift`` modes the
synchronizers are bypassed and the reset pins drive the logic directly, so
that the tester controls them. Every flop but the TAP's uses a synchronous
reset, because the kit's scan flops have none. The TAP's flops take
``jtag_trst_n`` directly as an asynchronous reset for assertion and release,
so the first TCK edge after release already moves the TAP.

=================  ==========================================================
reset alone        effect
=================  ==========================================================
``core_rst_n``     Every core-domain register is cleared: tags invalid (dirty
                   tiles are lost, and a tile whose write-back was cut short
                   has undefined memory contents), transfers and returns in
                   flight are dropped, credits zero, link-up low, counters zero,
                   and the configuration registers (enable and both base
                   addresses) cleared. The depth-test ports are not ready.
                   An AXI4-Lite access in flight completes normally; a write
                   that lands while the configuration registers are in reset
                   has no effect. After release each slice clears its mode
                   cache for 256 cycles.
``axil_rst_n``     The AXI4-Lite interface state is cleared and its ports
                   accept nothing. Configuration registers keep their values,
                   because they are reset by the core reset, so a dirty tile
                   never moves to another base address. Depth traffic goes on.
``jtag_trst_n``    The TAP goes to Test-Logic-Reset: the instruction is
                   IDCODE and the test control register is cleared, which
                   leaves every test mode and aborts a BIST run. After an
                   aborted BIST run the core needs a core reset or an
                   invalidate.
=================  ==========================================================

Modes
-----

==============  ===========================================  ===================
mode            how it is set                                what is timed
==============  ===========================================  ===================
``func``        TAP test control register zero, ``scan_en``  functional paths
                low
``shift``       test control ``test_mode`` set, ``scan_en``  scan paths, lockup
                high, core clock at 100 MHz                  latches
``capture``     test control ``test_mode`` set, ``scan_en``  functional paths
                low, clock at speed                          with test overrides
``bist``        test control ``bist_enable`` set             BIST engines to the
                                                             SRAMs at speed
==============  ===========================================  ===================

The test control bits come from a TAP register that is not on a chain. They
change only while the core is idle and are treated as static. The BIST start
is a TCK-domain level that toggles once per start; it passes through a
two-flop synchronizer at the top and reaches all eight engines as one
registered core-domain pulse. The done flag and the 24 pass or fail flags
return to TCK through two-flop synchronizers, and their crossings are bounded
by ``set_max_delay``.

Test
----

Every flop except the TAP's, the reset synchronizers', the clock phase
register and the spare flip-flops is a scan flop. Each slice has 10,186
flops, so its 16 chains hold about 637 flops each, stitched by placement and
within 3% of one another in length, each ending in a lockup latch before
its ``scan_out`` pin. The top has 8 chains of 1,057 or 1,058 flops. A
lockup latch sits wherever a chain passes between the ``core_clk`` and
``axil_clk`` branches or crosses a partition edge. Clock gates are the
kit's integrated clock gates, with their test enable on ``scan_en``.

The memory BIST runs March C- on every macro of the unit at once:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``, with
all-zero and all-one words. That is 10 operations on each of 256 words, and
a run takes 2,563 core cycles from the start pulse to the done flag (2,560
operations, one output register and two compare stages), or 2.42 us. Each macro has a
sticky fail flag. At the end of a run the slice invalidates its tags without
writing anything back and clears its mode cache and its reference bits, so
software flushes the cache before it starts BIST.

Floorplan
---------

Slice
~~~~~

The slice is sized from its macros and its synthesized cells. The two
256x128 macros are 16.72 by 84 um and the 256x64 macro is 16.72 by 42 um, so
the macros take 3,511 um2. The plan's first estimate of 26,000 cells and
4,700 um2 gave a core of about 100 by 150 um. The first synthesis of the full
slice with eight encoder lanes gave 49,840 cells and 10,148 flops, because
the encoder alone takes about 24,000 cells and 3,074 flops and the decoder
about 9,700 and 1,483. Its standard cells take 8,034 um2 once every flop is
a scan flop, and the tree and repair add about 12%, so at 54% utilization
the core is (3,511 + 1.12 x 8,034) / 0.54 = 23,170 um2. As a 1:1.5 rectangle
on the site and row grid this is a core of 124.416 by 186.840 um and a die of
126.576 by 189.000 um, whose height also keeps a mirrored copy's M4 pins on
the top's tracks. The routed eight-lane slice filled 53.4% of its core.

The lane count is the slice's sizing parameter, and it was set by a trial
synthesis of both counts with the same script and settings at the slow
corner (run t01). Four lanes give 44,428 cells, 10,186 flops and 10,204 um2
of cells, against 49,840 cells, 10,148 flops and 10,734 um2 with eight. The
encoder falls from 25,091 cells to 20,718, and the rest of the slice moves by
about 1,000 cells as synthesis spends its spare time differently. Both counts
lie above the planned 26,000 cells, so the nearer is the smaller. A
difference under 5% of the slice's cells (about 2,500) would have kept eight
lanes and their rate, because the tree, repair and the flow's settings move
that much. Four lanes save 5,412 cells (10.9%), every testbench run passes at
16 cycles a tile (64 / 4), and the four-lane slice placed on its own outline
has +23.8 ps at the slow corner, 2.5% of the period, with +89.2 ps on its
row recurrence. Four lanes are therefore the slice's lane count, and both
levels are laid out with them (runs r26 and r28, and r30 for the top of release 1.2). Eight lanes remain a build
option, which is tested on the RTL alone.

With four lanes the standard cells take 7,506 um2 as scanned, so the core is
(3,511 + 1.12 x 7,506) / 0.54 = 22,071 um2. On the site and row grid this is
a core of 121.392 by 182.520 um and a die of 123.552 by 184.680 um
(22,818 um2, 4.6% less), whose height keeps the mirrored copy's M4 pins on
the top's tracks without added rows. The macros take 15.8% of the core, up
from 15.1%, and the north edge still holds the 559 crossbar pins on its
tracks with room to spare.

=================  ===========================================================
slice side         contents
=================  ===========================================================
north              crossbar pins (about 570) on M3 and M5
south              memory-fabric pins (about 310)
west               clock near the north end, control, scan and BIST pins
west interior      one 256x128 macro, mirrored so that its pins face the centre
east interior      the other 256x128 macro, pins facing the centre, with the
                   256x64 macro below it near the memory port
=================  ===========================================================

The data flow runs from north to south through the middle: requests enter at
the north edge, the tile store sits on both sides, and the encoder, decoder
and memory port lie between the macros towards the south edge. Columns 0 to
3 of a row are the west macro's bits [127:0] and columns 4 to 7 the east
one's. Eight lanes take both halves at once, and four lanes take the west
half and then the east half.

Slices route signals on M1 to M6 and carry their supply straps up to M7,
which are their supply pins. The M7 straps are 0.544 um wide, the widest
that M7 allows, and stand 1.35 um apart, because the top feeds each slice
through them.

Top
~~~

The top places two rows of four slices around a horizontal crossbar strip of
55.08 um. The north row is mirrored about the x axis, so its crossbar side
faces the strip and its memory side faces the north edge. Four channels of
11 um, one west of each slice column, hold no cells. The clock, control and
test wires of the slice to the east of a channel run through it from drivers
in the strip, and its scan wires come in from the die edge at the channel's
mouth. A column of the same width east of the last slices brings the
depth-test ports' wires into the strip. With margins of 1.08 um and 4.32 um
of room for the edge pins, the die is
2 x 1.08 + 4 x (126.576 + 11) + 11 = 563.5 um wide and
2 x (1.08 + 4.32 + 189.0) + 55.08 = 443.9 um tall.
The floorplan rounded this to 563.544 by 444.420 um (250,450 um2) for the
eight-lane slice. The four-lane slice of 123.552 by 184.680 um gives by the
same rule the die that is laid out now, 551.448 by 435.780 um (240,310 um2),
with the channels, the strip, the pin sides and the clock and power plans
unchanged.

The strip is sized for its wires rather than its cells. Each depth port's
broadcast and return bus carry 2 x (256 + control) wires across the whole
strip, about 1,100 horizontal wires, beside the configuration broadcast and a
narrow status bus. The horizontal layers M2, M4 and M6 give about 1,500,
1,100 and 850 tracks across 55 um, because the top has no other horizontal
layer over the slices.

===========================  ================================================
top edge                     ports
===========================  ================================================
east                         ``dt0_``, ``dt1_``
north, south                 ``mf0_`` to ``mf3_`` above the north row,
                             ``mf4_`` to ``mf7_`` below the south row, each
                             beside its slice
west                         ``axil_``, ``jtag_``, the top's ``scan_`` ports,
                             ``clk_div_phase``, resets
north and south, at the      each slice's 32 scan ports
channel west of each slice
southwest corner             ``core_clk``
===========================  ================================================

The top routes signals on M1 to M7 and carries a power mesh on M8 and M9.
Power bumps sit on a 50 um grid, VDD and VSS alternating in a checkerboard.
M8 and M9 are thin at 0.4 ohm a square, so each net covers a third of both
layers: M8 straps of 2 um every 6 um (2 um is the widest M8 allows, with
1 um of spacing) and M9 straps of 2.124 um every 6.25 um. The M9 pitch is an
eighth of the bump pitch, so two or three straps of a bump's own net run
under each 16 um pad, and the drop analysis feeds each of them every 2 um
along the pad. The M8 straps cross the slices' M7 straps in a macro grid.

Cell counts
~~~~~~~~~~~

The plan estimated 26,000 cells a slice and 13,000 for the top, or 221,000
for the unit, and the routed four-lane layout holds 2.1 times as many. The
estimate left out the encoder's break search, the row buffers and the scan
flops, and at four lanes the encoder alone takes about 20,700 cells and the
decoder about 9,700. The top grows after synthesis by its port buffers, the
repair buffers on the long wires of a 551 um die and its hold buffers.

=========  ========  ===========  ========  ========  ===============
level      estimate  synthesized  placed    routed    layout run
=========  ========  ===========  ========  ========  ===============
slice      26,000    44,428       48,971    52,435    r26
top        13,000    25,936       39,517    50,035    r30
unit       221,000   381,360      431,285   469,515   r26 and r30
=========  ========  ===========  ========  ========  ===============

The unit is eight slices and the top. Counts are of standard cells without
fill and taps, after detailed placement and after the post-route ECO, and
the synthesized slice holds 10,186 flops.

Clock tree
~~~~~~~~~~

The core clock of the top is laid out by design rather than left to the tree
builder (``flow/clock_distribution.tcl``). A trunk of BUFx24 repeaters runs
from the port at the southwest corner up the west channel on M7 and along
the strip on M6 to the point midway between the first and last column of
slice pins. From there an H-tree of BUFx16f buffers splits to the two pairs
of columns, and a BUFx12f at each column drives that column's north and south
slice clock pins, which sit at the slices' west edges beside the strip. Every
span of the H-tree is equal by construction, and its nets keep to M6 and M7
at twice the spacing. Each span has a driver of its own: a buffer at the
centre for each half and one at each half's middle for each column, so that
no net of the tree branches on its way. With one buffer driving both halves
and one driving both columns of a half, the router gave the branches of one
net lengths up to 7 um apart, and the east slice pins came 4 to 6 ps late
(run r34).

.. image:: images/depth_codec_clock.png
   :width: 600
   :alt: the top's core clock: trunk, H-tree, column nets to the slice pins, register and clock-gate branches

The tree is balanced at the registers, not at the pins. The slices' own
registers lie 180.3 to 210.9 ps behind their pin at SS (118.1 to 143.2 ps
at FF), as the routed slice reports, so the top's registers hang on a branch
that leaves the trunk's end through a chain of five delay cells to a root at
the middle of the die, sized to put them in the middle of that window. The
tree builder builds the leaves under that root, with a rule on every level.
The AXI4-Lite clock gate hangs on the nearest column net through three delay
cells, so that its registers meet the others at both corners. The plan is
350 ps for the top's part and 200 ps for the slice's at SS, against a cap of
590 ps on the insertion delay and 100 ps on the skew over every core register
of the unit at every corner.

As routed in release 1.2 (run r30), the eight slice pins are reached at
275.2 to 276.3 ps at SS and 207.0 to 207.9 ps at FF, the top's core registers
at 456.0 to 471.2 ps at SS, and flat timing puts the unit's skew at 31.7 ps
at SS and 31.0 ps at FF with an insertion delay of 483.1 ps. Run r29 records
how the tree of release 1.1, built by the tree builder, reached the east
column 30 ps late. In the base of release 1.3 (run r35), with a driver for
each span, the slice pins are reached at 270.5 to 272.2 ps at SS, and the
unit's skew is 34.2 ps at SS and 31.4 ps at FF with an insertion delay of
486.7 ps. In release 1.4 (runs r38 and r39) the slice pins are reached at
276.6 to 279.3 ps at SS, and the unit's skew is 34.2 ps at SS and 26.6 ps
at FF with an insertion delay of 486.4 ps. In release 1.5 (runs r40
and r43) the slice pins are reached at 280.1 to 282.3 ps at SS, and the
unit's skew is 25.6 ps at SS and 26.3 ps at FF with an insertion delay of
474.9 ps.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a later fix can be made by a change
of metal alone on the same base layers. They are placed by a stage of their
own, ``4_spare_cells`` (``flow/spare_cells.tcl``), after global placement
and before the chains are stitched, the cells are legalized and the tree is
built. The stage bins the level's logic cells on a fine grid and puts a
group of spares at the centre of the cells of every fine bin that holds
core-clock registers (``core_clk``, and at the top also its gated branch
``axil_clk``). These groups contain a flip-flop besides their gates. Logic
away from the registers is covered by coarse bins of four fine bins a side,
and a coarse bin with 20 or more logic cells and no such register gets a
group without a flip-flop. At the top these are the 17 groups in the edge
rows, among the port and hold buffers, and three at the north and south
borders of the strip, two at its west end and one at its east end.

A fix should find a spare flip-flop within 15 um of every core-clock
register, so that its new wires stay as short as a local net. On a square
grid of pitch p no point lies farther than p / sqrt(2) from the nearest bin
centre, so the pitch can be at most 15 x sqrt(2) = 21.2 um. A group stands
at the centre of its bin's cells rather than at the centre of the bin, so
the pitch keeps some room for that offset and is a whole number of rows::

    p = 70 x 0.27 um = 18.9 um        p / sqrt(2) = 13.4 um

The coarse bins are 4 x 18.9 = 75.6 um. The floorplan check measures the
distance from every core-clock register to the nearest spare flip-flop and
holds it to 15 um. The worst is 13.6 um in the slice and 13.0 um at the top.
The reach sets the cost, because half the pitch gives four times the
groups. A reach of 30 um would give about 15 groups in the slice, 0.25% of
its cell area, where 15 um gives about 1%.

A group contains the cells below. The gates and ties take the
threshold-voltage flavour that is most common among the cells of their bin,
and the flip-flop the one most common among its bin's registers, so that a
spare has about the delay of the logic that it joins.

=====================================  ========  =============================
cell                                   a group   use
=====================================  ========  =============================
``TIELOx1``                            1         drives the tie-low net
``NAND2x1``, ``NOR2x1``, ``AND2x2``,   1 each    two-input logic of either
``OR2x2``                                        polarity
``INVx1``                              2         inversion
``AOI22x1``, ``OAI22x1``               1 each    a select between two inputs
``XOR2x1``                             1         a compare or a change of
                                                 polarity
``BUFx2``                              1         a longer wire
``TIEHIx1``                            1         a constant 1
``DFFHQNx1``                           0 or 1    a register, where core-clock
                                                 registers lie
=====================================  ========  =============================

Every input of group ``n`` but the flip-flop's clock is on the group's
tie-low net ``spare_<n>_low``, and every output is free, the tie-high's
too. The flip-flop's clock pin is on the level's core clock, so the tree
takes it as a sink and a fix that uses it needs no clock wire. With its D
tied, the flop begins and ends no timed path, so it is no timing endpoint
and adds no unconstrained one. It is a plain flop without scan pins, since
the scan flops are swapped in before the spare stage, and the chains, which
are stitched through scan flops alone, never take it. The scan check lists
the spare flops of both levels.

The gates, the ties and the tie-low net are dont_touch from the spare stage
on, so that repair, sizing and buffer removal leave them as they are. The
flip-flop is kept only once the tree is built (``flow/clock_tree.tcl``),
because the tree builder stops on a dont_touch sink. A flip-flop is placed
only where core-clock registers lie, because one in the top's edge rows
would hang at the end of a long channel wire from the strip (*Design
review*, section *Release 1.3 review*, E2 and E3).

=======================  ==========  ==========  ==========
spare cells              slice       top         unit
=======================  ==========  ==========  ==========
groups                   51          93          501
groups with a flip-flop  51          73          481
cells                    663         1,189       6,493
area                     69.2 um2    120.3 um2   673.9 um2
cell area of the level   8,337 um2   7,282 um2   73,981 um2
share of cell area       0.83%       1.65%       0.91%
worst register reach     13.6 um     13.0 um     \
=======================  ==========  ==========  ==========

The unit is eight slices and the top. The top's share lies above 1%
because its registers lie along the strip, 551 um long and 55 um tall,
which takes three rows of groups over its whole length for less cell area
than a slice holds.

Unread inputs
~~~~~~~~~~~~~

Every input port that the logic does not read gets a kept port buffer
(``BUFx3``, dont_touch, output free) at its pin in detailed placement, so
that a fix can take the port from the buffer's output without adding a
cell. The slice has one, for ``test_mode``. The top has five, for
``axil_araddr[1:0]``, ``axil_awaddr[1:0]`` and ``axil_wdata[3]``.

A port is of use to a fix only if it lies with its interface. The AXI4-Lite
pins therefore form one pin group in the part of the west edge that faces
the strip's west end, where the register file is, and the unread ones lie
among the others. In the layout r43 all of them lie 207.9 to 217.3 um up
the west edge.

Metal revision
~~~~~~~~~~~~~~

The low byte of the ``ID`` register is the unit's metal revision
(*Depth codec interface*, section *AXI4-Lite registers*). Each of its eight
bits has a ``TIEHIx1`` and a ``TIELOx1`` cell behind the wrapper
``metal_revision`` and takes its value from one of them, so a change of
metal alone sets the bit by moving its wire to the other cell. The tie pairs
are kept dont_touch through synthesis and from the floorplan on. The byte
above it is the base-layer revision, 0x02. The base takes every bit of the
metal revision from its tie-low cell, so ``ID`` reads 0x0DC0_0200. A metal
revision would set the low byte by moving the bits that are 1 in its number
to their tie-high cells.

Budgets
-------

===================  ==========================================================
item                 budget
===================  ==========================================================
setup                SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty; paths to and
                     from the SRAMs carry a further 10%, because the macros
                     have a typical view only
hold                 SS and FF, 8 ps uncertainty
top ports            depth 375 ps, memory 500 ps, AXI4-Lite 850 ps of external
                     delay, each against its own clock; other ports 40% of
                     their clock
top scan ports       no budget outside the unit in ``func``, ``capture`` and
                     ``bist``, because they carry data only in shift, so they
                     are held to the core period alone (an external delay of
                     1 ps, the least that sign-off reads as set); 40% of the
                     10 ns clock in ``shift``
slice ports          registered at the pin; external delay of 75% of the
                     period, so the slice's share is at most 236 ps
crossing paths       943 - 28 (uncertainty) - 40 (clock offset between levels)
                     - 25 (OCV) - 236 (slice) = 614 ps for the top's share
hit latency          at most 10 cycles from an accepted request beat to the
                     first return beat
rate                 ``encode_cycles_per_tile`` x ``encoder_lanes`` at most 64
clock                insertion at most 590 ps (350 top, 200 slice), skew at
                     most 100 ps
static IR drop       3% per rail at 1.25 times the workload's power: 0.75%
                     inside a slice and 2.25% from the bumps to the slice pins,
                     so 0.6% and 1.8% at the workload's own power
macro power          6 mW per 256x128 and 3 mW per 256x64 macro
threshold voltage    SLVT at most 28% of cells
hold buffers         under 10% of cell area
===================  ==========================================================

The workload is the flush of full dirty caches of two-plane tiles on all
eight slices at once. The testbench prints ``encode_start_ns`` and
``encode_end_ns`` around it, with the caches loaded before the window and no
other traffic inside it, and these figures bound the power window.

Closure
~~~~~~~

Both levels are repaired as they are placed, given their clock tree and
globally routed, and detailed routing (stage ``9_detail_route``) then only
routes. A post-route ECO, stage ``10_eco`` (``flow/eco.tcl``), works on the
routed database. It repairs setup at SS and hold at FF with the derates and
uncertainty of the constraints, and slew, capacitance and fanout, by sizing,
buffering or a change of threshold voltage. Only new and resized cells move,
and only the nets of changed cells are routed again. The ECO then extracts
the wires anew, fills the rows and writes the final database, which the GDS,
the abstracts and the hand-off views are built from. Both levels' ECOs aim
at 5 ps of setup slack rather than zero, and both keep a 10 ps hold margin,
which flat timing needs: it reads the unit's hold as the top's. At the top,
hold is repaired only on the extracted wires, because the placement's
estimate put the top's registers 25 ps nearer the slice pins than routing
did, and repair on it padded inputs that the routed top met.

The flow times the top's outputs against two virtual copies of the core
clock at the mean arrival of the top's registers, late at SS for setup and
early at FF for hold, which is how sign-off takes the outputs' reference
register. The layout timer takes a reference register as a capture clock, the
other way round and with credit for the common path, and in release 1.1 it
read the memory requests up to 27 ps short of sign-off's hold and padded
them. The inputs agree with sign-off as they are. The figures are measured
when the constraints are read, so the top reads them again once each stage's
wires are in place.

Routed stages are timed on an OpenROAD extraction (``flow/rcx_extract.tcl``),
the same as sign-off's. The router's own extraction spreads the coupling of a
wire along it, where sign-off's puts the whole coupling of a straight run at
its far end. While the flow used the router's extraction, it read up to
51 ps more setup slack than sign-off on the top's long runs from the strip to
the slices. On sign-off's parasitics, the endpoint at which the flow is
kindest now differs from sign-off by 0.5 ps at both levels (``make
compare-timing``).

In the slice, the clock gate at the head of the response queue
(``u_queue.u_head_gate``) takes its enable from the ``xb_rsp_ready`` port
through one gate, while the tree clocks it about 100 ps ahead of the
registers. An SLVT ``BUFx2`` ahead of its clock pin delays the gate and its
branch, which gives the port's path back the time it lacks.

Metal ECO
~~~~~~~~~

A metal ECO changes the routed top by reconnecting spare and tie cells
alone. No cell is added, removed, moved or resized, so the base layers stay
as they are. The method is described below on revision 0x01 of the release
1.3 base (``eco/metal_eco.tcl``). That base's register file ignores the
AXI4-Lite write strobes, and the change makes it honour them. The base of
base-layer revision 0x02 honours the strobes in its RTL (*Depth codec
interface*, section *Write strobes*) and carries no metal change.

The change is found in the netlist by query, because synthesis and repair
give the gates new names in every run. Each register of the register file
loads its bits through gates that read a select and its inverse. For every
register the script follows each bit's D pin to its driver, past any
buffers that repair added, and takes as the select the net that every
driver reads and whose inverse some of them read. For each byte lane it
then builds the lane's select as AND(select, term) and its inverse as
NAND(select, term) from spare gates, and moves the lane's select and
inverse pins onto them. The term is the lane's strobe. The select of
``CONTROL``, ``DEPTH_BASE`` and ``MODE_BASE`` also holds the core reset
that clears them, so their term is OR(strobe, reset), and a core reset
still clears every lane. ``COUNTER_SELECT`` and ``COMMAND`` take the strobe
alone. The strobes come from the free outputs of the kept port buffers of
``axil_wstrb``, and bit 0 of the revision moves from its tie-low cell to its
tie-high cell. Each gate is the nearest free spare of its kind to the pins
that it drives.

A select that spreads over several lanes, as those of ``DEPTH_BASE`` and
``MODE_BASE`` do, reaches the lanes' gates through a spare buffer beside its
driver, since the driver is sized for the bits around it.

============  =====  ==============================================
cell used     count  for
============  =====  ==============================================
``OR2x2``     4      the term of each lane
``BUFx2``     2      the selects of ``DEPTH_BASE`` and ``MODE_BASE``
``AND2x2``    10     the select of each register and lane
``NAND2x1``   10     the inverse of each register and lane
``TIEHIx1``   1      revision bit 0
============  =====  ==============================================

The 26 gates come from 10 groups near the register file. Only the 55 nets
whose pins change lose their wires and are routed again. For that route
every other net is made special (``flow/hold_route.tcl``), so the router
takes its wiring as fixed, and the clock nets of wider rules get guard
boxes that keep the new wires at the rules' spacing. A design rule check
without the guards follows the route. The changed nets' wiring is then
spliced into the edited design (``flow/splice_nets.py``), so every other
net keeps its entry exactly as the base wrote it.

=========================  ====================================================
check                      what it proves
=========================  ====================================================
held wires                 every net but the changed ones, and everything
(``flow/compare_def.py``)  outside the nets, is byte for byte the base's
frozen layers (sign-off)   no cell added, removed, moved or resized, and M7 to
                           M9 with the vias between them as in the base
wire changes               the new wiring by layer, length and vias
equivalence                the ECO's routed netlist, with scan held off,
                           against the patched RTL
testbench                  the patched testbench passes on the patched RTL and
                           fails on the base RTL at the ``ID`` and the strobes
own checks                 flat timing, scan, BIST and cells on the ECO's top,
                           the reset check on the patched RTL
=========================  ====================================================

The change is routed on M2 to M6, so the frozen check can keep M7 with the
power layers M8 and M9.

Protocol models
---------------

The memory-port protocol and the slice's pipeline are model-checked with two
Murphi models, run by ``make -C model model``. Both are cut to the smallest
size at which requests collide: two tiles share the slice's single way and
its single mode word, so every miss evicts and every mode update lands in the
fetched word. A tile's contents are one of two values, and the value decides
the form (raw takes two beats, compressed one), so a fill decoded with a stale
mode reads as corrupt. The credit count is 2.

==========================  ===========================  ==========  ========
make target                 size                         states      time
==========================  ===========================  ==========  ========
``memory_port``             both depth ports, one core   61,894,054  130 s
                            reset at any point, flush
``memory_port_progress``    as above without the reset,  4,622,374   64 s
                            every state must reach idle
``slice_pipeline``          one port, two rows a tile,   555,578     23 s
                            one rule firing a cycle
==========================  ===========================  ==========  ========

Times are with 8 threads.

The message model holds the two depth-test ports with one waiting transfer
each, the slice serving one transfer at a time, its request buffer (2
entries), credits, the fabric's in-order queue and memory. A message that the
receiving state does not expect is an error: a response beat with no read
outstanding or out of order, a credit beyond the count, or a request that
overflows the fabric. The pipeline model runs the slice cycle by cycle with
its tag (valid, dirty, busy), tile store (one row access a cycle), mode cache,
encoder and second read of a raw victim, request buffer, response buffer with
its room rule, decoder and return register, against a fabric and a return
port that may stall in any cycle.

Both check that a tile never has two dirty copies, that a read returns the
last write in the serialization order and never a mix of rows, that memory
holds the last write of every tile with no copy in flight, that credits are
conserved, and that no state is stuck. After a core reset, a tile that was
dirty or whose write-back had not fully reached the fabric is no longer
checked, because its slot may hold a mix of old and new beats.

The models leave out invalidate, BIST, the mode-cache clear after reset (the
cache simply starts empty), conflicts between mode groups in one mode-cache
word, more than one way, the replacement policy, two transfers waiting on one
port (port order holds by construction), counters, hit latency and the
crossbar between slices. The pipeline model has no core reset, which the
message model covers.

To close the models we had to fix the following, and each has a make target
(``broken-*``) that is expected to fail without it:

* A victim's mode update must reach the request buffer and the mode cache
  either before a miss of its group looks up the mode cache, or after the
  word that the miss fetched has been installed. An update made while the
  fetch is outstanding finds no word, the fetch (sent first) then installs the
  old mode, and a later fill of the victim is decoded in the wrong form. The
  models let the victim's rows be read during the fetch and hold back only
  its mode update.
* Victims are queued one after another, and none is dropped, even when a
  transfer finishes while its victim still waits for credits. The models hold
  one victim and make the next tag lookup wait until its mode update has been
  queued.
* A raw victim's way is not written until the victim's second read is done,
  and a write takes its first beat only when its way is free, because the
  eight beats then arrive without a gap.
* After ``link_up`` falls, writes already sent to the fabric are performed
  and reads produce nothing. When ``link_up`` rises the fabric may still hold
  up to a full credit count of those writes besides the new grant, so its
  buffer holds twice the credit count (or it drains before it grants).

The models also confirm that the slice depends on the fabric's cancelling of
late responses, since a stale beat is indistinguishable from a new one, and
on the requester's rule of accepting returns while its own write waits. With
one transfer at a time a lookup never sees a busy tag. Each counterexample is
a case in *Reference model*, section *Cases for the testbench*.
