r05: mirrored slices off the pin tracks
=======================================

The first top floorplan stopped when the north row of slices was placed::

    [ERROR MPL-0005] Couldn't align pin g_slice\[0\].u_slice/scan_in[13] from
    the RightWayOnGridOnly layer M6 with the track-grid.

The slice's west pins were on M4 and M6. A copy mirrored about the x axis
puts a pin at ``y + H - p``, so its pins stay on the top's tracks only when the
slice height ``H`` is twice the track offset modulo the pitch: 0.024 um modulo
0.048 um for M4 and 0.032 um modulo 0.064 um for M6. No height meets both,
because the first needs an odd multiple of 8 nm and the second an even one.

The west pins now use M4 alone (about 140 pins over some 80 um of free edge),
and the floorplan adds rows in pairs until the die height is 0.024 um modulo
0.048 um. The top places each slice on a 0.144 um grid across (M3 and M5 pins)
and a 0.048 um grid up (M4 pins).

============  ====================  =================
              before                after
============  ====================  =================
slice die     104.760 x 156.060 um  104.760 x 156.600 um
top floorplan MPL-0005              eight slices placed, MX north row
============  ====================  =================
