Verification
============

The top-level testbench ``cinnabar_tb`` drives and observes the chip only at
the ports of ``cinnabar``, which it instantiates once as ``dut``. It was
written from the Interface and Signal processing chapters and compares every
line byte with the reference model's test cases in ``tests/cases``. A run is
selected by ``+test=NAME``; ``+period_ns`` sets the ``clk`` period (8.474 ns
by default). The last line of a run is ``BENCH PASS``, or ``BENCH FAIL`` with
the error count followed by ``$error``. Each run has a watchdog.

Testbench
---------

==================  ===========================================================
module              function
==================  ===========================================================
``cinnabar_tb``     clocks, resets, the runs, register and TAP sequences
``sample_source``   plays ``samples.hex`` on the sample port at a chosen rate
``spi_master``      SPI frames in mode 0, also cut short or with extra edges
``jtag_master``     IEEE 1149.1 state sequences, IR and DR shifts, also paused
``line_monitor``    checks every line byte against ``expected.hex``
==================  ===========================================================

``clk`` starts 1.7 ns after time 0, ``smp_clk`` (50 ns) 3.1 ns and ``tck``
(100 ns) 13.3 ns, so no two clocks share edges. ``spi_sclk`` (100 ns) runs
only inside frames, which start wherever a run places them.

The sample source spreads the four words of a sample period evenly over it:
8 ``smp_clk`` cycles at 2.5 MS/s, 40 at 500 kS/s and 4 at 5 MS/s. Words change
on the falling edge of ``smp_clk``. Between words ``smp_valid`` is low and the
other sample pins carry random values, and ``smp_ping`` is random on words 1
to 3, where the chip must ignore it. ``smp_ping`` comes with the port I word
of the first sample of each ping in the case, and with any extra sample that
a run names (an early ping).

The SPI master samples ``spi_miso`` 1 ns before each rising ``spi_sclk``
edge, which is the value launched on the edge before. A weak driver in the
testbench, switched low and high around each sample, tells a driven
``spi_miso`` or ``tdo`` from high impedance also in a two-state simulator.
Reads check that ``spi_miso`` is released before edge 33 and driven for the
32 data bits. Frames keep ``spi_cs_n`` high for exactly 100 ns between them.

The JTAG master changes TMS and TDI on the falling edge of ``tck`` and
samples ``tdo`` just before the rising edge. It follows the TAP state and
fails a run if ``tdo`` is driven outside Shift-IR and Shift-DR or released in
them.

The line monitor samples on the rising edge of ``line_clk``. It checks that
a line is 2,052 bytes with ``line_start`` on the first only, that
``line_valid`` is low and ``line_data`` 0 between lines, that ``line_clk`` has
a period of four ``clk`` periods and is high for two, that the line outputs
change one ``clk`` period after ``line_clk`` rises, and that ``line_clk`` and
the line outputs are low while ``rst_n`` is low. The first eight mismatching
bytes are printed with ping, side, byte index, expected and seen value.

Every run starts with ``rst_n`` high for 50 ns, so that the chip runs from
whatever state it powered up in, and then asserts ``rst_n`` and ``trst_n``.
A flip-flop behind a closed clock gate is reset in simulation only by the
falling edge of its synchronized reset, which a reset held low from time 0
never gives.

Setup writes each case's ``setup.hex`` over SPI. Memory words already written
with the same value since the last MBIST are not written again, since
``rst_n`` leaves the memories alone. After every case the run checks the
number of lines, then ``FLAGS`` exactly (``PING_DONE``, ``SAT`` when a header
of the case has its saturation bit, and any flag that the run expects),
``PING_COUNT``, ``ALTITUDE`` against the last header, ``STATUS`` idle and
``irq`` low. A write of ones to ``FLAGS`` must then leave it 0, since no event
is left.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - checks
     - rules and findings
   * - ``workload``
     - Case ``workload``: three pings back to back at 2.5 MS/s, each exactly
       2,439 samples, every byte. ``BLOCK_CYCLES`` is printed as ``FIGURE
       block_cycles`` and must be at most 6,000, then cleared by a write.
       ``STATUS`` shows the engine busy and a line active in the window of
       full load. In the last ping, early pings at x[100], at 17 samples
       from x[200], at x[1400] and at x[2438] are used as ordinary words and
       set ``PING_EARLY``; in each of the 17 trials a ``FLAGS`` clear lands
       half a ``clk`` period later than in the one before, and the event must
       never be lost.
     - throughput; Interface, Sample port and Registers (``FLAGS`` event
       wins); DR-1, DR-6, R2-1, R2-4
   * - ``track``
     - Case ``track``: first ping at 500 kS/s, the rest at 2.5 MS/s, every
       byte, so lock, loss, full search and reacquisition are checked
       through headers and lines.
     - Signal processing, Bottom tracker; DR-8
   * - ``cases``
     - Cases ``fullscale_scaled`` and ``fullscale_unscaled`` with ``rst_n``
       between them (header saturation bit and ``FLAGS.SAT``). Case
       ``short``: MBIST loaded and replaced by ``BYPASS`` while starboard
       block x[1153] is in the engine (``STATUS`` shows the engine busy and
       no hold, so BIST never starts), ``rst_n`` at x[1200] (no line,
       ``PING_COUNT`` 0), ``test_mode`` high for 16 ``clk`` cycles in the
       port line (``line_data`` keeps changing, at least twice), ``rst_n``
       in that line (the line ends, no
       further line), ping words at every ``smp_clk`` edge after the release
       while ``RUN`` is 0 (no flag, no ping) and an SPI frame 50 ns after it
       (served), then a whole ping with ``trst_n`` pulses in its samples and
       its line, every byte. ``BYPASS`` survives each ``rst_n``. Case
       ``edges`` after a ping of noise that ``rst_n`` ends, so both staging
       memories hold stale samples.
     - Signal processing, Forward transform and Samples and framing;
       Interface, Resets and Collisions (BIST against functional
       traffic); DR-2, DR-3
   * - ``resets``
     - ``rst_n`` 200 ns and ``trst_n`` 100 ns from the start state. ``rst_n``
       released after each of the 56 edges of a write frame (ignored, the
       next frame served) and in 10 read frames (``spi_miso`` never driven).
       A frame whose first edge follows the release is served. ``rst_n``
       inside a write frame and inside read data. Each reset at its minimum
       alone and all three together, with a frame begun in reset ignored.
       ``rst_n`` in each of 16 ``clk`` cycles after a write and after a read
       is handed to ``clk``, and in each of 10 cycles after a sample word
       crosses to ``clk``.
     - Interface, Resets and Collisions (SPI frame against ``rst_n``); DR-4
   * - ``spi``
     - Reset value and read and write behaviour of every register, unlisted
       addresses, memory windows read back (and not aliased), frames back to
       back with a read of ``ID`` after each, ``spi_cs_n`` high in a frame,
       unknown commands (``spi_miso`` stays released), edges beyond a frame,
       window accesses with ``RUN`` set (dropped, read 0, ``ACCESS_ERR``),
       ``irq`` against ``IRQ_ENABLE`` and W1C.
     - Interface, SPI, Registers and Memory windows; DR-4
   * - ``collisions``
     - ``RUN`` cleared just after port block 1 went to the engine: a window
       write and a window read made while the engine finishes the block are
       dropped (read 0, ``ACCESS_ERR``), and once ``STATUS`` shows the
       engine idle the windows are served and show that the write was not
       made. No line follows. Two pings back to back at 5 MS/s set
       ``BLOCK_DROP`` and still give four well-framed lines (bytes not
       compared), and ``LINE_OVERRUN`` is set exactly when a header carries
       the overrun bit. After ``rst_n`` a ping at 2.5 MS/s gives two lines
       and no drop.
     - Interface, Sample port, Memory windows and Collisions
   * - ``mbist``
     - MBIST loaded while starboard block 0 is in the engine: hold granted,
       ``done`` within 12,000 ``clk`` cycles, all eleven fail bits 0, no line
       and no ping completed while held. ``rst_n`` with MBIST still loaded
       starts nothing (memories kept, ``done`` low). MBIST loaded again
       after another instruction runs within the bound. A third start reads
       ``done`` 0 at once, and ``trst_n`` during that run releases the hold.
       After ``rst_n`` and a reload, case ``short`` matches the model.
     - Interface, Memory BIST and Collisions; DR-2, DR-7, R2-3
   * - ``jtag``
     - ``IDCODE`` after ``trst_n`` and after five TMS-high clocks from
       Shift-DR and Shift-IR, IR capture 0001, ``BYPASS`` for 1111 and eight
       unused codes, IR and DR shifts that stop in Pause-IR and Pause-DR, an
       IR update without a shift (``IDCODE``, from the captured 0001), a
       50-cell boundary register, SAMPLE capture of every input pad and
       EXTEST drive of every output pad (``spi_miso`` with its enable cell)
       over 14 patterns of a binary code, EXTEST holding the
       pads while the core runs, and the pads back to the core after
       ``trst_n``.
     - Interface, JTAG and Boundary register
   * - ``smp_reset``
     - ``rst_n`` of 200 ns at 16 phases from 0.5 to 188 ns after a ping
       word's capture edge, with ``RUN`` set, a word at every ``smp_clk``
       edge and a ping word at every fourth: no ping, flag or line
       afterwards, and the next ping is taken. Then 12 words with three
       ping words taken while ``RUN`` is 0, ``smp_clk`` stopped low across
       ``rst_n`` and ``RUN`` written before it restarts, once with ``clk``
       running and once with ``clk`` stopped as well until the write frame
       has ended: no word from before the reset is taken, ping words at the
       first two ``smp_clk`` edges after the restart are ignored and one at
       the fourth is taken.
     - Interface, Resets (first transfer after the release); Specification,
       Resets (no clock edge is needed to clear a word in the FIFO)
   * - ``overrun``
     - Case ``overrun``: ping 0 at 2.5 MS/s, pings 1 and 2 partly at 5 MS/s,
       with two MBIST holds withdrawn through the TAP before they are
       granted. The first drops ping 2's starboard block 0, and the second
       keeps ping 1's lines waiting until ping 2's port block 0 has written
       word 0, the word that ping 1's port line reads first. Every byte of
       the six lines against the model, given that order, so ping 2's
       headers carry ping 1's number. ``FLAGS`` exactly ``PING_DONE``,
       ``LINE_OVERRUN`` and ``BLOCK_DROP``, the overrun bit in both port
       headers, ``STATUS`` busy in both holds, and the order itself: the
       second hold withdrawn after block 0 can have written word 0 and before
       its last write (from that block's ``BLOCK_CYCLES``), and ping 1's port
       line begun after the withdrawal. The case was made for block times of
       5,400 to 5,720 cycles, and the run fails outside them.
     - Interface, Collisions (block write to a line that the resampler has
       not yet passed, BIST against functional traffic, MBIST withdrawn),
       Sample port (``BLOCK_DROP``) and Line port (ping number of a ping
       without its starboard block 0)
   * - ``overrun``, then case ``block_time``
     - After ``rst_n``, with the memories already written, three pings of
       the ``block_time`` case in bursts at 5 MS/s, 2.7 MS/s on average, so
       that every block after starboard block 0 waits one block time for the
       engine. Counting blocks in completion order, block m + 2 completes
       near the last line-memory write of block m, the one before it on the
       same side, and ``BLOCK_CYCLES`` is cleared after the write of block
       m - 1 and read before that of block m + 1, for 14 pairs a ping. In
       ping 0 each next block completes about 25 cycles after the write, so
       each count is the block's own and gives the write's cycle. Pings 1
       and 2 move each side's completion earlier by at most one ``smp_clk``
       period a pair, from 7 cycles after the write to 40 before, and every
       count must equal the Interface chapter's: the block's own count while
       the completion follows the write, the cycles from the completion to
       the write while it precedes it, and never 0. Every byte of the six
       lines against the model.
     - Interface, Registers (``BLOCK_CYCLES`` above 2.5 MS/s) and Sample
       port (block completion)

The ``block_time`` pings need no tolerance. A completion's cycle follows
from the capture of the block's last word by the rule of the Interface
chapter, section Sample port, which a simulation meets without the extra
cycle that silicon can add. The engine takes the same cycles from starboard
block 0's completion to each write in every ping, because no sample of a
side is written while a block of that side loads, and pings 1 and 2 start
so that their starboard block 0 completes a multiple of four cycles after
ping 0's, keeping the phase of the line memory's write slots. Each of their
writes is therefore ping 0's, moved by that difference. A write predicted
from the engine's period of 5,548 cycles alone would be up to one slot
period (4 cycles) off, because the last write of a block waits for its slot
for a time that depends on the block's base. The case was planned for that
period and fails if a next block of ping 0 completes outside 1 to 34 cycles
after the write. Each ping repeats the same 512 samples a side, so a block
that waits while its oldest samples are overwritten loads the same values,
and its generator, ``tests/cases/block_time/make_case.py``, takes the
memory words of the ``overrun`` case, which the run then writes only once.
The walk reaches starboard counts of 3, 6 and 7 cycles and port counts of 1
and 4, and its largest step is 43.6 ns.

The ten runs of release 1.2 took 58 s together on an idle machine (the
sign-off command's bench stage at commit 5c1270f), over the command's note of
40 s, since the simulator covers about 1.4 ms of simulated time a second and
``overrun`` spends 10 of its 12 ms in the SPI setup of its memories. The
``block_time`` case adds about 3 ms of simulated time and 2 s to
``overrun`` (2.05 s from its load to the run's end, timed on the run's
printed lines). In run R019 the ten runs took 78 s beside the rest of the
sign-off run. Whole-bench times on this host varied by more than the case's
2 s between repeats, so no idle total is given for release 1.3. Meeting 40 s
would need shorter runs.

Final-netlist simulations
-------------------------

Two simulations run on the routed netlist with the kit's cell, pad and SRAM
models, at zero delay and with the SDF of the final layout at the slow corner
(maximum delays) and the fast corner (minimum delays). ``flow/write_sdf.tcl``
writes each SDF from the final DEF, that corner's SPEF and Liberty and the
``func`` constraints, and fails on any SPEF net that the layout lacks. With
SDF, every timing check of the cell models is written to a table. They run in
``make signoff``, not in CI, since they need the final layout.

Boundary register
~~~~~~~~~~~~~~~~~

``scripts/bscan_netlist.py`` takes every expectation from the BSDL of the die
(TAP pins, opcodes, register lengths, IDCODE and the cell of every pad). A
bench written from the netlist's ports drives every input pad, watches every
output pad at the chip's ports and drives the TAP at 10 MHz. The last line is
``bscan_netlist: PASS``, or ``bscan_netlist: FAIL`` with the number of missed
checks.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - step
     - checks
   * - TAP reset
     - IDCODE selected after ``trst_n``, 0x1C1AB001 (0x2C1AB001 from release 1.5), 32 bits
   * - every opcode
     - IR capture 0001 and the length of the selected register (BYPASS 1,
       IDCODE 32, boundary 50, BIST 12)
   * - SAMPLE
     - every input pad captured at 0, at 1 and in two alternating patterns
   * - PRELOAD
     - with the core in reset the output pads stay at the core values, and
       EXTEST then drives the preloaded values
   * - EXTEST
     - a walking one and a walking zero over all 50 cells, then all zeros and
       all ones, at the output pads and in the input cells
   * - return
     - pads held while the core is reset and runs, back at the core after
       SAMPLE is loaded and after ``trst_n`` (``line_clk`` running)

The 102 EXTEST patterns put each of the 49 pads with cells at 0 and at 1,
tell every pair of them apart and give each of the 41 neighbouring pairs on
the ring both 01 and 10, so a stuck pad, a swapped pair or a short between
neighbours is seen. The script checks this property of its patterns before it
simulates. The pairs among ``tck``, ``tms``, ``tdi`` and ``tdo`` are covered
by the TAP itself. With SDF, a timing violation in the TAP or the boundary
register after the first TAP reset fails the run; violations in the core,
where the patterns move clock, reset and data pads together, are counted
only. The ``clk`` pad's own cell is the exception while the bench runs the
core clock: its capture then samples a free-running clock, which no timing
can hold and no check reads, so its violations are printed and not counted
(run R040 met one, 10 ps short of setup, in the capture with the core in
reset). ``make bscan-selftest`` shows the run failing on a BSDL with two input
or two output cells swapped, on a crash, an unread line and a time-out.

Memory BIST
~~~~~~~~~~~

Memory BIST runs on the routed netlist, through the TAP as a
tester runs it. The testbench ``bist_netlist_tb`` instantiates ``cinnabar``
and reuses ``jtag_master`` and ``spi_master``. Every SRAM macro is replaced
by ``tb/sram_fault_model.sv``, a behavioural model with the kit model's
module names and ports that can hold one cell fault.

A run asserts ``rst_n`` and ``trst_n`` as ``cinnabar_tb`` does, loads MBIST,
and polls bit 0 of the BIST register until ``done`` reads 1. It then reads the
register twice, and leaves BIST in the order of the Interface chapter,
section Memory BIST: IDCODE is loaded and read, ``rst_n`` is pulsed, and
``ID`` and ``STATUS`` (hold released) are read over SPI. The first two words
of the twiddle, replica and gain windows must then hold the checkerboard that
the last March element leaves (0xAAAAAAAA and 0x55555555, masked to the
memory's width), which shows that the collars wrote the background that they
compared against. Last, the first and the last word of each window are
written and read back; ``+reload_words=N`` reloads N words of each window
instead. With a fault injected, the background and the read-back are
printed but not judged.

Fault model
^^^^^^^^^^^

A fault is placed in every model instance whose path contains
``+fault_inst`` (``.`` stands for the netlist's ``/``, so one name serves RTL
and netlist), at word ``+fault_addr`` and bit ``+fault_bit``. Each armed
instance prints a ``FAULT armed`` line.

===========  ==================================================================
kind         fault
===========  ==================================================================
``sa0``      the cell reads and stores 0
``sa1``      the cell reads and stores 1
``tf_up``    the cell cannot change from 0 to 1
``tf_down``  the cell cannot change from 1 to 0
``cf_in``    a transition of the aggressor inverts the victim
``cf_id``    a transition of the aggressor writes ``+fault_value`` into the victim
``cf_st``    the victim holds ``+fault_value`` while the aggressor holds
             ``+fault_state``
===========  ==================================================================

The aggressor is word ``+fault_aggressor_addr``, bit
``+fault_aggressor_bit`` (by default the neighbouring word, same bit), and
``+fault_direction`` (``up`` or ``down``) chooses the transition that
sensitizes ``cf_in`` and ``cf_id``. March C- detects all of these faults.

Runs
^^^^

``scripts/bist_netlist.py`` builds the runs, starts them in parallel from one
compile, and prints a table and one verdict line. A run passes when the bench
passes, ``done`` reads 1 within 12,000 ``clk`` cycles of Update-IR, exactly
one fault is armed when one is asked for, and the fail bits are exactly those
of the memories expected to fail. A crash, a timeout or a missing result line
fails the run.

==========================  =====  ==============================================
runs                        count  faults
==========================  =====  ==============================================
fault-free                  1      none, all fail bits 0
each memory                 44     ``sa0``, ``sa1``, ``tf_up`` or ``tf_down``, and
                                   one of ``cf_in``, ``cf_id``, ``cf_st``, at cells
                                   spread over the array
first and last words        18     ``u_stage_port`` (deepest), ``u_replica``
                                   (widest) and ``u_tvg`` (smallest): stuck-at,
                                   transition and coupling faults in words 0 and
                                   the last, bits 0 and the last
==========================  =====  ==============================================

With SDF the fault-free run and ``u_replica_last_sa0`` are repeated at the
slow corner (maximum delays) and the fast corner (minimum delays). The
scan-data checks of the scan flops are taken out of a copy of the SDF,
because ``scan_en`` is held low and the scan input of some ``smp_clk`` flops
comes from a lockup latch of a ``clk`` chain. Any other timing check after
the first ``rst_n`` release fails the run, except those of synchronizer first
stages and of the BIST register, which sample another clock domain by intent.
The kit's SRAM Liberty has no arc from ``A_BIST_CLK`` to ``A_DOUT``, so the
SDF carries none, and the simulator would change the BIST read data at the
BIST clock's edge. In release 1.0 they took the ``A_CLK`` arc, since
``A_CLK`` had an edge within 0.1 ns of every ``A_BIST_CLK`` edge. In release
1.1 the read data registers of the 512x64 wrappers, behind their own gates,
take their clock about 0.1 ns after the macros' BIST clock, and with the
fast corner's SDF they took the word of the same edge (run R012). The
simulation's copy of the SDF therefore repeats every ``A_CLK`` to ``A_DOUT``
arc from ``A_BIST_CLK``, since the two reads share the array and its output
stage. Static timing still cannot judge that path.

=====================  =============================================================
make target            what it runs
=====================  =============================================================
``final-bist``         the 63 runs at zero delay on ``$(FINAL_DIR)/cinnabar.v``
``final-bist-sdf``     two runs at each of the slow and fast corners, on the SDF of
                       ``$(FINAL_SDF_DIR)``
``bist-selftest``      on the RTL: a wrong expected fail bit, an expected fail with
                       no fault injected, an unknown memory name, a crashed and a
                       hung simulator must each fail, and two good runs pass
``bist-sdf-selftest``  the slow corner at a 6.4 ns ``clk`` period must fail on its
                       setup violations
=====================  =============================================================

Scan outputs in normal operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench runs on the RTL, where ``scan_out`` is a constant, so it
cannot see what the scan stitch does to the port. A third final-netlist
simulation runs the ``workload`` test with a check patched into a copy of
the bench: from the first release of ``rst_n``, ``scan_out[3:0]`` must be 0
at every rising ``clk`` edge while ``test_mode`` and ``scan_en`` are 0. On
the release 1.3 netlist it fails (``ERROR 9083447.543 ns: scan_out bit 3
seen as 4'b1000 in functional mode, expected 4'b0000``, with all four bits
wrong by 9.91 ms), and on the release 1.4 netlist it passes. The Own
sign-off checks chapter gives its targets and limits.

Figures
-------

The ``workload`` run prints ``FIGURE block_cycles`` (``BLOCK_CYCLES`` after
the three pings) and two windows for the power figures. The idle window runs
from 1 us after the first ping starts to its starboard sample x[382], while
the engine waits for its first block and no line is sent. The window of full
load runs from the completion of the second ping's starboard block 0 to the
last byte of the first ping's starboard line, so it lies within one block
and inside a line.

=====================  ================================================
figure                 meaning
=====================  ================================================
``block_cycles``       largest block time in ``clk`` cycles, at most 6,000
``idle_start_ns``      start of the idle window
``idle_end_ns``        end of the idle window
``full_start_ns``      start of the window of full load
``full_end_ns``        end of the window of full load
=====================  ================================================

Limits
------

Some logic cannot be reached from the ports in a functional simulation, and
the testbench does not try:

* The compare and fail logic of the memory collars, with the kit's memory
  models, which hold no faults. ``bist_netlist_tb`` reaches it with one
  injected fault at a time, on the RTL as an extra bench of the sign-off
  command (counted for coverage and mutants, but not at a release) and on
  the final netlist.
* Most ``test_mode`` = 1 paths (clock muxes, clock-gate test enables and the
  reset bypass), which the scan shift simulation of the stitched netlist
  exercises. Only the line port's output clock mux is checked in the
  ``cases`` run, where ``test_mode`` is raised for 16 ``clk`` cycles inside a
  line and the bytes must keep moving.
* Two block times ending in the same cycle, since the engine finishes one
  block at a time, and the miss counter's stop at 255, which needs more pings
  than a run can afford.
* ``BLOCK_CYCLES`` above 2.5 MS/s with a next block completing in the very
  cycle of the write, which no point of the ``block_time`` walk hits, and
  with blocks that are replaced while they wait, where the count of the
  ``overrun`` case is read but only bounded.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic. At a release only this testbench counts. Releases 1.2 and 1.3 keep the
RTL of release 1.1. With the ``overrun`` and ``smp_reset`` runs the bench of
release 1.2 caught 25 of 30 over all modules (83.3%, against 85%) and 14 of
20 in control logic (70%, the bar) in run R018. The ``block_time`` case of
release 1.3 catches the block-time mutant as well, and the bench meets both
bars with 26 of 30 (86.7%) and 14 of 20 (run R019), so the mutant check has
left the pending list. The table gives the verdict on every survivor of
release 1.1 (run R014).

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - draw
     - mutant
     - verdict
   * - all
     - ``u_resampler``: the port side keeps its held line-memory word after a
       write to it
     - Caught by ``overrun``, where ping 2's port block 0 writes word 0 while
       ping 1's port line waits to read it first. Bytes 4 to 7 of that line
       differ from the model.
   * - all
     - ``u_reset_smp``: the synchronizer's second flop without its reset
     - Caught by ``smp_reset`` with ``clk`` and ``smp_clk`` stopped across
       ``rst_n``. The sample side keeps its FIFO write pointer through the
       reset, the clk side replays the last 12 words once ``RUN`` is set, and
       ``STATUS`` shows a ping active before any ping word follows the reset. With ``clk``
       running across the release the replayed words arrive while ``RUN`` is
       still 0 and are discarded, so the 16 phase trials and the trial with
       ``smp_clk`` alone stopped pass with the mutant.
   * - all
     - bank 1 collar: BIST address bit 7 inverted
     - No test can show it. It permutes the March order inside a fault-free
       macro, and the bench can neither reach into ``dut`` nor replace the
       macro model to inject a fault. ``bist_netlist_tb`` injects faults, but
       as an extra bench it does not count at a release.
   * - all
     - ``u_regs``: bit 3 of the port block time stuck at 1 in the comparison
       of the two sides
     - Caught by case ``block_time`` in ``overrun``. Both sides' block ends
       come from one pop of the magnitude unit's queue, so at most one
       side's time is shown in a cycle, and the stuck bit then changes the
       result only for a starboard time under 8 cycles, which the timer
       restart above 2.5 MS/s gives when the next starboard block completes
       just before the write. The walk reaches starboard counts of 3, 6 and
       7 cycles, and the mutant reads 0 at each:
       ``ERROR 13578007.585 ns: block_time: ping 1 block 6: BLOCK_CYCLES is
       0 after a written block``.
   * - all
     - ``u_line_stbd``: read data register without its reset
     - No test can show it. After a reset or BIST the resampler holds no
       word, so its first use follows a read that loads the register, and
       the tracker and the collar take read data only after their own reads.
   * - all
     - bank 0: ``read_load`` stuck at 1 through its BIST term
     - No test can show it. The macro's output changes only on a read, and
       the register loads after every read, so a load in every cycle copies
       the same word. It differs only between a reset and the first read,
       when nothing takes bank 0's data.
   * - all
     - read crossbar: low replica half without its reset
     - No test can show it. The half is loaded with the coefficient register
       in the fused stage before the butterfly uses either, and a reset
       clears the sequencer, so every fused stage reloads it.
   * - control
     - ``u_spi``: the request's write bit inverted at edge 23
     - No test within the specification can show it. The mutant bit toggles
       at every SCLK edge after 24. ``clk`` takes a read request within three
       of its periods of the toggle at edge 24, which the Interface chapter's
       ratio of at least five ``clk`` periods an SCLK period places before
       edge 25, and the 32 toggles of a write frame cancel before edge 56.
       Release 1.2 named a failure of the ``spi`` run on it with ``clk`` at
       34 ns, but that trial showed nothing: the original chip fails the run
       from 32.5 ns on as well, at its first check of ``STATUS`` after reset,
       because the bench's power-on reset then falls before the second
       ``clk`` edge.
   * - control
     - ``u_magnitude``: first-ping flag without its reset
     - No test can show it. The flag can differ only while the clk side is
       held in reset, where its only reader, the tracker's line number load,
       is held as well, and it clears at the first clock edge in reset. A
       trial with ``rst_n`` pulses 0.5 to 5.5 ns after each flag pulse saw 3
       cycles of difference in reset and none outside it.
   * - control
     - read crossbar: replica gate enabled by ``load`` alone
     - No test can show it. The low replica half is clocked more often with
       the same data, which costs power only.
   * - control
     - ``u_sequencer``: staging side stuck at 0 on a take
     - No test can show it. The register changes only while the engine is
       idle, and the next take reloads it, while every reader acts only
       during a staging read, a replica read or an output.
   * - control
     - ``u_tracker``: ``state == UPDATE`` inverted in the line-detected flag
     - No test can show it. The header flags are then latched one cycle
       earlier, when the detection and full-search flags are the same, and
       the saturation flag changes only at the end of a later ping's last
       starboard block, at least 57,600 cycles after a search.
   * - control
     - ``u_tracker``: clock request stuck at 1
     - No test can show it. It costs power only.

Four kinds of test were tried against the survivors, each on a bench built
from the mutated RTL with every mutant selectable at run time:

1. Pin-level runs at and beyond the sustained rate: the ``overrun`` run,
   which caught the resampler mutant, and a probe of the block times in the
   5 MS/s overrun case for the block-time comparison, which showed no count
   under 8 cycles but the timer restart of the Interface chapter.
2. Resets against the ``smp_clk`` phase and with clocks stopped (the
   ``smp_reset`` run), which caught the synchronizer mutant and none of the
   lost resets or the ``read_load`` term.
3. Resets in mid-traffic, at one sixth to five sixths of a block time after
   a starboard block completed and at byte 1,000 of a starboard line, each
   followed by a whole ping without reloading the memories and compared with
   the model. All four reset and load mutants passed, and the trial, at 21 ms
   of simulated time and 24 s, was not kept. Besides these, the SPI mutant was
   run at slower ``clk`` periods, and the sequencer and tracker mutants in
   lockstep with the original chip through all runs (0 output mismatches
   against 798,887 and about 2.8 million cycles of internal difference), with
   an unbounded proof on a copy of the sequencer that its register equals the
   original's whenever the engine is busy. Those copies used hierarchical
   references and are not part of the repository.
4. ``BLOCK_CYCLES`` against the timer restart above 2.5 MS/s (case
   ``block_time``), which caught the block-time mutant and, run against the
   other nine survivors, none of them.

The sign-off command's bounded proof (eight time frames) leaves these
survivors undecided, since most need a whole block to act. Assertions in the
RTL do not help, because the command builds each mutant from the RTL as its
synthesis front end reads it, without assertions.

Release 1.0's bench caught 26 of 30 and 15 of 20 of its draw, after the
``test_mode`` check of the line port's clock mux was added to ``cases``.
Release 1.1 moved the draw with its register clock gates and line-memory read
reuse, and the bench, then locked, caught 23 of 30 and 14 of 20 (run R012).

Release 1.5 bench
-----------------

Release 1.5 keeps ``tb/`` and the bench cases locked and judges its RTL with
a patched copy of the testbench (``eco/r15_tb.patch``) and of the BIST bench
(``eco/r15_bist_tb.patch``), built by ``make r15-tb`` into
``build/cinnabar_r15/tb``, with the cases of ``tests/cases`` and release
1.5's ``overrun`` case (``eco/cases/overrun``, ping 2's header numbers 2) in
``build/cinnabar_r15/cases``. Each changed line of the patch gives its
reason, and no check is removed or loosened.

* ``ID`` and IDCODE are expected as 0x524C5002 and 0x2C1AB001.
* ``block_time`` expects every block's own count in pings 1 and 2 as well,
  where the next block of the side completes before the write.
* ``overrun`` judges both header numbers of every ping against the ping's
  own number, clears ``BLOCK_CYCLES`` before its reference reading, and
  ends with ``block_queue``: one side's words alone, at one word an
  ``smp_clk`` edge, bring blocks of that side about 3,033 cycles apart, so
  that in the second ping a third block completes 3 or 4 cycles before the
  first one's last write while the second is already in the engine. Every
  count is judged exactly against the write cycles that the first ping's
  readings give, on the port side and then the starboard side. The sample
  data overrun the staging ring there, so no line is judged.

``make r15-bench-rtl14`` runs the patched bench on the release 1.4 RTL and
passes only if it fails with each new check's line, among them ``ID after
rst_n of 200 ns: register 0x0000 reads 0x524c5001, expected 0x524c5002``,
``ping 2's port line carries ping number 1, expected 2`` and ``block_time:
ping 1 block 5: BLOCK_CYCLES 1, expected 11088``. With the third timer's
valid hold stuck at 0 (the one new survivor of the first draw)
``block_queue`` fails with ``ping 1 starboard block 1: BLOCK_CYCLES 3556,
expected 7368``. On the release 1.5 configuration the bench catches 26 of
30 mutants over all modules and 14 of 20 in control logic, covers 99.5% of
lines and 98.9% of branches, and its ten runs take 97 s beside the rest of
the run (R027; 110 s in R024).

Release 2.0: the 130 MHz grade
------------------------------

The 130 MHz grade is judged by release 1.5's bench unchanged: the testbench
copies of ``make r15-tb`` and the cases of ``make r15-cases``, named in the
grade's design file and run through its sign-off configuration. Every run
has ``clk`` at 7.692 ns except ``overrun``, which keeps the 8.474 ns that its
case was planned for. The design file gives that run as ``+test=overrun
+period_ns=8.474``. The sign-off command appends ``+period_ns=7.692`` and the
testbench takes the first match, so the run's command line reads
``+test=overrun +period_ns=8.474 +period_ns=7.692``, and the bench check
reports that the runs applied 7.692 and 8.474 ns to ``clk``.

Overrun at the grade's period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``overrun`` case places its two MBIST holds and its ``GATE`` write at
fixed sample positions, chosen so that every block time from 5,400 to 5,720
cycles of 8.474 ns gives the same lost blocks and the same order of block
writes and line reads. At 7.692 ns the same cycles end about 9% sooner
against the samples, and that schedule no longer holds. The case's
generator, with its ``clk`` period set to 7.692 ns in an interactive session
(its file is locked and stays as it is), stops with ``make_case: FAIL at a
block time of 5400 cycles, a hold is not covered by a busy engine``.

``make g130-overrun-at-grade-period`` shows the failure in the testbench. It
writes a trial design file without ``+period_ns=8.474`` and a configuration
naming it into ``build/cinnabar_g130/trial``, runs the design and bench
checks, and passes only if the design check and the other nine runs pass and
the first error of ``overrun`` is the one below. The first hold is granted at
once, since the engine has already finished ping 1's last block (``STATUS``
0x0a is ping active and BIST hold granted):

::

    ERROR 10859153.100 ns: STATUS in the first hold: ping 1's last block still in the engine: register 0x0002 reads 0x0000000a, expected 0x00000001 (mask 0x00000001)

The run ends with 15,638 errors, in the line bytes, ``FLAGS`` and
``ALTITUDE`` of the case and in cases ``block_time`` and ``block_queue``,
whose sample schedules were planned at 8.474 ns as well. The target's
judging step (``make g130-overrun-at-grade-period-judge``) was seen to fail
on the grade's own bench result, where ``overrun`` passes at 8.474 ns, and
on a copy of the trial's log without the line above.

The overrun scenario at the grade's ratio of ``clk`` to ``smp_clk`` is
therefore not simulated: a block write to a line that the resampler has not
yet passed, MBIST withdrawn before its grant, ``BLOCK_DROP``, the ping number
of a ping without its starboard block 0, and the ``BLOCK_CYCLES`` walk above
2.5 MS/s of cases ``block_time`` and ``block_queue``, which run inside
``overrun``. These are simulated at the 118 MHz ratio only. No run supplies
samples at 2.75 MS/s either. The workload runs at 2.5 MS/s as before, and its
block time in cycles is the figure that bounds the grade's rate.

Figures
~~~~~~~

Run R029 (``signoff run signoff/cinnabar_g130.toml --only
lock,design,bench,coverage,mutants``, on the grade's RTL from commit
eeb761e on, release 1.5's files alone): lock, design and all ten runs pass.

========================  ============================  ============================
figure                    130 MHz grade (R029)          release 1.5 (R027)
========================  ============================  ============================
``block_cycles``          5,572                         5,573
idle window               8,885,228 to 9,037,028 ns     8,885,230 to 9,037,030 ns
window of full load       10,012,928 to 10,031,397 ns   10,012,900 to 10,048,900 ns
ten runs together         113 s                         97 s
========================  ============================  ============================

The release 1.5 windows are the recorded figures, rounded to six digits.
The runs are over the command's note of 40 s, so the mutant check takes
about 13 minutes on the whole machine.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

========================  =======================  =======================  ==========
figure                    130 MHz grade (R029)     release 1.5 (R027)       bar
========================  =======================  =======================  ==========
lines                     99.5% (1,778 of 1,787)   99.5% (1,778 of 1,787)   90%
branches                  98.9% (725 of 733)       98.9% (725 of 733)       90%
mutants, all modules      26 of 30                 26 of 30                 26 of 30
mutants, control logic    14 of 20                 14 of 20                 14 of 20
========================  =======================  =======================  ==========

The grade's RTL is release 1.5's, and so are the draw and the survivors: 1,
12, 13 and 23 over all modules, 90, 92, 96, 103, 108 and 109 in control
logic. The Mutants section gives their reasons:

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - mutant
     - place and change
     - verdict
   * - 1 (all)
     - bank 1 collar: ``bist_address[7]`` inverted
     - It permutes the March order in a fault-free macro.
   * - 12 (all)
     - ``u_line_stbd``: read data register without its reset
     - Every use follows a read that loads it.
   * - 13 (all)
     - bank 0: ``bist_read`` stuck at 1 in ``read_load``
     - Reloading the register copies the same word.
   * - 23 (all)
     - read crossbar: ``replica_low`` without its reset
     - Every fused stage loads it before use.
   * - 90 (control)
     - ``u_spi``: ``request_write`` inverted at edge 23
     - Not visible at the SPI to ``clk`` ratio of the specification.
   * - 92 (control)
     - ``u_magnitude``: ``ping_first`` without its reset
     - It differs only while its reader is held in reset.
   * - 96 (control)
     - read crossbar: replica gate enabled by ``load`` alone
     - Power only.
   * - 103 (control)
     - ``u_sequencer``: ``stg_rd_side`` stuck at 0 on a take
     - The next take reloads it before any reader acts.
   * - 108 (control)
     - ``u_tracker``: ``state == UPDATE`` inverted for ``line_detected``
     - The flag is latched while its source is stable.
   * - 109 (control)
     - ``u_tracker``: clock request stuck at 1
     - Power only.

Earlier forms of the scan_out gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two earlier forms of the grade's RTL carried the ``scan_out`` gate as a kit
cell, and both were judged in run R029. With the gate in the core (commit
9f39dd6) the bench passed, but the mutant check missed its bar over all
modules with 25 of 30: mutant 30 fell on the gate's select pin, which no RTL
bench can show, since both data pins of the cell were tied low there. With
the gate between the boundary register and the pad (commit 8e7d79d) the
``jtag`` run failed, because EXTEST drives ``test_mode`` from its pattern
and the gate then took ``scan_out`` from the tied chain end::

    ERROR 159763.300 ns: EXTEST pattern 1: output cell 5 holds 1, pad 0

The grade's scan stitch now adds the gate in the layout (design review
R7-1), and the RTL is release 1.5's.

Release 2.1 keeps the grade's RTL, bench, design file and draw: run R036
gives 26 of 30 and 14 of 20 mutants caught, coverage 99.5% of lines and
98.9% of branches, and the block at 5,572 cycles, the same as run R030.

Releases 1.6 and 2.2: the pin-rules bench
-----------------------------------------

Releases 1.6 and 2.2 mend four rules of the Interface chapter that releases
1.0 to 1.5, 2.0 and 2.1 break (design review R9-1 to R9-4, R10-1). The locked bench stays as it is, so
the rules have a bench of their own, ``pin_rules_tb``, written from the
Interface chapter around the grade's ``cinnabar`` with the locked bench's
sample source, SPI and JTAG masters and line monitor. A run is selected by
``+test=NAME`` and ends with ``PIN RULES PASS NAME`` or ``PIN RULES FAIL``.
Two cases in ``tests/cases/pin_rules``, written by the reference model
(``generate.py``), give the expected lines: ``bottom`` (an echo at slant 860
port and 862 starboard, detected at 854 and 856) and ``quiet`` (amplitude 200,
no clip and no detection). Every run loads the twiddle, replica and gain
tables as the Integration chapter's bring-up does.

==========================  ===================================================
run                         what it checks
==========================  ===================================================
``window_during_bist``      window reads while BIST runs and after ``done``
                            return 0, a write is lost, ``ACCESS_ERR`` stays 0,
                            and with ``CTRL.RUN`` = 1 an access sets it
``ended_ping_overrun``      ``CTRL.RUN`` cleared at x[2330], after port block 7
                            is written, then a whole ping: no ``LINE_OVERRUN``,
                            no ``irq``, header bit 6 clear, no line and no
                            ``ALTITUDE`` change from the ended ping
``ended_ping_saturation``   a clipping ping ended at x[900], then a quiet ping
                            with ``FLAGS`` cleared: headers 0x10 and 0x90,
                            ``FLAGS.SAT`` set by the first
``ended_pings_saturation``  as above with three pings ended before any block
                            between the two
``bist_before_search``      MBIST loaded 5,517 clk cycles after starboard block
                            8 completes, and at 3,000, 5,600 (inside the
                            starboard search), 6,600, 14,000 and 21,000: no
                            line starts after the grant, the tracker changes
                            only by the ping's own search, nothing after the
                            hold is released
``mbist_withdrawn``         MBIST withdrawn in steps of one clk round the point
                            where the hold would be granted: the ping keeps
                            both exact lines and its update until BIST starts
==========================  ===================================================

``mbist_withdrawn`` moves the TAP pins by a delay of a fraction of a ``tck``
period, so that Update-IR steps by one ``clk``. Each point is a fresh first
ping after ``rst_n``, placed from the end of starboard block 8 that
``BLOCK_CYCLES`` gives.

``make g130-pin-rules`` runs the eleven runs four at a time (about 45 s) on
the tree's RTL at 7.692 ns, and ``make g118-pin-rules`` runs them at
8.474 ns, the 118 MHz grade's period (release 1.6). ``make
g130-pin-rules-before`` and ``make g118-pin-rules-before`` take the mends out
of the tree's RTL (``tests/cases/pin_rules/mends.patch``, written by ``make
g130-pin-rules-mends-patch`` from the commits before and after the mends, is
applied in reverse, which gives release 1.5's RTL, the RTL of releases 2.0 and
2.1 too) and pass only if each run fails at that grade's period with its
expected first error, which is release 1.5's fault:

::

    window_during_bist: read of 0x2003 during BIST, done 0 returns 0xffffffff, expected 0x00000000
    ended_ping_overrun: irq rose: LINE_OVERRUN, the only enabled flag, set after a ping ended by clearing CTRL.RUN
    ended_ping_saturation: ping 1 port header byte 0 reads 0x18, expected 0x10
    ended_pings_saturation: ping 4 port header byte 0 reads 0x18, expected 0x10
    bist_before_search: line_start with header byte 0x30, after the hold was granted

The loads at 3,000 and 5,600 fail on release 1.5's RTL as the first does, at
both periods, and those at 6,600, 14,000 and 21,000 pass there, since the
lines have started by then. ``mbist_withdrawn`` is left out: release 1.5 keeps
the ping whole up to the grant. The four targets are in ``make ci``.
Releases 1.3 and 1.4 have the same four causes in their RTL: in run R043
the five runs, made by hand at 8.474 ns on release 1.5's RTL with
``eco/r15_rtl.patch`` taken out again, failed with the same first errors; no
target repeats that. ``make g130-pin-rules-review`` holds
``mbist_withdrawn`` and ``ended_pings_saturation`` to their failure on a
first form of the mends (design review R9-5 and R9-6), given by hand as
``PIN_RULES_REVIEW_RTL`` and run in run R039.

The bench cannot see when the tracker updates: it reads the tracker's state
with ``STATUS`` when the grant first shows, about 850 clk cycles after it.
The chapters give no delay from Update-IR to the hold request, so the run
assumes two ``clk`` cycles for the instruction to cross.
