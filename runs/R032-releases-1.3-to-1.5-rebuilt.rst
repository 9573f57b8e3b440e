R032 releases 1.3 to 1.5 rebuilt beside the 130 MHz grade
=========================================================

``make gds eco-gds eco2-gds`` in a fresh clone of commit bc637e6 with an
empty build folder (30 minutes 43 seconds, exit status 0): release 1.3 from
synthesis to GDS, the release 1.4 metal change and the release 1.5
functional change, with the release flow, constraints, RTL and change
scripts, none of which the 130 MHz grade's work has touched.

The DEFs are those of run R027::

    51fe0aa3033f0401...  build/cinnabar/final/cinnabar.def       (release 1.3)
    72e6c59a751dc057...  build/cinnabar_eco/final/cinnabar.def   (release 1.4)
    a90d0ca1bc352697...  build/cinnabar_eco2/final/cinnabar.def  (release 1.5)

Release 1.5's GDS differs in bytes from the one judged in run R028 but
KLayout's layout comparison finds the two identical (426 cells each), as it
did for R027's clone.

The configurations of releases 1.3 to 1.5 now name their four modes and the
line port's output-phase clock themselves, which the shared settings held
before (commit 7bed50f); ``signoff validate`` reads all four configurations
(releases 1.3, 1.4, 1.5 and the grade), and in the main checkout
``signoff run signoff/cinnabar.toml --only sdc,corners,clocks`` and the same
on ``signoff/cinnabar_eco2.toml`` (own ``--out`` folders, 3 minutes each,
on the release 1.3 and 1.5 layouts that R027 judged) pass with the item
counts of R027's whole runs: sdc 41 of 41, clocks 53 of 53, corners 18 of
18, every mode at 8.474 ns. Their whole sign-off
(``make signoff-r15``, 4 hours 19 minutes in R027) was not run again here.
