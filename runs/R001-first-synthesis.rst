R001 first synthesis and the multiplier count
=============================================

The whole chip was synthesized at the slow corner with the functional
constraints, once with each allowed value of ``ENGINE_MULTIPLIERS``. The
second complex multiplier serves only the fused replica stage, so it moves the
cell count by about 5,400 and the block time by 256 cycles.

=====================  =======  =========  ===========  ====================
ENGINE_MULTIPLIERS     cells    registers  area um2     block cycles (unit)
=====================  =======  =========  ===========  ====================
1                      24,683   4,104      2,341,548    5,804
2                      30,037   4,390      2,405,361    5,548
=====================  =======  =========  ===========  ====================

Two multipliers give the count nearest the 31,000-cell estimate, so the
parameter stays at 2. The counts include the 74 pads and the eleven macros
and come from the synthesis report of commit f1f84d9 (``results.rpt``); the
areas include the macros. The block cycles are from the engine's unit
testbench, from the block request to the last output. The synthesis slack
figures are estimates with ideal clocks and fan-out wire loads and were not
used for decisions.
