R045 release run of release 1.6
===============================

``signoff run signoff/cinnabar.toml --release --out
build/signoff/cinnabar_release`` in run R044's clone, brought to commit
8c8d06a (which adds R044's recorded figures to ``runs/signoff.csv`` and
changes nothing else), on R044's layout: DEF ``5f4df016...``, GDS
``0e11e602...``. The locked limits lie beside the clone. It ran from 14:59
to 16:10 on 2026-12-28 (1 h 12 min), beside two CI dry runs.

Excerpt of the report::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  power        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cinnabar: 30 passed; not applicable: frozen, rebuilt, levels, faults

    figures: power_mw=42.078 setup_slack_ns=1.1099 hold_slack_ns=0.059972
             synth_cells=27331 die_area_um2=5.6549e+06 bench_block_cycles=5573

Release 1.6 is signed off. The release run leaves out the kit's extra DRC
rules, which passed on the same GDS in run R044.

Hand-off
--------

``make handoff-g118`` in the same clone then wrote every hand-off view of
release 1.6 in ``build/cinnabar_g118/handoff`` (2 min): GDS (the judged
file, same SHA-256), LEF, CDL, netlist, LVS netlist, Liberty and SPEF of
each corner, SDC of each mode (``clk`` at 8.474 ns in func, mbist and
bscan), pad map and BSDL; the pad map equals release 1.5's
``doc/pad_map.rst``.

CI dry runs
-----------

``env -u HOME CI=true bash .ci/run`` in fresh clones of commit ebc8d58:
with the project's usual interpreter first on the path, exit 0 in 31 min 48 s;
with the distribution's interpreter first (which refuses pip), NumPy and
pytest came from the distribution's packages and the run ended with exit 0
in 31 min 49 s. Both ran beside this release run. An earlier dry run on
commit 8c8d06a with the distribution's interpreter had stopped at the pip
step, which commit ebc8d58 mends.
