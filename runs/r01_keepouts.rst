r01: macro keep-outs over endcaps
=================================

The first slice placement stopped at ``check_placement`` after detailed
placement::

    [WARNING DPL-0004] Placed in rows check failed (820).
    [WARNING DPL-9532] 820 of them are fixed and lie under a placement blockage,
    first PHY_EDGE_ROW_189_2_Left_0.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The floorplan cut the rows around each SRAM with a halo of 2.16 um on every
side, and then laid a hard placement blockage of 4.32 um plus 2.16 um on the
pin edge. The endcaps that the tap step put at the ends of the cut rows fell
under the wider blockage.

Each SRAM stands on a core edge, so its side halo only matters on the pin
edge. We now cut the rows with a side halo equal to the pin keep-out (4.32 um)
and a top and bottom halo of 2.16 um, and lay a soft blockage over the same box
for the global placer only. The cut rows are the keep-out, and the endcaps sit
outside it.

=================  ==================  ==================
                   before              after
=================  ==================  ==================
check_placement    820 cells failed    clean
=================  ==================  ==================
