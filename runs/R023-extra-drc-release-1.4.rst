R023 extra DRC rules on the release 1.4 layout
==============================================

``make drc-extra-eco`` on the main checkout at commit f7b9c07, whose release
1.4 DEF and netlist are identical to those of run R021 (DEF SHA-256
``72e6c59a...``) and whose GDS differs from R021's only in the time stamps
of its BGNLIB record and its 426 BGNSTR records (a record-by-record
comparison of the 9,282,717 records). It ran pinned to three processors
beside run R021 and took 54 minutes (3,219 s in the deck)::

    PASS  drc          3 of 3 items passed, 3219 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 863 KLayout rules, density
            note: not counted: 896 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The 896 markers are those of release 1.3 (run R016), inside the kit's pad
cells. The metal change, its new wires and the fill redone near them add
none.
