R015 memory BIST with SDF, BIST read arcs added
===============================================

Runs R012 and R013 missed the memory BIST simulation with the fast corner's
SDF: both runs read wrong fail bits for ``u_replica``, ``u_line_port`` and
``u_line_stbd``, with 72,308 setup checks on the read data registers of the
512x64 wrappers, the first short by 32 ps::

    fault_free  none  11010000000  10343  u_replica,u_line_port,u_line_stbd  MISS: ... first $setup at 83958.917 ns on u_core/u_resampler/u_line_port/rdata[27]$_DFF_PN0_

The data changed 108 ps before the clock edge of the register that takes
them. The SRAM Liberty has no arc from ``A_BIST_CLK`` to ``A_DOUT``, so the
SDF had none, and the simulator changed the BIST read data at the BIST
clock's edge; the read data registers, behind their new gates, take their
clock about 0.1 ns after that edge and took the word of the same edge.

A first trial added each macro's ``A_CLK`` to ``A_DOUT`` delay to the nets
that ``A_DOUT`` drives. It passed at the fast corner and failed at the slow
one on the functional reads of ``u_twiddle`` after BIST, because the
simulator does apply the IOPATH from ``A_CLK`` to the SRAM model's outputs,
so functional reads took the delay twice (static timing with that SDF read
-4.02 ns where it reads +1.38 ns). The kept fix repeats each IOPATH from
``A_CLK`` to ``A_DOUT`` from ``A_BIST_CLK`` in the simulation's copy of the
SDF (``scripts/bist_netlist.py``, commit a00ff7f), since the two reads share
the array and its output stage.

``make final-bist-sdf bist-sdf-selftest`` on the R013 layout, in its clone at
commit a00ff7f::

    bist_netlist: 432 SRAM read arcs from A_CLK repeated from A_BIST_CLK
    bist_netlist: PASS, 2 runs, 0.5 min      (fast, min delays)
    bist_netlist: PASS, 2 runs, 0.5 min      (slow, max delays)
    bist-selftest: bist_sdf_short_period: fail, as expected

Static timing still cannot judge the BIST read path, for want of the arc.
