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
     - IDCODE selected after ``trst_n``, 0x1C1AB001, 32 bits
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
only. ``make bscan-selftest`` shows the run failing on a BSDL with two input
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
``bist-sdf-selftest``  the slow corner at a 6.8 ns ``clk`` period must fail on its
                       setup violations
=====================  =============================================================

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
* A ``smp_clk`` reset synchronizer whose second flop misses the asynchronous
  assertion. The sample side is then reset at its next ``smp_clk`` edge, and
  the words that it still holds reach the clk side only while ``RUN`` is 0,
  so the ports show no difference.
* Two block times ending in the same cycle, since the engine finishes one
  block at a time, and the miss counter's stop at 255, which needs more pings
  than a run can afford.

Mutants
-------

After the BIST collar moved into its own module, the sign-off command's
default draw changed, and the bench caught 25 of 30 mutants in the draw over
all modules, one short of the bar. The survivor on the line port's output
clock mux (its test clock input stuck at 1) was answered with the
``test_mode`` check of the ``cases`` run, and the bench now catches 26 of 30
(86.7%) and 15 of 20 in control logic (75%), by its own runs alone. The
survivors of that draw are left as they are:

* A BIST address bit of one bank collar inverted, which permutes the March
  order inside the macro, so a fault-free memory and every injected fault
  read the same.
* ``read_load`` of one bank stuck at 1 through its BIST term, which reloads
  the read data register only with data that no reader takes.
* A bit of the port block time stuck in the comparison of the two sides,
  which shows only when both sides finish a block in the same cycle.
* The second stage of the ``smp_clk`` reset synchronizer without its reset,
  as in the limit above.
* In control logic: the SPI request's write bit inverted at edge 23, the
  magnitude unit's first-ping flag without reset, a case item of the
  resampler's lower product, the sequencer's staging side stuck at 0 on a
  take, and the tracker's line-detected condition inverted. These are
  weaknesses of the bench that a longer or more varied run could reach.

The register clock gates and the line-memory read reuse of release 1.1 moved
the draw again. The bench, now locked, catches 23 of 30 over all modules
(76.7%, against 85%) and 14 of 20 in control logic (70%, the bar) in run
R012, and the mutant check stands in the pending list. Four survivors over
all modules are those listed above (the collar's BIST address bit, the
``read_load`` BIST term, the block-time comparison and the ``smp_clk``
synchronizer's second flop). Three are new:

* The port side of the resampler no longer forgetting its held word when the
  magnitude unit writes that word. A write to the held word comes only in an
  overrun, and the bench's overrun run at 5 MS/s compares no bytes.
* The read data register of ``u_line_stbd`` without its reset, and the read
  crossbar's low replica half without its reset. Both are loaded before they
  are read after every reset, so no input sequence shows the difference, and
  the sign-off command's bounded proof leaves them undecided.

In control logic the new survivors are the replica gate's enable with its
``load`` term stuck at 1, which clocks the low replica half in more cycles
with the same data, and the tracker's clock request stuck at 1, which costs
power only. Both change no output.

Assertions in the RTL do not help here, because the sign-off command builds
each mutant from the RTL as its synthesis front end reads it, without
assertions. A new bench can only be an extra bench, which the command counts
for the ordinary run but not at a release, where the locked bench binds.

The survivor in the resampler is answered by the extra bench ``overrun_tb``
(``tb/overrun_tb.sv``), which makes a port line wait while the next ping's
port block writes the word that the port read data register holds and that
the waiting line reads first. Ping 0 (2.5 MS/s) fills every line-memory word
and sets the altitude. Ping 1 (5 MS/s) has its port bottom at slant 41 and
no starboard bottom, so the port search ends on word 11 and the starboard
search reads the whole line. Two MBIST holds, each withdrawn through the TAP
before it is granted, drop ping 2's starboard block 0 and keep ping 1's lines
waiting until ping 2's port block 0 has written word 11. The bench checks
``PING_COUNT``, ``LINE_OVERRUN``, ``BLOCK_DROP``, the overrun bit in ping 1's
port header and all 12,312 bytes of the six lines. The model has no timing of
line-memory writes against reads, so ``tests/cases/overrun/expected.hex`` is
a recording of the RTL (``make_case.py --record``), not a prediction; the
script writes the setup and samples and checks the tracker's detections and
altitudes in the model. With the port side's forgetting removed, bytes 4 to
14 of ping 1's port line differ. The holds are fixed offsets with about 80
``clk`` cycles of margin: a change of block timing must be followed by a new
recording and a new check that the write still lands on the held word. With
it the draw over all modules is caught 24 of 30 times in the ordinary run.
