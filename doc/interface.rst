Depth codec interface
=====================

This document gives what is seen at the ports and registers of the depth codec
and of its codec slice, fully enough to verify the unit from. Formats,
algorithms and clocking are in the *Depth codec specification*. Every port is
synchronous to ``core_clk`` unless its table says otherwise, and every
valid/ready pair transfers a beat on a rising edge at which both are high.

Top level ports
---------------

=========================  ====  =====  ======================================
port                       dir   width  description
=========================  ====  =====  ======================================
``core_clk``               in    1      core clock, 1.06 GHz
``core_rst_n``             in    1      core reset, active low
``clk_div_phase``          in    1      high on alternate core cycles
``axil_rst_n``             in    1      AXI4-Lite reset, active low, on
                                        ``axil_clk``
``dtN_req_valid``          in    1      request beat valid (N = 0, 1)
``dtN_req_ready``          out   1      request beat accepted
``dtN_req_op``             in    1      0 read tile, 1 write tile
``dtN_req_tile``           in    20     tile address
``dtN_req_row``            in    3      row of a write beat, 0 on a read
``dtN_req_data``           in    256    row data of a write beat
``dtN_rsp_valid``          out   1      return beat valid
``dtN_rsp_ready``          in    1      return beat accepted
``dtN_rsp_tile``           out   20     tile address of the return beat
``dtN_rsp_row``            out   3      row of the return beat
``dtN_rsp_data``           out   256    row data
``mfS_link_up``            out   1      slice S is out of reset (S = 0 to 7)
``mfS_req_valid``          out   1      request beat; consumes one credit
``mfS_req_write``          out   1      1 write, 0 read
``mfS_req_addr``           out   28     byte address bits [31:4]
``mfS_req_len``            out   4      read length in beats minus one
``mfS_req_data``           out   128    write data
``mfS_req_strb``           out   16     byte strobes of a write
``mfS_credit``             in    1      one credit returned
``mfS_rsp_valid``          in    1      read data beat
``mfS_rsp_data``           in    128    read data
``axil_*``                 \     \      AXI4-Lite slave on ``axil_clk``, 8-bit
                                        address, 32-bit data, no PROT
``jtag_tck``               in    1      TAP clock, 25 MHz, asynchronous
``jtag_trst_n``            in    1      TAP reset, active low, asynchronous
``jtag_tms``               in    1      TAP mode select
``jtag_tdi``               in    1      TAP data in
``jtag_tdo``               out   1      TAP data out, changes on falling TCK
``scan_en``                in    1      scan shift enable
``scan_in``                in    136    chain inputs
``scan_out``               out   136    chain outputs
=========================  ====  =====  ======================================

Chains ``16S`` to ``16S+15`` belong to slice ``S``, and chains 128 to 135 to
the top.

Depth-test ports
----------------

Each port carries tile transfers. A read is one request beat with
``req_op`` = 0; its ``req_row`` and ``req_data`` are ignored. A write is eight
request beats with ``req_op`` = 1 and ``req_row`` 0 to 7 in order, and always
replaces the whole tile. The eight beats of a write are consecutive on their
port: no beat of another transfer of that port comes between them, although
the port may leave idle cycles. A port may accept a transfer to a busy slice
and hold it in the crossbar until the slice takes it, so acceptance does not
set its order against the other port's transfers (see *Ordering*). Further
transfers wait at the port. ``req_ready`` stays low while the core is in
reset, while a slice clears its mode cache and while BIST is enabled.

A read is answered by eight return beats on the same port, rows 0 to 7 in
order and consecutive on the port, each carrying the tile address. A write is
not answered. Reads to different slices may return in any order, so the
requester matches return beats by their tile address. A return beat stays
valid, with its tile, row and data unchanged, until it is accepted.

The requester must accept return beats whether or not it can send requests,
and must send a read only when it has room for all eight of its rows. A
requester that stops taking returns until one of its own writes is accepted
can block both ports, because the write may wait behind reads that wait for
return space.

Ordering
~~~~~~~~

Each slice serves one tile transfer at a time, taken from the two ports
round-robin by transfer. The result is as if every transfer of the unit ran
whole, in some order that keeps the order of each port's transfers to one
slice. So:

* Two transfers of one port to one slice complete in port order. A read after
  a write of the same tile on one port returns the written data.
* Transfers of the two ports to one tile are ordered by the slice's
  arbitration. A read returns either the whole tile before a write or the
  whole tile after it, never a mix of rows; which one is free.
* Reads of one port to different slices return in any order, each as eight
  consecutive rows.
* A read that hits a tile while another tile is being filled is served when
  the slice is free, and never sees the fill's rows.
* A fill of a tile whose eviction is still being sent to memory returns the
  evicted data, because the fabric keeps the order of one port's requests.
* A mode update that is still on its way to memory is never lost to a refetch
  of its mode entry, for the same reason.

Memory-fabric ports
-------------------

Each slice owns one port. A request beat is sent when ``req_valid`` is high;
there is no ready, and every beat consumes one credit. The slice starts from
zero credits and sends only while it holds one. The fabric returns a credit
by holding ``credit`` high for one cycle per credit, and it holds at most 15.

A read is one beat with ``req_write`` = 0, a 16-byte aligned address and
``req_len`` + 1 beats to return (1 to 16). A write is one beat per 16 bytes
with ``req_write`` = 1, its address, data and byte strobes. Writes have no
response.

The fabric returns the data of reads in the order of their requests, one beat
a cycle at most, with ``rsp_valid``. There is no backpressure: the slice
accepts a response beat in every cycle, and issues a read only while its
response buffer has room for all the beats that it has asked for. The fabric
keeps the order of all requests of one port, so a read after a write to the
same address returns the written data.

``link_up`` is low while the slice is in reset. It falls and rises six core
cycles after ``core_rst_n`` does, or four in shift and capture, where the
synchronizer is bypassed. When it falls, the fabric
cancels the responses and the credits of every earlier request, including
responses that memory returns after ``link_up`` has risen again. Writes that
the fabric had accepted before the fall are still performed. When it rises,
the fabric grants the port its full credit count, so its buffer holds twice
that count, or it drains the old writes before it grants.

AXI4-Lite registers
-------------------

The registers sit on ``axil_clk``. Every access is 32 bits wide and every
response is OKAY. An address that is not listed reads as zero and ignores
writes. Bits outside a register's fields read as zero. The byte lanes that
a write updates are given under *Write strobes* below.

======  ==================  ====  ==========================================
offset  name                type  fields
======  ==================  ====  ==========================================
0x00    ``ID``              RO    [31:16] 0x0DC0, [15:8] base-layer
                                  revision, [7:0] metal revision
0x04    ``CONTROL``         RW    [0] enable: slices accept depth traffic
0x08    ``DEPTH_BASE``      RW    [31:8] base of the tile slots
0x0C    ``MODE_BASE``       RW    [31:4] base of the mode table
0x10    ``COMMAND``         WO    [0] flush, [1] invalidate; reads zero
0x14    ``STATUS``          RO    [7:0] slice idle, [8] command busy,
                                  [9] core in reset
0x18    ``COUNTER_SELECT``  RW    [2:0] slice, [6:4] counter
0x1C    ``COUNTER_VALUE``   RO    selected counter, 32 bits, wraps
0x20    ``CONFIG``          RO    [3:0] encoder lanes of every slice, 8 or 4
======  ==================  ====  ==========================================

``ID`` reads 0x0DC0_0200, which is base-layer revision 0x02 with metal
revision 0x00. The metal revision comes from tie cells, so a change of metal
alone can set it. The TAP's IDCODE is 0x10DC_0001 in every revision.

With ``CONTROL[0]`` low the depth-test ports close at the next transfer
boundary. ``CONFIG`` is a constant of the build, so software and testbenches
read the lane count from the built unit, where no RTL parameter is left to
inspect. The write address is taken before the write data, and no ready
depends on a valid.

A slice reads idle in ``STATUS[7:0]`` when it holds no transfer, eviction or
command. A transfer still held in the crossbar and return rows that the
slice has already handed to the crossbar do not count. ``STATUS`` and
``COUNTER_VALUE`` show the slices' state two core cycles late.

``CONTROL``, ``DEPTH_BASE`` and ``MODE_BASE`` are reset by the core reset,
not by ``axil_rst_n``. A core reset must last at least two core cycles, or
three from a source that is not synchronous to ``core_clk``. These registers
and ``STATUS[9]`` see the core reset four core cycles after ``core_rst_n`` on
both edges, and a write that lands while they are in reset has no effect.

``axil_rst_n`` resets the bus interface and ``COUNTER_SELECT``. AXI4 lets
ARESETn fall at any time and requires its rise to be synchronous to ACLK.
The interface takes ``axil_rst_n`` at
the first ``axil_clk`` edge that samples it low. From that edge ``bvalid``
and ``rvalid`` are low, and every request held before is dropped. The
release passes through two flops on ``axil_clk``, so the ports take no
request until the fourth ``axil_clk`` edge that samples ``axil_rst_n`` high,
and ``awready``, ``wready`` and ``arready`` stay low until then. A request
raised right after the reset waits for that edge and is then answered. The
reset must last at least one ``axil_clk`` cycle (two core cycles) from a
source synchronous to ``axil_clk``, and at least two ``axil_clk`` cycles
from a source whose fall is not. Its release may be asynchronous, since it
passes through the two flops.

``COUNTER_SELECT`` picks the counter that ``COUNTER_VALUE`` reads, from the
table below. A read of ``COUNTER_VALUE`` taken within two ``axil_clk``
cycles after the data of a ``COUNTER_SELECT`` write was accepted is answered
once the newly selected counter has arrived, so its ``rvalid`` comes up to
two ``axil_clk`` cycles later than that of other reads. Every read issued
after the write's response therefore returns the selected counter.

======  ====================================================
index   counter
======  ====================================================
0       read hits
1       read misses
2       tile writes
3       one-plane write-backs
4       two-plane write-backs
5       raw write-backs
6       mode-cache misses (mode entries fetched from memory)
7       decode errors (mode ``2'b11``)
======  ====================================================

A victim's mode update that finds its group absent from the mode cache is not
counted as a miss. Only a core reset clears the counters, and an invalidate
and a BIST run leave them.

Flush and invalidate
~~~~~~~~~~~~~~~~~~~~

A flush covers every depth-test beat accepted before the write to
``COMMAND``. The top stops accepting new tile transfers on both ports, lets
started transfers finish and the crossbar drain, and then tells every slice
to flush. A slice finishes the transfers it holds, then writes back every
dirty tile and marks it clean; tiles stay valid. An invalidate drains the same
way, then drops every tile without writing it back and clears the mode cache
and the reference bits. A ``COMMAND`` write with both bits set flushes and
then invalidates. ``STATUS[8]`` is high from the ``COMMAND`` write until every
slice has finished, that is, until every write-back of a flush has been sent
on its memory-fabric port. The ports accept new transfers after it falls.
Rows of an earlier read may then still wait for their requester, and they
carry the tile as it was before the command. A write to ``COMMAND`` while
``STATUS[8]`` is high is ignored.

Write strobes
~~~~~~~~~~~~~

A write updates only the fields in the byte lanes whose ``wstrb`` bit is
set, lane k being bits 8k+7 to 8k. A ``COMMAND`` write with ``wstrb[0]`` low
is ignored, so it starts no command. The strobes are taken with the write
data, in the cycle in which the data is accepted. The fields of each lane are
listed below.

==================  ============  ============  ============  ============
register            ``wstrb[0]``  ``wstrb[1]``  ``wstrb[2]``  ``wstrb[3]``
==================  ============  ============  ============  ============
``CONTROL``         [0]           \             \             \
``DEPTH_BASE``      \             [15:8]        [23:16]       [31:24]
``MODE_BASE``       [7:4]         [15:8]        [23:16]       [31:24]
``COMMAND``         [1:0]         \             \             \
``COUNTER_SELECT``  [2:0], [6:4]  \             \             \
==================  ============  ============  ============  ============

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``4'b0001``. Unused codes select BYPASS.

============  ======  ====  =================================================
instruction   code    DR    effect
============  ======  ====  =================================================
IDCODE        0001    32    0x10DC_0001; selected after Test-Logic-Reset
TEST_CTRL     0010    2     [0] ``test_mode``, [1] ``bist_enable``; takes
                            effect at Update-DR
BIST_START    0011    1     Update-DR with a 1 starts a BIST run
BIST_STATUS   0100    25    [0] done, [3S+M+1] fail of macro M of slice S
BYPASS        1111    1     \
============  ======  ====  =================================================

Update-IR and Update-DR take effect on the falling edge of TCK, and TDO is
driven low outside the shift states, because the port has no tristate.
Test-Logic-Reset also clears the test control register.

Macro 0 is the west tile-store SRAM, macro 1 the east one and macro 2 the mode
cache. The done flag and the fail flags are cleared by the next start. BIST
runs only while ``bist_enable`` is set, and the depth-test and memory ports
are idle then.

Codec slice ports
-----------------

The slice registers every port at its pin, except the test ports.

=====================  ====  =====  ============================================
port                   dir   width  description
=====================  ====  =====  ============================================
``core_clk``           in    1      core clock
``core_rst_n``         in    1      synchronous reset from the top, active low
``xb_req_valid``       in    1      request beat from the slice's arbiter
``xb_req_ready``       out   1      request beat accepted
``xb_req_port``        in    1      depth-test port of the beat
``xb_req_op``          in    1      0 read, 1 write
``xb_req_tile``        in    17     local tile number
``xb_req_row``         in    3      row of a write beat
``xb_req_data``        in    256    row data
``xb_rsp_valid``       out   1      return beat
``xb_rsp_ready``       in    1      return beat accepted
``xb_rsp_port``        out   1      depth-test port of the return
``xb_rsp_tile``        out   17     local tile number
``xb_rsp_row``         out   3      row
``xb_rsp_data``        out   256    row data
``mf_*``               \     \      memory-fabric port, as at the top
``cfg_slice_id``       in    3      slice number, tied at the top
``cfg_enable``         in    1      accept depth traffic
``cfg_depth_base``     in    24     base of the tile slots, bits [31:8]
``cfg_mode_base``      in    28     base of the mode table, bits [31:4]
``cfg_flush``          in    1      one-cycle pulse: flush
``cfg_invalidate``     in    1      one-cycle pulse: invalidate
``stat_idle``          out   1      no transfer, eviction or command in flight
``stat_done``          out   1      one-cycle pulse: flush or invalidate done
``stat_select``        in    3      counter index
``stat_count``         out   32     selected counter
``bist_enable``        in    1      BIST owns the macros, ports idle
``bist_start``         in    1      one-cycle pulse: start March C-
``bist_done``          out   1      run finished, until the next start
``bist_fail``          out   3      sticky fail flag of each macro
``test_mode``          in    1      scan or capture
``scan_en``            in    1      scan shift enable
``scan_in``            in    16     chain inputs
``scan_out``           out   16     chain outputs
=====================  ====  =====  ============================================

The slice's arbiter in the top's crossbar strip presents a tile transfer
beat by beat, and holds each beat stable until it is accepted. The slice accepts a write's eight beats without a gap once it
has accepted the first, and the arbiter switches ports only between
transfers. A return that the slice has started is sent to the end before the
next one, and ``xb_rsp_ready`` is the return port's grant.
