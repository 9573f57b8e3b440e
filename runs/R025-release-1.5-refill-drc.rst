R025 release 1.5 DRC and LVS after the refill
=============================================

``signoff run signoff/cinnabar_eco2.toml --only drc,lvs,antenna --out
build/signoff/eco2-drc`` in the main checkout on the release 1.5 GDS of
commit 61f7611, whose metal fill takes out only the fill elements within
1 um of a changed shape (Metal2: 2,988 out, 334 in, against 9,745 and 4,981
in R024). The layout is R024's (DEF identical)::

    PASS  antenna      1 of 1 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
            for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00) in cinnabar
    PASS  lvs          26 of 26 items passed
    SIGNOFF FAIL cinnabar_eco2 (not signed off): 2 passed; failed: drc

One of R024's two Metal2 density windows now passes and the other still
fails. Release 1.4 already held Metal2 near the floor there (25.49% in the
window from (800, 1200) um), and the change's new wires and their fill
keepout leave less room for fill. Denser fill in the halo (the release
fill's smaller sizes, or fill between the new wires) is the next step; it
was not tried in this session. Release 1.5 is not signed off.
