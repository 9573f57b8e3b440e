R011 release run
================

``signoff run signoff/cinnabar.toml --release`` in the clone of run R010, on
the layout that run built and with the figures it recorded. It ran for 29
minutes. The release bars judge coverage and mutants by the design's own
bench alone, and leave out the kit's extra DRC rules at this size; they
passed in run R009 on the same layout.

Excerpt of the report::

    PASS  coverage     3 of 3 items passed
            note: lines: 99.2% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          26 of 26 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cinnabar: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make handoff`` then built every hand-off view in the same clone, with the
hand-off fixes of commit 417bdd0, in half a minute after the sign-off run.
