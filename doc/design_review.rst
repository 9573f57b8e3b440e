Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan alone and working concrete cases through it: area and pad counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Only faults that could be shown
with a failing case are listed. Findings DR-1 to DR-11 come from the first
reading and R2-1 to R2-4 from a second reading of the revised plan; DR-16
to DR-19 come from the review of the 130 MHz grade's plan, R7-1 to R7-6
from the grade's layouts and runs, R8-1 and R8-2 from release 2.1's, and
R9-1 to R9-7 from four faults found at the pins of release 2.1 and the
review of their mends in release 2.2, R10-1 from the same faults in the
118 MHz grade, R10-2 from release 1.6's layout and R11-1 from a run of
the kit's DRC decks on the pad ring of both grades' GDS. Every fix is part of the Specification
chapter or of the chapter that its row names. The column "covered by" names the bench
runs of the Verification chapter, unit tests, the own checks and the run
records that cover each fix.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Pings closer than 2,439 samples. With a ping every 2,048 samples, the
       next ping's starboard block 0 completes 8 sample periods before this
       ping's starboard block 8, so one of them starts late and loses staged
       samples. A front end that stops after 2,303 samples never completes
       the last blocks.
     - high
     - The shortest ping period is 2,439 samples. An earlier ``smp_ping`` is
       ignored and sets the sticky ``PING_EARLY``.
     - Bench run ``workload``: pings exactly 2,439 samples apart at
       2.5 MS/s against the model, and early pings that set
       ``PING_EARLY``.
   * - DR-2
     - Ping edges. Port block 7 yields y[1799..2055] and starboard block 8
       y[1927..2183]. Words r >> 2 for r >= 2048 wrap onto words 0 to 33 and
       overwrite the start of the line before the tracker reads it. Starboard
       block 0 reads x[-129..-1], which after reset or BIST hold unknown or
       March data, and these reach valid outputs through saturation (in
       simulation as X, and then in the altitude).
     - high
     - Only 0 <= r <= 2047 is written. The load enters samples from before
       ``smp_ping`` as 0, and the model does the same.
     - Bench run ``cases``: case ``edges`` against the model after a ping
       of noise that ``rst_n`` ends, so both staging memories hold stale
       samples, with echoes at r = 3 to 135 and strong echoes at r = 2,052
       to 2,170 that a wrap would bring into the line. Bench run ``mbist``:
       case ``short`` after BIST and the reload against the model.
   * - DR-3
     - 17-bit multiplier operand. In a forward stage a - c needs 17 bits
       (x[0] = 20,000 and x[256] = -20,000 give 40,000), so a 16 x 16 product
       wraps or saturates whatever the schedule. The fused replica stage has
       the same fault on its sum and difference.
     - high
     - Every multiplier operand is 16 bits. Forward stages scale, round and
       saturate at the pre-add. The model is bit exact to this.
     - Bench run ``cases``: cases ``fullscale_scaled`` and
       ``fullscale_unscaled`` (x[0] = 20,000 against x[256] = -20,000,
       full-scale patterns) against the model.
   * - DR-4
     - SPI reset by ``spi_cs_n``. Clearing the request toggle at CS high makes
       the ``clk`` side see a second toggle after every frame and make a
       transfer with reset values. A ``rst_n`` release in mid-frame starts a
       transfer with a misaligned bit count.
     - high
     - Toggle and holding registers are reset by ``rst_n`` only. CS high
       clears only the bit counter, the shift register and the MISO enable. A
       frame that has had an SCLK edge in reset is ignored to its end.
     - Bench run ``spi``: frames back to back with a read of ``ID`` after
       each, every register read back, ``spi_cs_n`` high in a frame. Bench
       run ``resets``: ``rst_n`` released after each of the 56 edges of a
       write frame and in 10 read frames, and a frame begun in reset
       ignored.
   * - DR-5
     - Line port timing. Output registers on ``clk`` with an enable are timed
       from any ``clk`` edge to the next ``line_clk`` edge, 8.474 ns against
       the 15 ns output delay, about -6.8 ns on all ten outputs.
     - medium
     - Output registers on a ``clk``/4 phase clock that rises one ``clk``
       period after ``line_clk``: 25.4 ns less the path difference for setup,
       8.5 ns for hold, no exception.
     - Sign-off timing in ``func`` at every corner, line port output
       budget. Setup and hold were met in every mode and corner in runs
       R003 to R006 and R009 to R010; runs R006 and R010 passed every check.
   * - DR-6
     - Unload against resampler reads. One lane write a cycle would hold a
       single-port line memory for up to 257 cycles, while the resampler needs
       two reads for every output byte, one byte every four cycles.
     - medium
     - Four samples packed into one masked 64-bit write, at most one write
       every four cycles, and fixed slots for the tracker and resampler
       reads.
     - Bench run ``workload``: 2.5 MS/s with the resampler sending lines
       while blocks unload, every byte against the model, and the line
       monitor's framing checks (2,052 bytes a line, ``line_start`` on the
       first only, ``line_valid`` low and ``line_data`` 0 between lines).
   * - DR-7
     - BIST started during a block, which is 92 to 97% of the time at full
       load. ``A_BIST_EN`` rises while functional enables are high, against
       the macro's datasheet. The engine then reads March data, samples are
       lost without a flag, and the tracker and host memories keep March
       data.
     - medium
     - BIST requests a hold, granted at a block boundary, and sample writes
       are masked. Every wrapper holds its enables low for a cycle either side
       of each ``A_BIST_EN`` change. Leaving BIST needs ``rst_n`` and a reload
       of replica, twiddle and gain.
     - Bench run ``mbist``: MBIST loaded while starboard block 0 is in the
       engine, hold granted, all eleven fail bits 0, no line and no ping
       while held, and case ``short`` after the reload. The enable rule is
       asserted in the SRAM wrappers' unit test.
   * - DR-8
     - Tracker reacquisition. After a full search finds the bottom 1,000
       samples from the altitude, with shift 3 and gate 64, the filtered
       altitude is still 875 samples away and the next gated search misses.
       Reacquiring takes about 21 full searches, 105 pings at a miss limit
       of 4.
     - medium
     - A detection from a full search loads the altitude directly and clears
       the miss count. The tracker leaves reset in full search.
     - Bench run ``track``: case ``track`` against the model, with a
       bottom step of 1,000 samples regained on the next ping and the full
       search after two pings without a bottom.
   * - DR-9
     - Idle power. About 1,100 ungated flops (BIST collars, wrapper read
       registers, registers, BIST controller) take about 4.5 mW at 118 MHz
       against about 25 mW at full load, 18% against the 15% limit.
     - medium
     - BIST controller and collars behind a BIST-only gate, register banks
       gated on their write strobes, line-memory wrappers gated by their
       users. The bench gives an idle and a full-load window.
     - Own idle-power check on the final netlist with extracted
       parasitics, layout of commit 8d02bf7: idle 3.98 mW against
       34.56 mW at full load, 11.5% (limit 15%).
   * - DR-10
     - Outline. 2,160 um of abutting pads leave about 1,450 um of core inside
       the 35 um core ring, but about 0.5 mm2 of cells and 0.885 mm2 of
       macros at 52% need a core of about 1,630 um and a die of about
       2,340 um. The first plan's core of 1,500 um and its nearly pad-limited
       die were wrong.
     - medium
     - The outline is the core at 52% plus the ring plus 320 um a side, with
       pads at an even pitch and fillers. The floorplan is drawn at the real
       core and fixed at RTL freeze.
     - ``scripts/check_floorplan.py`` in CI, 51.7% utilization at
       placement. The outline fixed at RTL freeze, a core of 1,680.0 x
       1,682.1 um and a die of 2,393 um square (Floorplan chapter, section
       Die and core).
   * - DR-11
     - Size bar. The locked ``cells = 62000`` with ``size_ratio = 1.0`` lets a
       netlist of 1.9 times the 31,000-cell estimate pass the size check,
       where ``cells = 31000`` would stop at 46,500.
     - medium
     - None in the limits. The count is an estimate that synthesis settings
       alone move by half, so the locked bar is a ceiling at twice the
       estimate. The size target is judged from the synthesis count.
       Utilization is not bound in the limits because sign-off's figure counts
       the bounding box, and the project's own script measures it.
     - The synthesis count in run R001: 30,037 cells with two multipliers
       and 24,683 with one, pads and macros included.
   * - R2-1
     - Power window. Over a ping the engine and the resampler are active
       together for only about 4,500 of 115,100 cycles, so a drop signed off
       on an average over the ping could hide a drop over 2% during the
       overlap.
     - medium
     - The power window is taken from the overlap, where the engine processes
       blocks while the resampler sends lines.
     - Sign-off's power and IR-drop checks take the workload run's window
       of full load (``FIGURE full_start_ns`` to ``full_end_ns``), in which
       the bench checks that the engine is busy and a line is being sent.
   * - R2-2
     - Scan capture between domains. In test the ``smp_clk`` and ``spi_sclk``
       domains run on ``clk``, but ``func`` treats their paths to the ``clk``
       domain as asynchronous and a shift mode with ``scan_en`` = 1 times only
       shift paths. No mode would time these capture paths, which could miss
       setup or hold on the tester.
     - medium
     - The ``shift`` mode leaves ``scan_en`` free, so capture paths between
       the domains that share ``clk`` in test are timed at 40 ns for setup
       and hold, with hold repair.
     - Sign-off timing in ``shift``. The shift mode's constraints leave
       ``scan_en`` free since commit 773d64b, so capture paths are timed at
       40 ns for setup and hold; every shift-mode item passed in runs R004
       to R006, R009 and R010.
   * - R2-3
     - BIST restart. The ``rst_n`` pulse that ends BIST would start it again
       while the TAP still holds the MBIST instruction, and the synchronizer's
       reset value would look like a fresh low.
     - medium
     - Exit order: another instruction or a TAP reset, then ``rst_n``, then
       the reload. The controller starts only on a request rise seen low since
       ``rst_n``, and ignores the synchronizer's reset value.
     - Bench run ``mbist``: ``rst_n`` with MBIST still loaded starts
       nothing, and MBIST loaded again after another instruction runs within
       the bound.
   * - R2-4
     - Next ping over the last starboard block. A new ping's samples are
       written from staging address 0. With pings 2,439 or 2,440 samples apart
       at 2.5 MS/s, its x[0] and x[1] land at addresses 0 and 1 after 47 and
       94 cycles, while an oldest-first load of starboard block 8 (addresses
       391 to 511, then 0 to 390) reaches address 0 about 125 cycles after it
       starts. x[2048] and x[2049] of that block are lost.
     - high
     - A load starts at the address that the side's next sample will be
       written to: the oldest sample for every block except the starboard's
       last block of a ping, which is read from address 0.
     - The engine's unit test, with a staging model that overwrites from
       address 0 when the next ping follows at the shortest period. Bench run
       ``workload``: pings exactly 2,439 samples apart at 2.5 MS/s against
       the model.

Release 1.1 changed the clock plan, with register clock gates inside the
units and line-memory reads that reuse the held word (Specification chapter,
section Register clock gates), and had the same review. Its findings are
R3-1 and R3-2.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Power window shorter than a block period. The workload's full-load
       window holds 4,248 cycles, while each side's block recurs every
       12,130 cycles at 2.5 MS/s, so the window holds at most one unload
       (269 cycles) and one fused stage (265 cycles) and may hold none. Once
       the magnitude unit and the second multiplier are gated, their share
       of the window's power swings between none and 1.4 times their average
       with the window's phase, so the full-load figure no longer stands for
       the average.
     - medium
     - The window is the bench's and stays as it is. The power over a whole
       block period from the window's start is measured beside it and
       reported with the sign-off figure.
     - ``make own-power-period``, in the run records of release 1.1
   * - R3-2
     - Dead enable of the second multiplier's gate. ``fused`` falls only once
       the fused stage has drained, three cycles or more after the last
       valid product, so the clip flag has cleared long before. The two
       extra cycles of the gate's enable changed no output.
     - low
     - The gate is enabled by ``fused`` alone.
     - Bench runs ``cases`` with saturating inputs (the sticky saturation
       bit), sign-off mutants

Release 1.2 keeps the RTL of release 1.1 and extends the testbench. Its
trials against the mutant survivors (Verification chapter, section Mutants)
found two behaviours that the specification did not state, R4-1 and R4-2.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - Block time above 2.5 MS/s. Each side has one block timer, and a
       side's next block can complete while the engine still works on the
       one before. The timer then restarts, so that block is counted from
       the later completion (2,051 cycles for a block that took about 8,000
       in the 5 MS/s overrun case) and the next one is not counted, and
       ``BLOCK_CYCLES`` reads less than the largest block time.
     - low
     - None in the RTL of releases 1.2 and 1.3. The Interface chapter,
       section Registers, states how the register counts in that case. At the
       sustained rate each block is taken within a few cycles of its
       completion and the count is exact.
     - Bench case ``block_time`` in run ``overrun``, which compares every
       count with the Interface chapter's rule while each side's next block
       completes from 7 cycles after a write to 40 before
   * - R4-2
     - Ping number of a ping that lost its starboard block 0 to a hold. The
       header's ping number is taken when that block leaves the engine, so
       the ping's lines carry the number of the ping before.
     - low
     - None in the RTL of releases 1.2 and 1.3, and the behaviour stays open
       for a later change. The Interface chapter, section Line port, states
       the number that both headers carry.
     - Bench run ``overrun``, which judges the number against the model

Release 1.4 compares the layout of releases 1.0 to 1.3 with the Interface
chapter's port table and finds R5-1, which release 1.4 mends in metal only.
R4-1 and R4-2 stay open for a later functional change.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - ``scan_out`` in normal operation. The Interface chapter gives
       ``scan_out[3:0]`` as 0 outside test mode, but the scan stitch joins
       each chain end to its boundary cell's functional input in place of
       the core's constant, so each pad follows its chain's last flop.
       ``scan_out[0]`` toggles at full load and drives the board's 8 pF
       (about 0.76 mW of release 1.3's 43.21 mW). No check saw it: the
       equivalence checks take ``scan_out`` as an inserted port, and the
       testbench runs on RTL, where the port is a constant. On the release
       1.3 netlist the workload run with the ``scan_out`` check fails first
       with ``ERROR 9083447.543 ns: scan_out bit 3 seen as 4'b1000 in
       functional mode, expected 4'b0000``, and every bit is wrong by
       9.91 ms.
     - medium
     - Release 1.4, a metal-only change on the release 1.3 layout: a spare
       multiplexer in each chain passes the chain end only while
       ``test_mode`` is 1 (Floorplan chapter, section Metal-only change of
       release 1.4).
     - ``make eco-scan-out-test`` on the release 1.4 netlist and
       ``make eco-scan-out-test-release``, which must fail on release 1.3's

Release 1.5 closes R4-1 and R4-2 in the RTL and carries the change into the
release 1.4 layout as a functional change (Floorplan chapter, section
Functional change of release 1.5). The failing lines below come from the
patched testbench on the release 1.4 RTL (``make r15-bench-rtl14``). The
plan of the change was reviewed before it was made, and four faults found
there were fixed in the plan. Each has a row of its own.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - As above. With the patched testbench on the release 1.4 RTL the
       ``block_time`` counts fail first with ``block_time: ping 1 block N:
       BLOCK_CYCLES ..., expected ...``, where each expected count is the
       block's own time.
     - low
     - Release 1.5: three timers a side, the newest block's count moving on
       as later blocks complete, and a write measuring the oldest block in
       flight (Interface chapter, section Registers).
     - Patched bench run ``overrun``: case ``block_time`` and the
       ``block_queue`` check, with three blocks of a side in flight, every
       count exact (run R024)
   * - R4-2
     - As above. The patched testbench fails on the release 1.4 RTL with
       ``ping 2's port line carries ping number 1, expected 2`` and the same
       for the starboard line.
     - low
     - Release 1.5: the number is also taken at port block 0's first output.
       A ping that loses both block 0s still carries an earlier number
       (Interface chapter, section Line port).
     - Patched bench run ``overrun`` (both header numbers of every ping)
   * - R6-1
     - Plan fault: a configuration that names a design file while an
       included file sets one too cannot be read, since an included value
       cannot be set again.
     - medium
     - The design file and the final-netlist BIST bench moved out of the
       shared settings into each configuration.
     - ``signoff validate`` on all three configurations, and their runs
   * - R6-2
     - Plan fault: the locked BIST bench and the BSDL rule expect IDCODE
       version 1 and would fail on release 1.5.
     - medium
     - A patched copy of the BIST bench is release 1.5's extra bench, and
       the BIST netlist script and the BSDL rule take their bench and RTL
       folders as variables that default to the frozen ones.
     - Release 1.5's BIST and boundary-register runs and its BSDL
   * - R6-3
     - Plan fault: decap and fill cells carry only supply pins, so the
       sign-off comparison of the layouts does not see those that give way.
     - low
     - The ECO report and the own decap check count them.
     - Frozen check and goals of release 1.5, ECO report, own decap check
   * - R6-4
     - Plan fault: ``ID`` left at 0x524C5001 would leave host software, which
       reaches the chip only over SPI, unable to tell release 1.5 parts.
     - medium
     - ``ID`` reads 0x524C5002 in release 1.5.
     - Patched bench run ``resets`` (``ID after rst_n``)
   * - R6-5
     - Found in run R024: each new clock gate drove the buffers of its flop
       groups over one net of more than 200 um, and the own clock-slew check
       failed with 0.51 ns against 0.35 ns at the slow corner on eight pins
       (``eco15_clkbuf_9/A`` worst). The sign-off command's clock check, at
       the typical corner, passed.
     - medium
     - A ``sg13g2_buf_8`` beside each new gate drives the group buffers
       (Floorplan chapter, section Functional change of release 1.5).
     - Own clock-slew check on release 1.5, every mode and corner (runs
       R026 and R027)
   * - R6-6
     - Found in runs R024 and R025: the change's metal fill left Metal2 under
       the kit's 25% coverage floor (M2Fil.h) in an 800 um window, 24.77%
       with a 10 um halo emptied of fill and 24.83% with only the fill near
       changed shapes taken out.
     - medium
     - The whole 10 um halo is filled again with the release fill's sizes
       at 0.45 um spacing, each element with its space inside the free area
       (25.61% in that window). A first version, with only the element's own
       box inside the free area, passed the sign-off deck but broke the
       kit's extra fill-space rules at seven places (run R026).
     - Sign-off DRC and the kit's extra DRC rules on release 1.5 (runs R026
       and R028)
   * - DR-16
     - Review of the 130 MHz grade's plan: the locked ``overrun`` case was
       planned for block times of 5,400 to 5,720 cycles at 8.474 ns, with
       its BIST holds and ``GATE`` write at fixed sample positions. At
       7.692 ns its generator's schedule check stops with a hold not covered
       by a busy engine, and the testbench run fails with ``STATUS in the
       first hold: ping 1's last block still in the engine``.
     - high
     - Every bench run of the grade at 7.692 ns but ``overrun``, which runs
       at the 8.474 ns its case was planned for; its failure at 7.692 ns is
       shown by ``make g130-overrun-at-grade-period``, and the overrun
       scenario at the grade's ratio is listed as not simulated
       (Verification chapter, section Release 2.0).
     - The grade's bench runs in runs R029 and R030;
       ``make g130-overrun-at-grade-period`` (run R029)
   * - DR-17
     - Review of the 130 MHz grade's plan: ``clk_period`` 8.474 stands in
       the func, mbist and bscan constraint files and in the ``rst_n`` and
       ``irq`` bounds, and the four modes sat in the shared sign-off
       settings, which no configuration can override; editing those files
       would re-synthesize release 1.3.
     - medium
     - ``constraints/g130/`` holds an entry file per mode that takes the
       period from ``constraints/g130/period.sdc`` and reads the release's
       interface files, with the ``rst_n`` and ``irq`` bounds following the
       period (``make g130-constraints-check`` holds them to the release's
       files but for the period). The modes moved into each configuration.
     - ``signoff validate`` of all four configurations; the ``sdc`` check of
       the grade (run R030); release 1.3 to 1.5 DEF hashes equal to R027's
       (run R032)
   * - DR-18
     - Review of the 130 MHz grade's plan: ``signoff run`` alone drops the
       own checks and final-netlist simulations, and with them the only
       check of the BIST read, whose scripts defaulted to 8.474 ns.
     - medium
     - ``make signoff`` of the grade runs the sign-off command, every own
       check and the final-netlist BIST and boundary-register simulations
       with and without SDF at 7.692 ns (period options with the release's
       defaults, each seen to fail on a bench or constraints that ignore
       it), and the kit's extra DRC rules.
     - The grade's own checks and final-netlist simulations (run R030)
   * - DR-19
     - Review of the 130 MHz grade's plan: the mutant bars are met with no
       survivor to spare and the locked bench takes no new test, so a
       timing restructure of drawn logic could fail the mutant check with
       no repair.
     - medium
     - Timing closed by floorplan, placement and clock skew alone (read
       registers at the macro pins, SRAM clocks ahead of their read
       registers); the grade's RTL is release 1.5's files, unrestructured.
     - ``--only coverage,mutants`` on the grade's RTL: 26 of 30 and 14 of
       20, the draw of release 1.5 (runs R029 and R030)
   * - R7-1
     - Found in the grade's first layouts (run R029): a ``scan_out`` gate
       in the RTL ahead of the boundary register fed the chain ends into
       boundary cells 5 to 8, which the equivalence checks found differing
       from the synthesis and the crossings check reported as four unlisted
       clk-to-tck crossings in shift mode; one behind the boundary register
       failed the locked bench's EXTEST run (``EXTEST pattern 1: output
       cell 5 holds 1, pad 0``), since the pattern drives ``test_mode``;
       and a kit cell with tied data inputs in the RTL was a mutant site
       that no RTL bench reaches (25 of 30).
     - medium
     - The grade's scan stitch adds the gate, a ``sg13g2_mux2_1`` beside the
       boundary cell between the chain end and the boundary cell's tied
       core input, as release 1.4's spare did (Floorplan chapter, section
       Release 2.0).
     - Equivalence, crossings and bench of the grade; the ``scan_out`` run
       and scan shift on its final netlist (run R030)
   * - R7-2
     - Found in run R029: with release 1.5's RTL as plain source the
       synthesis drew other cells, and the tree builder clocked the replica
       0.4 ns after its read register; the 6.8 ns read at the slow corner
       missed setup by 0.18 ns after routing.
     - medium
     - Each SRAM's clock pin and its read gate's clock pin hang on one new
       buffer after the tree is built, so the macro clocks ahead of its
       read register; each read register sits in a region in front of its
       macro's data pins.
     - Slack and clocks checks of the grade (runs R029 and R030)
   * - R7-3
     - Found while pointing the boundary-register simulation at the grade:
       its check that ``line_clk`` toggles after the TAP reset read the pad
       records after an earlier loop had removed them, so it never ran in
       releases 1.3 to 1.5. Their logs show ``line_clk`` toggling, so their
       verdicts stand.
     - low
     - The check runs, and a self-test with a 1 us ``clk`` fails on a
       ``line_clk`` that cannot toggle.
     - ``make bscan-selftest``; the grade's boundary-register simulations
       (run R030)
   * - R7-4
     - Found while deriving the grade's budgets: release 1.5's worst path is
       a block timer (+0.660 ns), not the staging read, and would miss by
       0.12 ns at 7.692 ns with release 1.5's placement; the 512-deep
       macros' read is 6.45 to 6.53 ns at the slow corner, not "up to
       6.4 ns"; a comment in the shared clock constraints gives the line
       port's 8.5 ns offset, which holds at 118 MHz only.
     - low
     - The Clocking chapter gives the grade's budgets from the kit's
       Liberty; the shared constraint file stays as it is, since releases
       1.3 to 1.5 read it.
     - Specification, section The 130 MHz grade; the grade's slack per
       path group (run R030)
   * - R7-5
     - Found in the CI trial of commit 7848b9d: the constraint check holds
       placed timing to 5% of the period, and the grade's placement misses
       by 0.59 ns (7.7% of 7.692 ns) on one multiplier path before the
       tree's repair, so ``make ci`` failed.
     - low
     - The grade's copy of the check holds placed timing to 10% of the
       period, and ``make g130-constraints-check-fails`` shows it rejecting
       the same placement timed at 6.5 ns.
     - ``make ci`` (run R031's CI trial)
   * - R7-6
     - Found in run R030: the core is sized by release 1.3's rule from the
       grade's own netlist, so the die is 2,385 um square against release
       1.5's 2,378 um; pad order and pad map are the same, but each pad and
       bond pad sits up to 3.5 um from its release 1.5 place.
     - low
     - Closed in release 2.1: the die side is an input of the grade's
       floorplan (2,378 um, the part's package) and the core follows from
       it (Floorplan chapter, section Release 2.1). Release 2.0 keeps the
       wider die at its commit.
     - ``make g130-pad-map-check`` passes on the final layout (run R036)
       and ``make g130-pad-map-placed`` on the placed one in ``make ci``;
       ``make g130-pad-map-selftest`` fails on a pad moved by 1 um (run
       R034)
   * - R8-1
     - Found in run R035: a root buffer of the BIST clock, an
       ``sg13g2_buf_16`` with no larger size, drove 2.4 mm of wire round
       the bank quad to six branches at 0.441 ns at slow, against 0.35 ns;
       the placement estimate had given 0.14 ns, and the ECO stage only
       sized buffers up.
     - medium
     - The ECO stage splits such a net between a twin for the nearer half
       of its loads and two repeaters towards the farther half (commit
       3e50cb0). A twin alone (0.377 ns) and one repeater (0.452 ns) were
       tried first.
     - Own clock-path transition check in every mode and corner (run
       R036, worst 0.3496 ns)
   * - R8-2
     - Found in runs R035 and R036: the clock pad buffer's net into
       ``u_cg_resampler``'s clock pin reaches 0.3486 to 0.3496 ns at slow,
       0.4 ps within the 0.35 ns target. The ECO stage leaves the clock pad
       buffer as placed, so nothing repairs it if a later layout pushes it
       over the target.
     - low
     - Open: passes in release 2.1, and in release 2.2 the worst clock pin
       is 0.278 ns; the flow still does not repair that net if a later
       layout pushes it over the target.
     - Own clock-path transition check (runs R036 and R040)
   * - R9-1
     - Release 2.1: MBIST loaded with ``CTRL.RUN`` = 0, then SPI reads of the
       twiddle, replica and gain windows while ``done`` is 0 return the March
       data of the moment, and once ``done`` is 1 a write to 0x3005 reaches
       the macro. ``rlp_regs`` refused a window access only with ``RUN`` or
       the engine busy, and the collars block the macros only until
       ``done``.
     - high
     - Release 2.2: ``rlp_regs`` answers 0 and drops the write from the
       grant until the hold is released (``ACCESS_ERR`` only with ``RUN``),
       and the grant waits for a window access in progress.
     - Pin-rules bench, run ``window_during_bist``; fails on release 2.1
       (``make g130-pin-rules-before``)
   * - R9-2
     - Release 2.1: ``CTRL.RUN`` cleared at x[2330] after port block 7 is
       written; the next ping's first port write sets ``LINE_OVERRUN`` and
       header bit 6, because the port line stayed owed with no line to
       clear it.
     - medium
     - Release 2.2: the port line stays unconfirmed until the starboard
       side of its ping is done, and a port write in that state releases it
       without an overrun.
     - Pin-rules bench, run ``ended_ping_overrun``; fails on release 2.1
   * - R9-3
     - Release 2.1: a ping of clipping samples ended by ``CTRL.RUN``; the
       next ping, which clips nowhere, has header bit 3 set, because the
       ping's saturation was cleared only at the starboard side's last
       output.
     - low
     - Release 2.2: the saturation of a ping restarts when the engine takes
       the ping's first block.
     - Pin-rules bench, run ``ended_ping_saturation``; fails on release 2.1
   * - R9-4
     - Release 2.1: MBIST loaded while the engine finishes a complete
       ping's starboard block 8; the hold is granted before the ping's
       search, and once MBIST is left the tracker searches the memories
       that BIST wrote, updates the altitude and sends a port line of BIST
       data.
     - high
     - Release 2.2: a side waiting for its search and a line request that
       has not started are dropped when BIST starts, and the tracker is not
       updated for them.
     - Pin-rules bench, runs ``bist_before_search`` at six load points;
       fails on release 2.1
   * - R9-5
     - First form of the R9-4 mend: MBIST withdrawn a few cycles before the
       grant would come; the controller keeps its hold request for about
       five cycles while it leaves, the hold is granted in that time
       although BIST never starts, and the grant dropped the ping's lines
       and its tracker update.
     - medium
     - The grant is given only while MBIST is still loaded (the
       controller's ``hold_wanted``), and waiting work is dropped when BIST
       starts rather than at the grant.
     - Pin-rules bench, run ``mbist_withdrawn``, which fails on the first
       form (``make g130-pin-rules-review``, run R039)
   * - R9-6
     - First form of the R9-3 mend: pings were told apart by two bits of
       the ping count, so after a clipping ping ended by ``CTRL.RUN`` and
       three more pings ended before any block, the fifth ping's headers
       carried bit 3 again.
     - low
     - Each waiting block carries whether it belongs to the newest ping,
       and the first such block that the engine takes restarts the
       saturation.
     - Pin-rules bench, run ``ended_pings_saturation``, which fails on the
       first form and on release 2.1
   * - R9-7
     - MBIST loaded while a complete ping's starboard search runs: the
       grant waits for the search, which ends and updates the tracker from
       the ping's own data, and the lines, not yet started, are dropped when
       BIST starts. Neither "search and lines finish" nor "both dropped".
     - low
     - Stated as the outcome (Interface chapter, section Collisions): the
       tracker is updated only if the starboard search ended before the
       grant. Holding a started search back would change the line timing
       that the locked overrun case relies on.
     - Pin-rules bench, a ``bist_before_search`` load inside the search
   * - R10-1
     - The 118 MHz grade, releases 1.0 to 1.5, has the four causes of R9-1
       to R9-4 in its RTL, which the tree built apart from release 2.2's
       copies: at 8.474 ns the pin-rules runs fail on release 1.5's RTL and
       on release 1.3's and 1.4's with the first errors of release 2.1.
     - high
     - Release 1.6: both grades build from ``rtl/``, which holds release
       1.5's function with the four mends (release 2.2's copies moved in),
       and the 118 MHz grade is laid out anew with the grade flow at
       8.474 ns. Releases 1.3 to 1.5 are rebuilt at commit 158dff2 only.
     - Pin-rules bench at 8.474 ns, ``make g118-pin-rules`` and ``make
       g118-pin-rules-before`` (run R043); release 1.6's sign-off (run
       R044)
   * - R10-2
     - Release 1.6's first layout left one net breaking the cumulative
       antenna rule on Metal5 (the ``scan_in[0]`` pad's net, ratio 458
       against 200): the router's own repair gave up on it, and the trial
       sign-off's antenna check failed (run R043).
     - high
     - The ECO stage runs ``repair_antennas`` on the routed database
       whenever an antenna is left and lets the router join the diodes,
       moving no other cell; two diodes clear the net. A layout without
       one skips the step (release 2.2's DEF unchanged).
     - Sign-off antenna check, run R044 (0 nets); run R043 (release 2.2's
       DEF rebuilt identical)
   * - R11-1
     - Both grades' GDS as signed off in runs R041 and R044 break the kit's
       TopVia2 width and space rules (TV2.a, TV2.b) on the ``vdd`` rail of
       each of the six VDD pads, the first at (283.060, 1785.820) um: the
       power grid's TopMetal1-TopMetal2 connection drew an array of 33 by 7
       cuts there, over the pad cell's own TopVia2 cuts, which the pad's LEF
       does not show. The kit's decks on a cut of the pad ring find 2,184
       TV2.a and 3,500 TV2.b markers; the sign-off command's DRC reads no
       cut inside a pad and passed both GDS files (run R046).
     - high
     - The power-grid stage takes out every via of the supply nets that
       lies within one pad pin's shapes on both of its layers, which the pad
       cell joins itself (six arrays; the VSS straps' vias onto the flow's
       own TopMetal1 patches stay). The layouts differ from the earlier ones
       in their special nets alone.
     - Own check ``own-pad-ring-drc`` (the kit's main and extra rules on
       the pad ring, cuts in the pads included) in both grades' sign-off,
       failing on the GDS of commit 9aa4c82 (run R046); its self-test
       ``own-pad-ring-selftest`` in ``make ci``

The review also recomputed the following and found them sound:

* the pad count (54 signal and 20 supply pads, 74 in all, with 49 boundary
  cells and one control cell) and the 2,160 um pad-limited edge
* the bank parity mapping, with the operands in opposite banks at stages 0, 4
  and 8
* decimation in frequency followed by decimation in time, with no reorder pass
* the replica word layout against the last forward stage, and the valid
  outputs 0 to 256 of a block
* the cycle totals of 5,587 and 5,843 against 6,041 cycles, with at most 12
  displaced reads
* the 256-deep SRAM read path (about 2.3 ns left) and the 512-deep one (1.1 ns
  or less, which needs a bare output register)
* MISO launched on the rising edge (55 ns), and the sample port (28 ns left)
* the IR drop limit of 1.6% as 2% at 1.25 times the power

For release 1.1 the review recomputed the following and found them sound:

* every gated group loads under exactly the conditions of its former load
  multiplexer, the ``run`` priority of the sample input and the timer's
  ceiling included
* the magnitude pipeline's gate covers its last stage through
  ``stage_valid[4]``, and the gain read lands one cycle before it is taken
* the line-memory gates stay open for the cycle in which the read register
  loads, and BIST opens them
* the flop counts behind the gates outside the resampler, 1,853 in the units
  and 432 in the wrappers' read registers (the resampler's gates were
  reviewed as a plan, before their RTL)
* the gate enables, each from registers through at most a 16-bit compare
* ``test_mode`` opens every gate in ``shift`` and capture, and the other
  modes hold it at 0
* a line-memory word is written while the resampler holds it only in an
  overrun, which ``LINE_OVERRUN`` flags, and the held word is forgotten then
