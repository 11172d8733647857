Test note
=========

The depth codec is tested through full scan, with the chains stitched by
placement, and through a March C- memory BIST that the TAP starts. The figures
below come from the routed netlists of run r19 (top) and r14 (slice), measured
by the scan shift and BIST simulations (``make scan-check-top``,
``make bist-check-top``).

Scan chains
-----------

Shift runs at 100 MHz with ``scan_en`` high and the TAP's ``test_mode`` set.
The kit's scan flops have only an inverted output, so some chains invert.

=============================  ========  =====================  =========
chains                         owner     flops                  inverting
=============================  ========  =====================  =========
``16S`` to ``16S+3``           slice S   635 each               yes
``16S+4`` to ``16S+15``        slice S   634 each               no
128 to 134                     top       1,058 each             no
135                            top       1,057                  yes
=============================  ========  =====================  =========

Each slice holds 10,148 scan flops and the unit 89,647. Every chain ends in a
lockup latch before its ``scan_out`` pin, and a top chain that passes from
``core_clk`` to ``axil_clk`` has one more. The TAP's flops, the reset
synchronizers and the ``axil_clk`` phase register are on no chain. During
capture the tester drives ``clk_div_phase`` high on alternate core cycles from
the last shift edge on, so that ``axil_clk`` paths get two core periods.

A capture leaves the SRAMs' read data unknown after idle and write cycles,
so the tester masks the captured bits behind SRAM outputs (131 of the 10,148
bits of a slice in the simulated pattern).

TAP instructions
----------------

The instruction register is 4 bits and captures ``4'b0001``.

=============  ====  ====  ====================================================
instruction    code  DR    use
=============  ====  ====  ====================================================
IDCODE         0001  32    0x10DC_0001
TEST_CTRL      0010  2     bit 0 ``test_mode`` (scan and capture), bit 1
                           ``bist_enable``
BIST_START     0011  1     Update-DR with a 1 starts a run
BIST_STATUS    0100  25    bit 0 done, bit 3S+M+1 the fail flag of macro M of
                           slice S (0 west store, 1 east store, 2 mode cache)
BYPASS         1111  1     all unused codes too
=============  ====  ====  ====================================================

Memory BIST
-----------

A run is: TEST_CTRL with ``bist_enable`` set, BIST_START with a 1, then
BIST_STATUS until bit 0 is set. All 24 macros are tested at once at the core
clock. The engines take 2,563 core cycles (2.72 us at 1.06 GHz) from the
start pulse to the done flag, and the start and the flags cross between TCK
and the core clock in a few cycles of each. In the simulation of the routed
top, the status poll first read done 4,237 core cycles after the start,
which includes the polling interval of the bench. A run invalidates every
tile without writing it back, so software flushes the caches first.
