R043 release 1.6: the mends in the 118 MHz grade's RTL, the bench at 8.474 ns, first layouts
======================================================================================================

The 118 MHz grade was built from ``rtl/`` (releases 1.3 and 1.4) or from
``rtl/`` with ``eco/r15_rtl.patch`` (release 1.5), which kept every cause
of the four faults that release 2.2 mended in its own copies. Commit
257a151 made ``rtl/`` release 1.5's function as plain source and moved the
118 MHz grade onto the grade flow; commit 136c4a4 moved release 2.2's
mended files into ``rtl/`` and removed ``rtl/g130/``, so both grades build
from one RTL (design review R10-1). Runs in the working tree, build folder
under ``/var/cache``, on 2026-12-28.

Pin-rules bench at 8.474 ns
---------------------------

``make g118-pin-rules`` (commit fadc1be): the eleven runs pass on ``rtl/`` in
8 to 27 s each, four at a time. ``make g118-pin-rules-before`` on release
1.5's RTL (``rtl/`` with ``tests/cases/pin_rules/mends.patch`` in reverse,
compared file for file with ``eco/r15_rtl.patch`` applied to commit
158dff2's ``rtl/``: equal) passes, each fault's run failing with its first
error::

    window_during_bist: ERROR 8879313.300 ns: read of 0x2003 during BIST, done 0 returns 0xffffffff, expected 0x00000000
    ended_ping_overrun: ERROR 10329032.329 ns: irq rose: LINE_OVERRUN, the only enabled flag, set after a ping ended by clearing CTRL.RUN
    ended_ping_saturation: ERROR 11047503.100 ns: ping 1 port header byte 0 reads 0x18, expected 0x10
    ended_pings_saturation: ERROR 10990703.100 ns: ping 4 port header byte 0 reads 0x18, expected 0x10
    bist_before_search: ERROR 10018875.455 ns: line_start with header byte 0x30, after the hold was granted
    bist_before_search_3000, _5600: the same line; _6600, _14000, _21000: pass

``make g130-pin-rules`` and ``make g130-pin-rules-before`` pass at 7.692 ns
with the new patch as they did with release 2.2's. By hand, the five fault
runs at 8.474 ns on the RTL of releases 1.3 and 1.4 (release 1.5's RTL with
``eco/r15_rtl.patch`` reversed, equal to commit 158dff2's ``rtl/``) fail
with the same first errors at the same times as release 1.5's RTL.

Release 2.2 after the move
--------------------------

At commit 136c4a4 the 130 MHz grade's synthesis gives the netlist of run
R041 byte for byte (MD5 ``bfc92a3c...``), and ``make g130-gds`` the same
DEF (SHA-256 ``13eefafc...``, MD5 ``a8f4c189...``); after the ECO stage's
antenna step (commit 56b54da, below) it is still the same DEF, since the
layout has no antenna left after its ECO route. Its GDS has R041's size
(99,635,518 bytes) but not its bytes; the two GDS files were not compared
further.

First layouts of release 1.6
----------------------------

Grade flow, ``constraints/func.sdc`` (8.474 ns), release 1.5's die and pad
coordinates. Synthesis 27,362 cells, 4,484 registers; floorplan
"utilization 52.2% against the target of 52%". The flow's figures after the
ECO stage, extracted::

    slow  setup +0.889 ns  hold +0.250 ns
    fast  setup +2.236 ns  hold +0.057 ns
    shift_slow setup +3.413 ns, shift_fast setup +6.317 ns

A trial sign-off in the working tree (``signoff run signoff/cinnabar.toml``
on the layout of commit 136c4a4, 57 minutes) passed 28 checks and failed
two:

* ``antenna``: net ``_00596_`` (the ``scan_in[0]`` pad's ``p2c``, to the
  first scan flop's ``SCD`` and the boundary register's buffer
  ``rebuffer7870``) broke the cumulative area rule on Metal5, ratio 458
  against 200. The router's own repair had routed it again with jumpers
  and given up ("Unable to repair antennas on 1 net(s)"); the flow's
  antenna check reported the same net. ``repair_antennas`` on the routed
  database then inserted two diodes at the two pins, the router joined
  them, and no other cell moved (DEF components compared: 136,564 before,
  136,568 after with fill, the two new ones ``sg13g2_antennanp``). The ECO
  stage does this now whenever an antenna is left (commit 56b54da); the
  layout's ECO report: "1 antenna violations after the eco route, 2 diodes
  inserted on the routed nets", then 0.
* ``record``: the figures recorded for ``cinnabar`` were release 1.3's
  (setup +0.930 ns, 43.208 mW); this layout gave +1.110 ns and 42.078 mW.
  A ``--record`` run renews them.

On the layout with the diodes (commit 56b54da), ``signoff run --only
antenna,slack,electrical,drc,lvs`` passed those five, and ``make -k -j2
g118-own-checks g118-final-simulations`` passed every step but the
``scan_out`` test, which stopped at once: "design.json's bench has no
tb/cinnabar_tb.sv", since ``design.json`` now names release 1.5's bench.
Commit 76b4437 makes the check's bench copy from release 1.5's bench and
gives the script the grade's design file; the run then passed at 8.474 ns,
and at 7.692 ns on release 2.2's layout. The other steps: TopMetal2 spacing,
spares, decap, clock-path slew in every mode and corner, four-state reset
(RTL and netlist), idle power, scan shift (4 chains of 1,088 to 1,089
flops), floorplan check, pad map equal to release 1.5's and its self-test,
BIST on the final netlist (63 runs, and 2 with each SDF), boundary register
(277 records, without delays and with both SDF files) and the BIST and
boundary-register self-tests.
