R038 releases 1.3 to 1.5 at release 2.1's commit (in part), and CI dry run
==========================================================================

``make signoff-r15 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
43fc3f2 with an empty build folder and the locked limits beside it, started
at 16:11, after the grade's runs R036 and R037. Between 3e50cb0 (release
2.1) and 43fc3f2 only documents and run records changed, so the three
releases' flows, constraints, RTL and configurations are release 2.1's.
The run was stopped at 17:25, eleven minutes into release 1.4's sign-off
command, because the whole of it (about 4 hours 20 minutes, run R027)
could not end within the session; it did not reach its end, and this
record gives only what it finished.

Layouts: the three DEFs equal run R027's (SHA-256 ``51fe0aa3...`` for
release 1.3, ``72e6c59a...`` for 1.4 and ``a90d0ca1...`` for 1.5), as in
run R032.

Release 1.3 (``signoff/cinnabar.toml``, whose modes moved out of the common
settings in release 2.0)::

    SIGNOFF PASS cinnabar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_block_cycles=5573 synth_cells=27100 die_area_um2=5.6549e+06 cell_area_um2=6.5161e+05
      power_mw=43.208 period_ns=8.474 setup_slack_ns=0.93043 hold_slack_ns=0.061937 timed_endpoints=63958

Its own checks and final-netlist simulations then passed: clock-path slew
in all 12 modes and corners, spares (528 in 66 groups, farthest 133.1 um),
decap (95.3%), TopMetal2 spacing, four-state reset, idle power (2.431 mW,
9.8% of 24.740 mW), scan shift (4 chains of 1,070 to 1,071 flops), BIST on
the final netlist (63 runs without delays, 2 with each SDF) and the
boundary register (277 records, without delays and with both SDF files).

Not run: the sign-off commands of releases 1.4 (``cinnabar_eco1``, stopped
while running) and 1.5 (``cinnabar_eco2``), their own checks, final-netlist
simulations, plan proof, ECO report and the extra DRC rules of release 1.5.
The record figures that release 1.3's run wrote stay in the clone and are
not copied into ``runs/signoff.csv``, since the run did not end.

CI dry run
----------

``env -u HOME CI=true bash .ci/run`` in a fresh clone of commit a00604d,
beside this run: passed in 556 seconds (9 minutes 16 seconds), with
``g130-floorplan-fit-fails`` ("the three bad floorplans stopped, as
expected"), ``g130-pad-map-placed`` (PASS) and ``g130-pad-map-selftest``
in it. A first dry run on 4a96ead passed in 916 seconds beside run R035.
