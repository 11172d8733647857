ECO route failing cases
=======================

The ECO's DEFs are build products, so the failing cases of the DEF
comparison (``flow/compare_def.py``) are kept as a generator.
``make_moved.py`` copies a DEF that the comparison passes and moves one held
shape by 36 database units. It prints the line that the comparison must
print for the copy, which must then end in FAIL.

======  ===========================================================
case    fault
======  ===========================================================
wire    the first vertical run of a held net slides sideways
stripe  the first supply stripe of a special net moves
cell    the first placed cell that is no filler moves
======  ===========================================================

For example, on the slice test's spliced DEF::

    python3 tests/cases/eco/make_moved.py wire spliced.def changed_nets.txt moved.def > moved.expected
    ! python3 flow/compare_def.py base.def moved.def changed_nets.txt > moved.out
    grep -qxF "$(cat moved.expected)" moved.out
