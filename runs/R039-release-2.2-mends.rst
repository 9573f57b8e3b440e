R039 release 2.2: four faults at the pins mended, the bench and the review
============================================================================

Release 2.1's RTL broke four rules of the Interface chapter: a memory-window
access during BIST was served, a ping ended by clearing ``CTRL.RUN`` left
its port line owed and its clips in the saturation bit, and a hold granted
while a complete ping waited for its search let the search and the line run
from BIST data once MBIST was left. The mends (commit 4bb86b5) went into the
grade's own RTL copies; the causes and the changes are in the design review
rows R9-1 to R9-4 and the commit message.

Pin-rules bench
---------------

``tb/pin_rules_tb.sv`` was written from the Interface chapter, one run a
rule (Verification chapter, section Release 2.2). On release 2.1's RTL
(``make g130-pin-rules-before``, which takes the mends out of the tree's
RTL) the first error of each run is the fault::

    window_during_bist: read of 0x2003 during BIST, done 0 returns 0xffffffff, expected 0x00000000
    ended_ping_overrun: irq rose: LINE_OVERRUN, the only enabled flag, set after a ping ended by clearing CTRL.RUN
    ended_ping_saturation: ping 1 port header byte 0 reads 0x18, expected 0x10
    ended_pings_saturation: ping 4 port header byte 0 reads 0x18, expected 0x10
    bist_before_search: line_start with header byte 0x30, after the hold was granted (STATUS bit 3 read 1 at 9876013.300 ns)

and the later loads of ``bist_before_search`` (6,600, 14,000 and 21,000 clk
cycles after starboard block 8 completes) pass there, since the lines have
started. On the mended RTL all eleven runs pass in 41 to 54 s at four side
by side.

Review of the first form
------------------------

A review of the first form of the mends (cases worked through the RTL and
simulated on the core) found three faults, now rows R9-5 to R9-7:

* The controller keeps its hold request for about five cycles while it
  leaves a withdrawn MBIST. The core could grant the hold in that time,
  and the first form dropped the tracker's waiting search and the line
  request at the grant, so a ping whose MBIST was withdrawn 6.91 to 2.58
  clk cycles before the grant lost its lines and its update, with BIST
  never started. The grant is now given only while MBIST is loaded
  (``hold_wanted``), and the waiting work is dropped when BIST starts.
* The first form told pings apart by two bits of the ping count; after a
  clipping ping ended by ``CTRL.RUN`` and three pings ended before any
  block, the fifth ping's headers carried bit 3 again. Each waiting block
  now carries whether it belongs to the newest ping.
* A request during the starboard search lets the search end and update the
  tracker, and drops the lines. This is stated as the outcome.

One per-ping state of an ended ping is left as it is: when the ping ends
after its port block 7 is written, the tracker still searches that side,
and ``port_searched`` and the port's detection stay set. The next ping's
own port search overwrites them before its starboard search at the rated
rate; only a ping whose port block 7 is dropped, above the rated rate,
could combine them.

``make g130-pin-rules-review PIN_RULES_REVIEW_RTL=<first form>`` passes on
the first form, which is not in the repository::

    mbist_withdrawn: fails as expected with: ERROR 19670215.642 ns: mbist_withdrawn: MBIST withdrawn 6.91 clk cycles ahead of the block end, but 0 of 2 lines sent, 0 bytes wrong, ALTITUDE 0x00000000 (expected 0x00003560), STATUS 0x00000004
    ended_pings_saturation: fails as expected with: ERROR 10946703.100 ns: ended_pings_saturation: ping 4 port header byte 0 reads 0x18, expected 0x10

Locked bench, coverage and mutants
----------------------------------

``signoff run signoff/cinnabar_g130.toml --only lock,design,bench`` passes
its 16 runs on both forms (block 5,572 cycles), and ``--only
coverage,mutants`` on the final form passes with the release's draw and
survivors (1, 12, 13 and 23 over all modules; 90, 92, 96, 103, 108 and 109
in control logic), 99.3% of lines and 98.7% of branches.

Layout trial
------------

The grade's flow took the first form to GDS in about six minutes, and the
final form in the same time (``make g130-gds`` in a separate checkout of
the RTL). The final form's DEF, ``13eefafcb594c8db...``, is the one that
run R040 rebuilt from a fresh clone. The flow's figures, func at slow,
grouped by ``scripts/slack_groups.py`` from the stage files::

    group                             placed   routed, after ECO
    multipliers                       +0.146   +0.048
    butterfly add and saturation      +0.623   +0.448
    magnitude                         +0.762   +0.433
    resampler                         +0.766   +0.507
    tracker (altitude loop)           +1.244   +0.748
    sample input                      +1.905   +1.009
    registers and host                +2.163   +1.036
    whole design                      +0.146   +0.048   (global route overflow 0)

The first form had given +0.399 ns routed; the worst path of the final
form is in the first multiplier, whose logic the mends do not touch, and
the mended units keep at least +0.433 ns by the flow's figures. The own
clock-path transition check on this layout passed in all 12 modes and
corners, worst 0.278 ns. With timing met and no overflow the layout went to
the whole sign-off (R040).
