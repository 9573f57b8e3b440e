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
       ``PING_COUNT`` 0), ``rst_n`` in the port line (the line ends, no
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

* The compare and fail logic of the memory collars. The memory models have no
  faults, so a collar that never compares reads the same as one that passed.
* The ``test_mode`` = 1 paths (clock muxes, clock-gate test enables and the
  reset bypass), which only the scan shift simulation of the stitched netlist
  exercises.
* A ``smp_clk`` reset synchronizer whose second flop misses the asynchronous
  assertion. The sample side is then reset at its next ``smp_clk`` edge, and
  the words that it still holds reach the clk side only while ``RUN`` is 0,
  so the ports show no difference.
* Two block times ending in the same cycle, since the engine finishes one
  block at a time, and the miss counter's stop at 255, which needs more pings
  than a run can afford.
