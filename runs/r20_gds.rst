r20: GDS of the slice and the top
=================================

``make slice-gds`` and ``make top-gds`` stream the routed DEF of each level
with KLayout, as the stock flow's merge does, and put in the kit's cell
layouts (LVT, RVT and SLVT). The top also takes the slice's GDS for its eight
copies. The SRAMs have no layout and stay empty cells, as the stock flow
allows for them.

Two things needed care. The technology file that KLayout reads names the
LEFs that give the vias; the stock one names them relative to the DEF's
folder, and a DEF streamed from elsewhere then loses its vias with only a
warning. Ours names them by full path. The stream also writes each pin of the
slice on the pin datatype (251) alone, so a wire of the top that ends on the
part of a pin that the slice's own wire does not cover would meet no metal.
The slice's pins are therefore drawn on the metal datatype as well.

The slice's GDS holds 2.31 million V1 cuts and 1,051 pin shapes (513 on M3,
137 on M4, 355 on M5 and 46 supply pins on M7). In the top's GDS the slice's
via cells and the top's have the same names and the same shapes, so the
merge only draws some of them twice. A sign-off run on the slice's layout
alone (routing, drc and lvs) gave::

    PASS  lvs          7 of 7 items passed, 135 s
    PASS  routing      6 of 6 items passed, 416 s
    PASS  drc          3 of 3 items passed, 944 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
            note: 36791 markers lie in 13 rules that stock blocks break too, and are not judged

============================  =====================================  ==========
level                         GDS                                    size
============================  =====================================  ==========
codec_slice                   ``build/codec_slice/codec_slice.gds``  83 MB
depth_codec (eight slices)    ``build/depth_codec/depth_codec.gds``  178 MB
============================  =====================================  ==========

A run on the top's layout traced the slices to their pins and found every
top wire on them::

    PASS  routing      6 of 6 items passed, 464 s
    PASS  lvs          7 of 7 items passed, 602 s
            note: traced to their pins, and not checked inside: codec_slice

Both runs named the layout files in a configuration of their own, since the
level configurations give only the synthesized netlist so far. The top's drc
was not run: at a fifth of its windows it would take about two and a half
hours at the slice's pace.

The picture of the routed top (``doc/images/depth_codec_routed.png``) is drawn
from its GDS, M2 to M7.
