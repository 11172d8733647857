Integration notes
=================

The depth codec goes into the GPU as one hard block, ``depth_codec``, next to
the render backend that it serves. Two rows of four codec slices sit around a
horizontal crossbar strip. The depth-test ports leave the east edge at the
height of the strip, each slice's memory-fabric port leaves the north or south
edge beside its slice, and the register bus, the TAP, the resets and the clock
enter from the west. This note gives what the GPU must provide at those edges
and what the block hands over. Ports, registers and ordering rules are in the
*Depth codec interface*, and the clocking and floorplan are derived in the
*Depth codec specification*.

Unless a table names its own layout, the figures come from the routed slice
of run r26 and the routed top of run r30, signed off in runs so9 and so12,
both ending in ``SIGNOFF PASS``, and from the flat timing of both
(``make flat-timing`` on r26 and r30).

Die and pins
------------

The north row of slices is mirrored, so every slice has its crossbar side on
the strip and its memory side on the die edge. A channel 11 um wide runs west
of each slice column and one more east of the last column. The channels hold
no cells and carry the wires between the strip and the edges.

Signal pins are on M3 and M5 on the north and south edges and on M4 and M6 on
the east and west edges. The memory port of slice S sits on the edge directly
beside that slice, and the slice's 32 scan ports sit at the mouth of the
channel west of it. The depth-test ports of both requesters are mixed in one
group on the east edge, level with the strip. The west edge carries the
AXI4-Lite port, the TAP, both resets, ``clk_div_phase``, ``scan_en`` and the
top's own eight chains, with ``core_clk`` at its south end. The pins of
``axil_araddr[1:0]``, ``axil_awaddr[1:0]`` and ``axil_wdata[3]`` are not
read, as the register map allows. They still need a driver. The AXI4-Lite
pins stand side by side facing the register file at the west end of the
strip, 207.9 to 217.3 um up the west edge in the layout r43, and
the unread pins lie among them, each on a kept buffer of its own.

The tables below are generated from the routed top by ``scripts/pin_map.py``
and name the layout that they were read from.

.. include:: generated/pin_map.rst

The top routes signals on M1 to M7 and its power mesh on M8 and M9, so no GPU
wire can cross the unit below the bump layer.

Power
-----

The supply pins of the unit are its M9 straps, listed in the last table
above. They run north to south over the whole die, and the bumps land on them
directly. Bumps sit on a 50 um grid at (25 + 50i, 25 + 50j) um from the
southwest corner, VDD where i + j is even and VSS where it is odd, which gives
50 VDD and 49 VSS bumps. The M9 pitch is an eighth of the bump pitch, so each
16 um pad covers two or three straps of its own net. The drop analysis of the
top (so10 and so12) fed every such strap at 2 um steps along the pad, so a bump plan
off this grid needs a new analysis.
Below M9, M8 straps of 2 um every 6 um cross the slices and meet their M7
supply pins wherever they cross.

The power below is that of the workload, the flush of full dirty caches of
two-plane tiles on all eight slices at once, at TT over the testbench's
window from 1,728.05 to 2,235.38 ns. Both figures are estimates, because the
SRAMs count with the power of their typical views and 6 mW per 256x128 and
3 mW per 256x64 macro, and the activity comes from a simulation without cell
delays, which leaves out glitches.

==========================  ==========  ===============================  ====
level                       power       of which                         run
==========================  ==========  ===============================  ====
one slice                   45.36 mW    24.9 mW in its three SRAMs       so9
unit                        382.3 mW    362.9 mW in the eight slices,    so12
                                        5.5 mW in the top's clock tree
==========================  ==========  ===============================  ====

The drop limit of 3% per rail at 1.25 times the workload's power is shared
between the two levels, because their drops add along the path from a bump to
a cell. The slice was given 0.6% and the top 1.8% at the workload's own power.
The slice's analysis holds its M7 pins ideal, and the top's takes each slice
as the load of its own run at those pins. The project's own checks add the two
levels' worst drops of each rail, scale the sum by 1.25 and hold it to 3%.

=====================================  ========  ================  ================  =========
drop, static, workload power           limit     VDD               VSS               run
=====================================  ========  ================  ================  =========
slice, M7 pins to cells                0.6%      0.236% (1.65 mV)  0.225% (1.57 mV)  so9
top, bumps to slice pins and cells     1.8%      0.654% (4.57 mV)  0.662% (4.63 mV)  so12
unit, sum of both x 1.25               3%        1.112%            1.108%            so9, so12
=====================================  ========  ================  ================  =========

Clocks
------

``core_clk`` runs on M7 from its pin up the west edge and along the strip to
a point between the slice columns, and from there as an H-tree to the eight
slice clock pins and as a delayed branch to the strip's registers. The tree
is balanced at the registers, so each slice pin is reached earlier than the
top's registers by the slice's own insertion delay. The limits are an
insertion delay of 590 ps and a skew of 100 ps over every core register of
the unit at every corner.

=======================================  ===============  ===============  =============
clock arrival, ps from the pin           SS               FF               run
=======================================  ===============  ===============  =============
slice clock pins                         275.2 to 276.3   207.0 to 207.9   r30
every core register of the unit          451.5 to 483.1   318.9 to 349.9   flat, r26+r30
skew over those registers                31.7             31.0             flat, r26+r30
top's ``core_clk`` registers, mean       464.8            325.4            r30
top's ``axil_clk`` registers, mean       469.0            327.7            r30
=======================================  ===============  ===============  =============

A chip that places the unit and times it as a block should see the slice
pins of each instance within about 1 ps of one another. The flat timing and
sign-off read the same extraction, and the port budgets follow sign-off's
figures.

The port budgets below are counted from the mean arrival at the top's
registers, and sign-off found every ``core_clk`` port register within 27.1 ps
of that mean (so12, limit 5% of the period). The render backend, the
memory fabric and the AXI4-Lite master should therefore clock their registers
on these ports with the same insertion delay from the ``core_clk`` pin,
464.8 ps at SS and 325.4 ps at FF. A GPU register clocked later than the
mean loses the difference on paths into the unit and gains it on paths out of
it, and hold works the other way round.

The unit makes ``axil_clk``, the clock of the AXI4-Lite port, by gating
``core_clk``. A phase flop samples ``clk_div_phase`` on every core edge, and
when it has sampled a 1 at edge n, edge n+1 passes the gate. The GPU drives
``clk_div_phase`` high on alternate core cycles, routed with the clock spine,
and clocks its AXI4-Lite master on exactly those core edges that follow a
sample of 1, so master and unit share one 530 MHz clock. The phase flop has no
reset, so ``axil_clk`` runs through every reset as long as ``clk_div_phase``
keeps toggling, which the AXI4-Lite reset needs. In shift, ``scan_en`` opens
the gate on every core edge. In capture, the tester drives ``clk_div_phase``
high on alternate core cycles from the last shift edge on, so that every
``axil_clk`` path gets two core periods.

Port timing
-----------

Each budget is the delay allowed outside the unit. For an input it runs from
the clock's mean arrival at the top's registers to the pin, and for an output
from the pin to the next edge at that mean arrival. The minimum outside delay
is zero on every port. The unit was timed with each input driven by the kit's
``BUFx4_ASAP7_75t_R`` and each output loaded with 10 fF. Every port but the
clock inputs meets a buffer of its own at the pin.

======================  ====================================  =============  ================  ==========
interface               ports                                 clock          func, capture,    shift
                                                                             bist
======================  ====================================  =============  ================  ==========
depth-test              ``dt0_*``, ``dt1_*``                  ``core_clk``   375 ps            4 ns
memory fabric           ``mf0_*`` to ``mf7_*``                ``core_clk``   500 ps            4 ns
AXI4-Lite               ``axil_*``, reset included            ``axil_clk``   850 ps            4 ns
core reset, phase       ``core_rst_n``, ``clk_div_phase``     ``core_clk``   377.4 ps (40%)    4 ns
scan                    ``scan_en``, ``scan_in``,             ``core_clk``   1 ps (none)       4 ns
                        ``scan_out``
TAP                     ``jtag_trst_n``, ``jtag_tms``,        ``jtag_tck``   16 ns             16 ns
                        ``jtag_tdi``, ``jtag_tdo``
======================  ====================================  =============  ================  ==========

The shift budgets are 40% of the 10 ns shift clock, and the TAP's are 40% of
TCK. The TAP samples its inputs on the rising edge of TCK and changes
``jtag_tdo`` on the falling edge.

The scan ports carry chain data in shift alone, so the at-speed modes give
them no budget outside the unit. There the unit's own path to or from a scan
pin must fit in one core period with nothing left for the GPU, and it keeps
its hold check, while ``scan_en`` is held low. The constraints write that as
an outside delay of 1 ps, because the sign-off reads an outside delay of
exactly 0 as a budget that is missing. The GPU's scan wiring needs to
meet only the shift budget.

Resets
------

``core_rst_n`` passes through two plain flops on ``core_clk``, so both its
assertion and its release are synchronous. It must last at least two core
cycles, or three from a source that is not synchronous to ``core_clk``, and
an asynchronous source is safe at that length. The third cycle is needed
because ``CONTROL``, ``DEPTH_BASE`` and ``MODE_BASE`` sit on ``axil_clk``,
which has every other core edge. A shorter asynchronous pulse can leave the
synchronizer low for a single core cycle with no ``axil_clk`` edge in it, and
those registers then keep their values while the rest of the core is reset.

AXI4 lets ARESETn fall at any time and requires its rise to be synchronous
to ACLK. The AXI4-Lite interface takes ``axil_rst_n`` at the first
``axil_clk`` edge that samples it low, and its release passes through two flops on ``axil_clk``, so the release
may be asynchronous. The interface's behaviour at both edges is given in the
*Depth codec interface*, section *AXI4-Lite registers*.

Both clocks must run while a reset is asserted. In scan and capture the
synchronizers are bypassed and the tester drives each reset directly, which
is why both pins also carry the budgets above. The TAP's flops take
``jtag_trst_n`` directly as an asynchronous clear.

===============  ========================================================  ============================
reset alone      effect                                                    must last
===============  ========================================================  ============================
``core_rst_n``   Every core register is cleared, with tags invalid         at least two core cycles, or
                 (dirty tiles are lost), transfers and returns in flight   three from a source that is
                 dropped, credits zero, ``link_up`` low, counters and      not synchronous to
                 the configuration registers cleared. The depth-test       ``core_clk``
                 ports are not ready. An AXI4-Lite access in flight
                 completes, and a write that lands while the
                 configuration registers are in reset has no effect.
                 After release each slice clears its mode cache for 256
                 cycles with its ports not ready.
``axil_rst_n``   The AXI4-Lite interface is cleared and accepts nothing,   at least one ``axil_clk``
                 and requests and responses that it held are dropped.      cycle (two core cycles) from
                 The configuration registers keep their values and         a source synchronous to
                 depth traffic goes on.                                    ``axil_clk``, or two
                                                                           ``axil_clk`` cycles from a
                                                                           source whose fall is not
``jtag_trst_n``  The TAP goes to Test-Logic-Reset with IDCODE selected     no clock needed, but the
                 and the test control register cleared, which leaves       release is timed against
                 every test mode and aborts a BIST run. After an aborted   TCK
                 BIST run the core needs a core reset or an invalidate.
===============  ========================================================  ============================

The test control bits are TAP flops, so ``jtag_trst_n`` must be asserted at
power-up for the unit to start in its functional mode, and it may simply stay
low while the TAP is not in use.

Memory fabric
-------------

Each slice's port starts with no credits, and the fabric grants its full count
(at most 15) when ``link_up`` rises. Each credit is returned by holding
``credit`` high for one cycle. The fabric keeps the order of every request of
one port and returns read data in request order, at most one beat a cycle,
with no backpressure. The slice asks for a read only when it has room for all
of its beats.

When ``link_up`` falls, the fabric performs the writes that it had already
accepted and cancels the responses and credits of every earlier request,
including responses that memory returns after ``link_up`` has risen again. A
stale beat cannot be told from a new one at the port, so this cancelling is
required. Because up to a full credit count of old writes may still be queued
when ``link_up`` rises, the fabric must buffer twice its credit count or drain
those writes before it grants again.

Rate
----

Each slice is built with four encoder lanes and encodes a tile every 16 core
cycles. The workload testbench measured 15.99 cycles a tile, so
``encode_cycles_per_tile`` times ``encoder_lanes`` is 63.96 against the limit
of 64. With all eight slices flushing at once, the unit writes back a tile
every two core cycles, or 530 million tiles a second. A flush of full dirty
caches (32 tiles a slice) thus takes about 512 core cycles, about 0.48 us,
until its last write has left the unit, and the GPU should allow that much at
the end of a pass. During it each memory-fabric port carries a two-plane
tile's three beats and its one-byte mode write every 16 cycles. Writes have
no response, so when memory holds them is decided by the fabric's own order.

Depth-test hits do not depend on the lane count. A write that evicts a dirty
two-plane victim waits for the victim's last row, so it takes about 34
cycles instead of the 25 of eight lanes. These are the slice's figures, and
a depth-test port sees about four cycles more. The figures of every kind of
transfer are in the *Depth codec specification*, section *Rate*. A build
with eight lanes halves the encoding time, but only the four-lane build is
laid out.

Software
--------

Software clears the mode table (every tile raw) and sets both base addresses
before it sets ``CONTROL[0]``. It changes them only with ``CONTROL[0]`` low
and no tile cached, after a flush and an invalidate. A flush covers every
depth-test beat accepted before the ``COMMAND`` write. A BIST run
invalidates every tile without writing it back, so software flushes first.

The read-only ``CONFIG`` register at offset 0x20 gives the encoder lane count
of every slice in bits [3:0]. It is a constant of the build and reads 4 in
this one, so a driver can take the flush time of a tile as 64 /
``CONFIG[3:0]`` cycles rather than assume a lane count. The register is defined in the
*Depth codec interface*, section *AXI4-Lite registers*.

The ``ID`` register reads 0x0DC0_0200. Its bits [15:8] are the base-layer
revision (0x02) and its low byte the metal revision (0x00), which a change of
metal alone can set. The TAP's IDCODE is 0x10DC_0001 in every revision, so
only the register bus tells revisions apart. The unit honours the AXI4-Lite
write strobes, so a driver can write single bytes. The byte lanes of each
register are given in the *Depth codec interface*, section *Write strobes*.

Test access
-----------

The TAP follows the IEEE 1149.1 state machine and protocol, with a 4-bit
instruction register that captures ``4'b0001``. Its instructions are BYPASS
(also every unused code), IDCODE, which Test-Logic-Reset selects, and three
private ones. TEST_CTRL sets ``test_mode`` and ``bist_enable``, BIST_START
starts the March C- run on all 24 SRAMs, and BIST_STATUS reads the done flag
and the 24 fail flags. The codes and registers are in the *Depth codec
interface*, section *TAP*, and the chains and BIST run time in the *Test
note*.

The unit has no boundary-scan register, and so neither EXTEST nor
SAMPLE/PRELOAD, which the standard requires of a chip's TAP. Its ports are
nets inside the GPU, not package pins, so there is no board interconnect for
a boundary register to test. The GPU's own TAP and boundary register cover
the package, and the logic behind the unit's ports is tested through the
scan chains. The unit's TAP is therefore an embedded one, reached through the
GPU's test access. Its ``jtag_tdo`` is driven low outside the shift states
because it has no tristate, so the GPU selects it rather than wiring it onto
a shared line. The IDCODE's manufacturer field is zero, and the chip's own
IDCODE names the part.

The 136 scan chains shift at 100 MHz with ``test_mode`` set through the TAP
and ``scan_en`` high. Chains ``16S`` to ``16S+15`` belong to slice S and
chains 128 to 135 to the top.

Slice abstract
--------------

The slice is hardened once and placed eight times, and its abstract is handed
over with the unit. The slice routes signals on M1 to M6 and has no signal on
M7, where its supply straps are its pins. In the top each slice keeps a halo
of 1.08 um, and a copy in the north row is mirrored about the x axis. The
slice's height keeps the mirrored copy's M4 pins on the top's tracks.

.. include:: generated/slice_pins.rst

The top therefore crosses a slice only on M8 and M9.

The Liberty views of the slice (slow, typical and fast) are written without
input drivers, which the caller adds. The SRAMs have only a typical view, so
every path through them is an estimate and carries a further 10% derate.

Spare cells and metal revision
------------------------------

Both levels carry spare cells for fixes made by a change of metal alone,
and the top's ``ID[7:0]`` reads which metal revision a part is. The design
is in the *Depth codec specification*, sections *Spare cells*, *Unread
inputs*, *Metal revision* and *Metal ECO*. The figures below come from the
layouts of release 1.5 (runs r40 and r43).

The spares stand in groups among the logic, one in every 18.9 um bin that
holds core-clock registers and one in every 75.6 um bin that holds 20 or
more other cells but no such register. The cells of group ``n`` are named
``spare_<n>_<part>`` and its tie-low net ``spare_<n>_low``, and each cell
takes the threshold-voltage flavour of the logic around it. In the base, every input of a group but the flip-flop's
clock is on the tie-low net, and every output is free. The table gives
what is left for later changes. A slice's spares are inside the hardened
slice, so a change that uses them is a change of the slice and of all its
eight copies.

============  ==================  ==========  ==========
cell          part                each slice  top
============  ==================  ==========  ==========
``TIELOx1``   ``tie_low``         56          98
``NAND2x1``   ``nand2``           56          98
``NOR2x1``    ``nor2``            56          98
``AND2x2``    ``and2``            56          98
``OR2x2``     ``or2``             56          98
``INVx1``     ``inv_0``,          112         196
              ``inv_1``
``AOI22x1``   ``aoi22``           56          98
``OAI22x1``   ``oai22``           56          98
``XOR2x1``    ``xor2``            56          98
``BUFx2``     ``buf``             56          98
``TIEHIx1``   ``tie_high``        56          98
``DFFHQNx1``  ``flop``            56          78
all cells     \                   728         1,254
============  ==================  ==========  ==========

The slice's groups are numbered 0 to 55, and each holds a flip-flop. The
top's groups 0 to 77 hold a flip-flop, and groups 78 to 97 do not: the 16
in the edge rows and four others.

The kept port buffers of the unread inputs are spares too, with free
outputs.

===========  ==========================  ========================  ============
level        buffer                      input                     output
===========  ==========================  ========================  ============
slice        ``unread_port_buffer_0``    ``test_mode``             free
top          ``unread_port_buffer_0``    ``axil_araddr[0]``,       free
             to ``_4``                   ``axil_araddr[1]``,
                                         ``axil_awaddr[0]``,
                                         ``axil_awaddr[1]``,
                                         ``axil_wdata[3]``
===========  ==========================  ========================  ============

A later change must respect the following:

* The spare cells, the tie-low nets and the port buffers are dont_touch. A
  change clears the flag on a cell and on its tie-low net before it
  reconnects them, and sets it again afterwards, so that later steps leave
  them alone.
* Only the inputs that a fix uses move off the tie-low net. Every other
  input stays on it, so that no spare input floats.
* The flip-flop's clock pin is already on ``core_clk``, so a fix needs no
  clock wire. At the top this holds among the AXI4-Lite registers too, so a
  spare flip-flop that stands in for an ``axil_clk`` register sees every
  core edge. The flop has only an inverted output (``QN``), and a fix that
  needs the true output takes a spare inverter.
* A change routes only the nets that it changes and holds all others, as
  in the *Depth codec specification*, section *Metal ECO*.

Bit ``k`` of the metal revision has the tie pair
``u_axil_regs.u_revision.g_bit[k].u_tie_high`` and
``u_axil_regs.u_revision.g_bit[k].u_tie_low``. Every bit is wired to its
tie-low cell, and a metal revision moves the bits that are 1 in its number.
Each tie-high cell stands beside its tie-low cell, within 0.8 um, 36 to 41 um
from the west edge beside the register file's read logic, so a moved bit
takes a short wire.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff``, with a
``MANIFEST`` that lists every file with its size in bytes and its SHA-256.
The slice's views are taken from its final database, the one that the
post-route ECO stage (``10_eco``, run by ``flow/eco.tcl``) writes after it
has repaired timing, routed the changed nets again and filled the rows, and
the top's from its own final database in the same way.

==========  =========================================  =========================================
view        ``codec_slice``                            ``depth_codec``
==========  =========================================  =========================================
GDS         the slice with its SRAMs                   the unit, the slice's GDS in its eight
                                                       places
LEF         the abstract above                         the unit's abstract, by the same command
Liberty     slow, typical and fast                     none (timed from its netlist and SPEF)
netlist     routed                                     routed, with the slices as instances
SPEF        slow, typical and fast                     slow, typical and fast
SDC         ``func``, ``shift``, ``capture``,          ``func``, ``shift``, ``capture``,
            ``bist``                                   ``bist``
==========  =========================================  =========================================

The SPEF files come from the same OpenROAD extraction of that database that
sign-off uses. The kit's extraction rules hold one model, so the three SPEF
files carry the same parasitics and the corners differ in their cell views
alone. Each SDC is written by the timer from the mode's constraints on the
routed level, with the reference pin of every port budget resolved, so it
reads without the project's scripts.

The slice's LEF and Liberty views are also committed in ``views/codec_slice``
for integration to read from the repository. Every whole sign-off run of the
slice proves them equal to the views rebuilt from its routed layout, and
``make views`` refreshes them.
