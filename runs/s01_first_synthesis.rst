s01: first synthesis and the lane count
=======================================

The slice was synthesized at the slow corner with eight encoder lanes, as
planned, once every unit was in. The top was synthesized with the slice as a
box.

=======================  ========  =========  ==========  ===============
netlist                  cells     registers  area (um2)  estimated slack
=======================  ========  =========  ==========  ===============
slice, first full RTL    58,539    10,607     11,742      -44 ps
slice, current RTL       49,840    10,148     10,734      +30 ps
top, slice as a box      25,721    8,566      4,502       +3 ps
=======================  ========  =========  ==========  ===============

The area includes the SRAMs at their Liberty area. The plan estimated 26,000
cells for a slice and 13,000 for the top. Most of the difference is the codec
itself: the encoder alone takes about 24,000 cells and 3,074 flops (row
pipeline 768, plane values of two rows 1,024, form buffers 378, two result
entries 684), and the decoder about 9,700 cells and 1,483 flops.

The lane count stays at 8. A half-row encoder keeps the row pipeline, the
plane state and the result buffers, and its own estimate saved only about
12% of the encoder's cells, or about 3,000 of the slice's, at twice the
cycles a tile. The four-lane encoder was not built, so its cell count is an
estimate and not a synthesis result. With eight lanes the workload measures
8.00 cycles a tile, which meets the rate goal of 64 with no margin.
