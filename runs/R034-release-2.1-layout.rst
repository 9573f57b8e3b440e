R034 release 2.1: the grade's layout on release 1.5's die, judged by stage
==========================================================================

Main checkout, commits 4fa9ca2 to 4a96ead. The grade's floorplan takes the
die side as an input, 2,378 um from the part's package and bond diagram
(``die_side`` in ``flow/g130/settings.tcl``), and derives the core from it:
the die less the seal offset, bond pad, pad cell and core ring space (355 um
a side), on the sites' and rows' grid. No core side is set to reach a die.
``make g130-gds``, about 12 minutes, then ``signoff run --only timing`` on
the result (2 minutes 20 seconds, its own ``--out``).

Floorplan (``build/cinnabar_g130/floorplan.log``)::

    floorplan: die 2378.000 um (input), core 1667.52 x 1666.98 um, cells 526367 um2, macros 885317 um2
    floorplan: utilization 52.3% against the target of 52%, cells fill 30.0% of the free area (placer density 62%)

The floorplan stops if the core is narrower than the macro plan (1,624.74 um)
or if the cells would need more of the free area than the placer's density;
neither is near. Release 2.0's core was 1,672.32 um (utilization 51.9%,
die 2,385 um).

Pad map
-------

``make g130-pad-map-placed`` writes the pad map from the placed layout and
compares it with release 1.5's (``doc/pad_map.rst``): identical, names,
order, cells, boundary cells and the coordinates of every pad and bond pad
to the nanometre. ``make g130-pad-map-selftest`` moves ``u_pad_clk`` by one
pad site (1 um along the south side) in a copy of the placed DEF; the
comparison fails and names that pad's line alone::

    54c54
    <    30, south, u_pad_clk/u_io, sg13g2_IOPadIn, clk, input, 1373.000, 230.000, 1372.000, 105.000, , 0.221, IOVDD/VDD, 30
    ---
    >    30, south, u_pad_clk/u_io, sg13g2_IOPadIn, clk, input, 1372.000, 230.000, 1372.000, 105.000, , 0.221, IOVDD/VDD, 30
    moved pad: FAIL the grade's pad map differs from doc/pad_map.rst
    g130-pad-map-selftest: the moved pad failed the comparison, as expected

The selftest's own line check was first written with wrong coordinates and
failed on the good comparison; it was mended to the pad centre that the
pad map gives (1,373 um).

Slack by path group and stage
-----------------------------

Every endpoint's worst setup slack, func at the slow corner, as the flow
writes it at placement (placement estimate, ideal clocks), after global
route (repaired, global-route estimate) and routed (extracted, after the
ECO stage), grouped by ``scripts/slack_groups.py``. Release 2.0's placement
is R030's ``place.odb`` read with the same script; the flow did not write
endpoint slacks at its later stages, so its whole-design figures stand
beside::

    group                             2.0 placed  2.1 placed  2.1 groute  2.1 routed
    staging read (512x32)                 +0.383      +0.259      +1.032      +1.028
    replica read (512x64)                 +0.242      +0.319      +0.955      +0.980
    line-memory read (512x64)             +0.333      +0.217      +1.007      +1.014
    twiddle read (256x32)                 +1.677      +1.684      +2.310      +2.320
    bank read (256x32)                    +1.627      +1.655      +2.256      +2.255
    gain read (256x16)                    +1.781      +1.786      +2.276      +2.282
    into the SRAMs                        +4.294      +2.965      +3.105      +2.585
    multipliers                           -0.507      +0.240      +0.409      +0.281
    butterfly add and saturation          +0.538      +0.243      +0.356      +0.472
    read crossbar                         +4.281      +4.605      +1.407      +1.177
    bank ports and write crossbar         +2.084      +1.818      +0.966      +0.536
    engine sequencer and addresses        +1.377      +1.571      +0.711      +0.635
    block timers                          +3.312      +3.331      +1.185      +1.020
    registers and host                    +2.641      +2.521      +1.260      +1.097
    tracker (altitude loop)               +1.176      +1.210      +1.202      +0.973
    resampler                             +0.825      +0.753      +0.395      +0.276
    magnitude                             +0.889      +0.796      +0.805      +0.637
    sample input                          +2.724      +2.780      +1.242      +1.001
    line output                           +5.513      +5.546      +1.142      +0.777
    everything else                       +1.374      +1.434      +1.056      +0.839

    whole design, flow's figures      2.0 (R030 clone)   2.1
    placed                                 -0.51        +0.22
    global route, repaired                 +0.208       +0.356
    routed, after the ECO stage            +0.238       +0.276   (hold fast +0.058 / +0.047)
    global route overflow                      0            0

Ideal clocks at placement give the SRAM reads no credit for the clock that
reaches each macro ahead of its read register; the tree adds it. With no
overflow and timing met at global route, the layout was routed.

Sign-off timing of this layout against release 2.0
--------------------------------------------------

``signoff run signoff/cinnabar_g130.toml --only timing --out
build/signoff/g130-t1`` (SIGNOFF PARTIAL, the 8 timing checks pass; DEF
SHA-256 ``7a9106f3d957bd98...``), against R030's sign-off folder::

    mode   corner           check     2.1 (this run)   2.0 (R030)
    func   slow_1p08V_125C  setup             +0.667       +0.602
    func   slow_1p08V_125C  hold              +0.214       +0.212
    func   slow_1p08V_125C  recovery          +2.617       +0.961
    func   fast_1p32V_m40C  hold              +0.063       +0.061
    shift  slow_1p08V_125C  setup             +4.960       +4.726

    group                             2.1 (this run)   2.0 (R030)
    multipliers                               +0.667       +0.767
    resampler                                 +0.710       +0.900
    bank ports and write crossbar             +0.763       +0.882
    butterfly add and saturation              +0.866       +0.602
    engine sequencer and addresses            +0.865       +0.716

R030's worst path, the sequencer's ``halve`` into the butterfly's
``pass_multiply[4]`` with a ``sg13g2_nand2_2`` driving 174 fF at 0.74 ns,
is no longer the worst: ``pass_multiply[4]`` now ends a path from the read
crossbar's ``operand_low[4]`` at +0.871 ns. The worst path is in the second
multiplier, from ``low_data[18]`` through 33 cells of its partial products
and adder to ``real_imag_low[23]`` (``build/signoff/g130-t1/timing/func/slow_1p08V_125C/setup.rpt``)::

     2.2452 ^ g_second_multiplier.low_data[18]$_DFF_PN0_/CLK (sg13g2_sdfrbp_1)
     2.8300 ^ .../Q, 6 loads, 57 fF, 0.37 ns
     3.0222 to 3.4814: three inverters of the placer's rebuffering (43 to 59 fF, 0.13 to 0.20 ns)
     ... 29 cells, each driving 4 to 24 fF at 0.07 to 0.18 ns ...
     8.5137 ^ g_second_multiplier.u_multiplier_low/real_imag_low[23]$_DFF_PN0_/D
     9.6149 ^ .../CLK; -0.2500 uncertainty, +0.1582 reconvergence, -0.3422 setup
     0.6671   slack (MET)

No cell on it drives a load beyond its size or with a slow edge: it is the
multiplier's logic depth, with about 0.16 ns of clock skew between the two
leaves after reconvergence. Since neither R030's path nor one like it is
the worst, no sizing, buffering or placement change went into the flow for
it. Noticed and left: the path into the butterfly's ``post_clipped``
starts at ``u_multiplier/product[1]``, an ``sg13g2_sdfrbp_1`` whose output
drives 167 fF at 1.05 ns (+0.898 ns at sign-off), the same kind of weak
drive as R030's worst path, not repaired because the repair works to a
setup margin of 0.05 ns and the Liberty limit of 2.5 ns.

The RTL is release 2.0's; no RTL change, so no mutant or coverage rerun
here.
