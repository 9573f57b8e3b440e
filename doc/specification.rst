Specification
=============

Cinnabar-RLP takes complex baseband samples for the port and starboard
channels from the receive front end, pulse-compresses each channel by
overlap-save against that side's chirp replica, finds the bottom, resamples
each line from slant range to ground range, and sends one 8-bit line per side
per ping to the host. The host configures the chip over SPI, and production
tests the towfish board through the TAP. The chip is one level, ``cinnabar``,
laid out flat with 74 pads, eleven single-port SRAMs and about 31,000 standard
cells. Its core clock runs at 118 MHz in releases 1.0 to 1.6 and at 130 MHz
in the 130 MHz grade (releases 2.0, 2.1 and 2.2), which has release 1.5's
function on a layout of its own (section Clocking, subsection The 130 MHz
grade). Releases 1.6 and 2.2 build from one RTL, release 1.5's function with
a few rules mended, each grade on a layout of its own.

What is seen at the pins and registers is specified in the Interface chapter,
and the arithmetic is fixed to the bit in the Signal processing chapter. This
chapter gives the design behind them and derives its sizes and margins.

Level and modes
---------------

The top module ``cinnabar`` holds the pads, the TAP ``u_tap``, the boundary
register ``u_bsr`` and the core ``u_core`` (``rlp_core``). The pads are
instantiated in the RTL through the pad wrappers. The design is timed in four
modes, each at ``slow_1p08V_125C`` for setup and at slow and
``fast_1p32V_m40C`` for hold, with ``typ_1p20V_25C`` also timed. Each clock
has 0.25 ns of setup and 0.05 ns of hold uncertainty, and 5% OCV is applied.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - mode
     - settings
     - what is timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - normal operation with all clocks, the port budgets, and the bounds on
       the crossings between asynchronous clocks
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` left free
     - ``clk`` at 40 ns driving every scanned flop, for shift and for capture
   * - ``mbist``
     - ``test_mode`` = 0
     - the BIST controller, the collars and the SRAM BIST pins at ``clk``
       (118 MHz, 130 MHz in the 130 MHz grade)
   * - ``bscan``
     - ``test_mode`` = 0
     - the TAP and the boundary register at ``tck``, and the EXTEST paths to
       and from the pads

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - instance
     - module
     - clock
     - function
   * - ``u_sample_in``
     - ``rlp_sample_in``
     - ``clk``, ``smp_clk``
     - sample capture, asynchronous FIFO, staging writes, block and ping
       sequencing
   * - ``u_engine``
     - ``rlp_engine``
     - engine branch
     - load, forward FFT, replica multiply, inverse FFT, unload
   * - ``u_magnitude``
     - ``rlp_magnitude``
     - engine branch
     - magnitude, time-varied gain, packing of line-memory words
   * - ``u_tracker``
     - ``rlp_tracker``
     - tracker branch
     - bottom search and altitude filter
   * - ``u_resampler``
     - ``rlp_resampler``
     - resampler branch
     - line memories and their access slots, slant-to-ground resampling
   * - ``u_line_out``
     - ``rlp_line_out``
     - ``clk``
     - ``line_clk``, the output phase clock and the line port registers
   * - ``u_spi``
     - ``rlp_spi``
     - ``spi_sclk``
     - SPI frames, request toggle and holding registers
   * - ``u_regs``
     - ``rlp_regs``
     - ``clk``
     - registers, host memory access, ``irq``, ``BLOCK_CYCLES``
   * - ``u_mbist``
     - ``rlp_mbist``
     - BIST branch
     - March C- on all eleven SRAMs
   * - ``u_tap``, ``u_bsr``
     - ``rlp_tap``, ``rlp_bsr``
     - ``tck``
     - IEEE 1149.1 TAP and boundary register

Sample words are captured at ``smp_clk`` and cross to ``clk`` through an
asynchronous FIFO whose Gray-coded pointers pass through ``rlp_sync``. All
sequencing is done at ``clk``. Each side's samples are written to that side's
staging memory, and a block that is complete there waits for the engine. The
engine loads the block into bank pair A, runs nine forward stages, the last one
fused with the replica multiply, and nine inverse stages, and then unloads the
257 valid outputs to the magnitude unit. The magnitude unit applies the gain
and writes the results, four to a word, into the side's line memory. Once a
side's last block of a ping is written, the tracker searches that line. When
both sides have been searched the altitude is updated, and the resampler reads
both lines, port first, and passes one byte every four ``clk`` cycles to the
line port. The outcome wherever two requests meet on one memory, register or
port is given in the Interface chapter, section Collisions.

Memories
--------

Each memory is an IHP single-port SRAM with a BIST port, inside a wrapper
whose macro instance is ``u_macro``. ``A_DLY`` is tied to 1.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 20 32

   * - instance
     - words x bits
     - area (um2)
     - held in
     - contents
   * - ``u_stage_port``, ``u_stage_stbd``
     - 512 x 32
     - 79,720 each
     - ``rlp_sample_in``
     - x[n] of one side as {I, Q} at address n mod 512
   * - ``u_bank0`` .. ``u_bank3``
     - 256 x 32
     - 49,489 each
     - ``rlp_engine``
     - the block in transform, pair A (banks 0, 1) and pair B (banks 2, 3)
   * - ``u_twiddle``
     - 256 x 32
     - 49,489
     - ``rlp_engine``
     - W[k], k = 0..255
   * - ``u_replica``
     - 512 x 64
     - 150,102
     - ``rlp_engine``
     - conj(H) of both sides, two coefficients a word
   * - ``u_line_port``, ``u_line_stbd``
     - 512 x 64
     - 150,102 each
     - ``rlp_resampler``
     - 2,048 16-bit line values of one side, four a word
   * - ``u_tvg``
     - 256 x 16
     - 28,127
     - ``rlp_magnitude``
     - gain for each group of eight slant samples

The sizes follow from the framing. A staging memory holds one block of
N = 512 samples, which is the block's 257 new samples and the 255 samples of
history that the next block shares. Each bank pair holds the 512 complex values
of a block split by parity over two banks of 256. The twiddle table needs N/2
entries. The replica holds 512 spectrum coefficients for each side, two to a
64-bit word. A line of 2,048 slant samples takes 512 words of four, and the
gain curve has one entry for every eight slant samples. The macros cover
0.885 mm2.

Overlap-save framing
--------------------

The transform size is N = 512 and the replica length M = 256, so a block based
at ``b`` takes x[b] to x[b+511] and yields the 257 valid outputs y[b] to
y[b+256]. Port blocks are based at b = 257 j for j = 0..7 and complete at
x[257 j + 511]. Starboard blocks are based at b = 257 j - 129 for j = 0..8 and
complete at x[257 j + 382]. The block table is in the Signal processing
chapter, section Samples and framing.

The starboard offset is required. When a block completes, the next sample of
that side is written one sample period later to the address of the block's
oldest sample. The engine must therefore start the block within one sample
period (47 ``clk`` cycles at 2.5 MS/s and 118 MHz) and read it oldest first, at
one sample a cycle against one write every 47 cycles. If both sides completed
in the same sample period, one of them would wait for the other's whole block
and lose its oldest samples. With the offset, blocks of the two sides complete
alternately 129 and 128 sample periods apart. At 2.5 MS/s and 118 MHz the
shorter gap is 128 periods of 400 ns, 51.2 us or 6,041 ``clk`` cycles, and the
engine's budget of 6,000 cycles a block fits in it, so the engine is free again
before the other side's next block completes. The same arithmetic for 2.75 MS/s
at 130 MHz is in section Clocking, subsection The 130 MHz grade.

A ping spans 2,439 samples, since the last starboard block (b = 1927) completes
at x[2438]. This is also the shortest ping period. An ``smp_ping`` that comes
sooner is ignored and sets ``FLAGS.PING_EARLY``, and samples after x[2438] are
discarded. With a ping every 2,048 samples, for example, the next ping's
starboard block 0 would complete 8 sample periods before this ping's starboard
block 8, and one of them would start late and lose samples.

Samples from before ``smp_ping`` are entered as 0 without a staging read.
Starboard block 0 reads x[-129] to x[-1], and the staging memory holds stale
samples there, or March data after BIST, which would reach valid outputs
through saturation.

Only outputs with 0 <= r <= 2047 are written to the line memory. The last port
block yields y[1799] to y[2055] and the last starboard block y[1927] to
y[2183], and their outputs from r = 2048 on would otherwise wrap onto words 0
to 33 and overwrite the start of the line before the tracker reads it.

The next ping's samples are written from staging address 0, not from the
address after x[2438]. Starboard block 8 lies at addresses 391 to 511 and 0 to
390, so a load that starts with its oldest sample reaches address 0 about 125
cycles after the start, while a ping that follows at once writes its x[0] and
x[1] there after 47 and 94 cycles at 2.5 MS/s. A load therefore starts at the
address that the side's next sample will be written to. This is b mod 512, the
oldest sample, for every block except the starboard's last block of a ping,
which is read from address 0 (x[2048] to x[2438], then x[1927] to x[2047]).
The engine recognizes that block by ``blk_last`` with ``blk_side`` = 1. The
order of a load does not matter to the transform, since each sample is
written to the bank word of its index. The last port block needs no
exception, because the port's next samples, x[2311] on, are still written
oldest first.

Staging and block sequencing
----------------------------

The sample port carries one 16-bit word per ``smp_clk`` cycle, so at 20 MHz it
can deliver 5 MS/s per side, twice the 2.5 MS/s sustained at 118 MHz and 1.8
times the 2.75 MS/s of the 130 MHz grade. The ``smp_clk`` domain only captures
words. The FIFO into ``clk`` is read one word a cycle, six times faster than
words can arrive, so its depth only has to cover the round trip through the
pointer synchronizers, about four words, and eight entries are used. Sample
assembly, ping acceptance and the staging writes all happen at ``clk``.

A sample write takes its staging memory in the cycle in which it is made. An
engine read of the same memory in that cycle is not acknowledged and is issued
again in the next cycle. A side's staging memory takes one write a sample
period, and a load lasts about 530 cycles, which is 11.2 sample periods at
2.5 MS/s and 118 MHz, and also at 2.75 MS/s and 130 MHz, so at most 12 reads
of a load are displaced.

A completed block raises ``blk_req`` and waits until the engine takes it.
Blocks waiting on both sides are served in completion order. A block that
completes while the same side's previous block is still waiting replaces it and
sets ``FLAGS.BLOCK_DROP``. At 2.5 MS/s or less, or 2.75 MS/s or less in the
130 MHz grade, this does not happen, because each block is taken within a few
cycles of its completion.

Engine
------

Banks
~~~~~

The banks form pair A (``u_bank0``, ``u_bank1``) and pair B (``u_bank2``,
``u_bank3``). Operand n of a block (n = 0..511) is kept in the bank of its
address parity, the XOR of its nine bits, at word n[8:1]. The two operands of
a radix-2 butterfly differ in exactly one address bit, so they have opposite
parity and lie in the two banks of one pair, and the same holds for the two
results. Each stage reads one pair and writes the other. Each single-port
bank therefore either reads or writes for a whole stage, one word a cycle, and
a stage starts only when the writes of the previous stage have drained.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - phase
     - reads
     - writes
   * - load
     - staging
     - pair A
   * - forward stages 0, 2, 4, 6, 8
     - pair A
     - pair B
   * - forward stages 1, 3, 5, 7
     - pair B
     - pair A
   * - inverse stages 0, 2, 4, 6, 8
     - pair B
     - pair A
   * - inverse stages 1, 3, 5, 7
     - pair A
     - pair B
   * - unload
     - pair A
     - magnitude unit

Transform order
~~~~~~~~~~~~~~~

The forward transform is decimation in frequency, with natural order in and
bit-reversed order out. The inverse is decimation in time, with bit-reversed
order in and natural order out, so no reordering pass is needed between them.
Forward stage s has span d = 256 >> s and twiddle index (p mod d) << s for
the pair (p, p + d). Inverse stage t has span d = 1 << t and uses the
conjugate of W at index (q mod d) << (8 - t) for the pair (q, q + d). One
twiddle word is read a cycle.

Forward stage 8 has span 1 and is fused with the replica multiply. After the
forward transform, position 2m holds frequency bin k = rev8(m) and position
2m + 1 holds bin k + 256. Replica word k of a side is therefore
{C[k+256], C[k]}, and one 64-bit read serves both outputs of a last-stage
butterfly. Port uses replica words 0 to 255 and starboard words 256 to 511.
Stage 8 forms no twiddle product.

Butterfly pipeline
~~~~~~~~~~~~~~~~~~

The latency from the read address at a bank to the write at the opposite bank
is at most 9 cycles. All multiplier operands are 16-bit values, because the
forward stages scale, round and saturate at the pre-add, before the twiddle or
replica product.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 1
     - address and enables held at the bank pins from flops beside the
       wrapper; the macro captures them at the end of the cycle
   * - 2
     - macro output (5.3 ns clock to output at slow) registered in the bank
       wrapper, the only load on the macro output
   * - 3
     - read crossbar: pair and parity select; twiddle or replica word arrives
   * - 4
     - forward: pre-add and subtract at 17 bits, scaling, rounding and
       saturation to 16 bits; inverse: pass
   * - 5, 6
     - complex multiply, split over two stages
   * - 7
     - product rounding and saturation; inverse: post-add and subtract,
       scaling, rounding and saturation
   * - 8
     - write crossbar into the opposite pair, registered beside the bank
       wrappers
   * - 9
     - bank write

At 8.474 ns (releases 1.0 to 1.6) a 256-deep macro leaves about 2.3 ns of the
period after its 5.3 ns clock-to-output time, and a 512-deep macro (staging,
replica, line memories) leaves 1.1 ns or less after up to 6.4 ns. At the 130
MHz grade's 7.692 ns these margins shrink to about 1.6 ns and 0.25 ns (section
Clocking, subsection The 130 MHz grade). Their outputs go straight into the
wrapper's register for that reason. The twiddle and replica reads are issued so
that their data arrive with the operands in cycle 3.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - phase
     - 2 multipliers
     - 1 multiplier
   * - load: 512 samples one a cycle, read latency, at most 12 displaced
       reads
     - 528
     - 528
   * - forward stages 0 to 7: 8 x (256 + 9)
     - 2,120
     - 2,120
   * - forward stage 8 with the replica multiply
     - 256 + 9 = 265
     - 512 + 9 = 521
   * - inverse stages 0 to 8: 9 x (256 + 9)
     - 2,385
     - 2,385
   * - unload: 257 outputs through magnitude and gain into the line memory
     - 269
     - 269
   * - control and handshakes
     - 20
     - 20
   * - total, against 6,000
     - 5,587
     - 5,843

A stage takes 256 cycles of butterflies and then drains for the pipeline's
latency. There are 18 stages, so every cycle of butterfly latency costs 18
cycles a block. The margin of 413 cycles with two multipliers (157 with one)
would be spent by 22 (8) more cycles of latency. With one multiplier the fused
stage forms its two replica products in two cycles a butterfly.

The budget is counted from the block's completion in staging to its last
line-memory write, which is what ``BLOCK_CYCLES`` records (Interface chapter,
section Registers).

Multipliers
~~~~~~~~~~~

``rlp_engine`` has the parameter ``ENGINE_MULTIPLIERS``, 1 or 2. A complex
multiplier is four 16 x 16 products. The first multiplier carries the twiddle
product in every stage and one replica product in forward stage 8. The second
serves only the other replica product of that stage. Both values meet the
6,000-cycle budget, so the parameter sizes the chip without changing its
throughput. It takes the value whose cell count lies nearest the estimate of
31,000 cells. The first synthesis (run R001, commit f1f84d9) gave 30,037 cells
with 2 and 24,683 with 1, pads and macros included, so the parameter is set to
2. The results with two multipliers are below. Release 1.1 synthesizes to
27,100 cells with 2, because its gated registers need no load multiplexers,
and 2 remains the value nearest the estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - result
     - value
     - source
   * - cells, synthesis of the frozen RTL
     - 29,906
     - synthesis
   * - registers, synthesis of the frozen RTL
     - 4,390
     - synthesis
   * - cycles from ``blk_req`` to the last output
     - 5,548
     - engine unit test
   * - cycles from completion in staging to the last line-memory write
       (``BLOCK_CYCLES``)
     - 5,573
     - bench run ``workload``

The testbench's block time leaves 427 cycles of the budget of 6,000.

Arithmetic
----------

The Signal processing chapter fixes the operations to the bit, and the
reference model described in the Model chapter follows it exactly. In summary:

* Sums and differences are formed at 17 bits. Each stage halves or not, from
  the 9-bit ``FWD_SCALE`` and ``INV_SCALE`` schedules, which are latched at
  the start of a block. Results are rounded half up and saturated to 16 bits.
* Products of a 16-bit value and a Q1.15 coefficient are rounded at bit 15 and
  saturated. A saturation that clips sets ``FLAGS.SAT`` and the saturation
  bit of the ping's line headers.
* The magnitude is max + 3/8 min of the component magnitudes, computed as
  ``mx + (mn >> 2) + (mn >> 3)``. It lies between 0.972 and 1.068 times the
  true magnitude, 2.8% low at equal components and 6.8% high at a component
  ratio of 0.375.
* The gain is an unsigned Q8.8 word for every eight slant samples. The product
  is rounded at bit 8 and saturated to 16 unsigned bits.

Line memories
-------------

A line memory holds the 2,048 16-bit values of one side's line, four to a
64-bit word (word r >> 2, lane r & 3). The unload produces at most one output
a cycle, so the magnitude unit packs four outputs into one masked write, with
the bit mask covering the partial first and last words of a block. It holds
one packed word while it waits for its slot.

The accesses to each line memory take fixed slots, counted by a free-running
2-bit counter on the ungated ``clk`` from reset.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - slot
     - access
     - need
   * - 0
     - magnitude unit write
     - one packed word every four cycles at most
   * - 1, 2
     - resampler reads
     - line[i] and line[i+1] may lie in two words, one output every four
       cycles
   * - 3
     - tracker read
     - four samples a read

The slots let the resampler run while blocks of the next ping are unloaded,
without arbitration and without stalling the engine.

A new ping's blocks are written into a line memory that the resampler may still
be reading for the previous ping. A write at slant range r is correct once the
resampler has passed r or finished that side. At ping periods of 2,439 samples
or more and 2.5 MS/s or less this always holds at 118 MHz, and at 2.75 MS/s
or less in the 130 MHz grade, whose sample period of 47.3 ``clk`` cycles is no
shorter than the 47.2 cycles of 2.5 MS/s at 118 MHz. The first write of a ping
comes at least 383 sample periods (18,000 cycles) after the previous ping's
last sample, when its starboard block 0 completes. By then the port line has
been sent, and the starboard line is more than 400 samples into its output,
past slant range 127, the highest range that starboard block 0 writes. A
write that comes earlier is still made, sets ``FLAGS.LINE_OVERRUN`` and flags
the side's next line header, and never stalls the engine.

Bottom tracker
--------------

Once a side's last block of a ping is written, the tracker searches that line
for the first sample above ``THRESHOLD``, four samples a read in slot 3. The
search covers [alt - gate, alt + gate] clamped to [blank, 2047], or
[blank, 2047] in a full search. A full search of a side takes 512 reads, 2,048
cycles. Both sides search with the altitude of the previous ping, and the
detection of the ping is the smaller of the two. The altitude is updated when
both sides have been searched.

A detection after a gated search moves the altitude by (det - alt) / 2^shift
with four fractional bits. After ``MISS_LIMIT`` pings without a detection the
search covers [blank, 2047]. A detection from a full search loads alt = det and
clears the miss count, and the tracker leaves reset in full search. Without
that load, a bottom found 1,000 samples from the old altitude with shift 3 and
gate 64 would leave the filtered altitude 875 samples away, and the next gated
search would miss again. The exact rules are in the Signal processing chapter,
section Bottom tracker.

Resampler
---------

After the altitude update, the resampler forms each side's ground-range line,
port first. For g = 0..2047 it takes the slant index s = sqrt(g^2 + h^2) with
four fractional bits, where h is the new altitude in whole samples,
interpolates linearly between line[floor s] and line[floor s + 1], shifts and
saturates the result to 8 bits, and sends 0 where s lies beyond 2047. It makes
one output every four cycles, the line port's rate.

The altitude enters the resampler through a register loaded at the end of the
ping. The square root is not computed. The first index is s = 16 h exactly,
with a remainder of 0, and for each step of g the resampler adds 256 (2g + 1)
to the remainder 256 (g^2 + h^2) - s^2 and advances s while the remainder is at
least 2s + 1. The slope of the hypotenuse is at most one sample per sample, so
s advances by at most 16 a step, and four advances a cycle over the four cycles
of an output are enough. The result equals the exact integer square root of
the Signal processing chapter. The only path from the tracker into the
resampler's address arithmetic is the load of that register, and the loop that
advances s closes within one cycle, so the altitude loop is broken without a
multicycle path.

Line port
---------

``line_clk`` is ``clk`` divided by four, made by a two-flop divider on ``clk``
and sent through an output pad. It runs while the chip is out of reset. The
line port's output registers (``line_data``, ``line_valid``, ``line_start``)
are clocked by an output phase clock, the divider's second flop, which follows
``line_clk`` one ``clk`` period later. In test an ``rlp_clock_mux`` replaces
it with ``clk``, so the output registers shift like the other scanned flops.
The constraints give the phase clock as ``line_phase``, generated from
``clk`` with that waveform at the mux output.

At 118 MHz (releases 1.0 to 1.6) data then change one ``clk`` period after
``line_clk`` rises and have 33.896 - 8.474 = 25.4 ns, less the difference
between the phase clock's path to the data pads and the divider's path to the
``line_clk`` pad, before the next rising edge. The host needs 15 ns, which
leaves 10.4 ns for that difference. Both paths end in the same output pad cell,
so the difference is mainly the phase clock's tree against the divider. The
hold margin at the host is about 8.5 ns. The ten output registers sit beside
the east pads on one leaf of the phase clock. The budget at 130 MHz is derived
in section Clocking, subsection The 130 MHz grade.

A register on ``clk`` with an enable would be launched by any ``clk`` edge in
the timing analysis and would be timed against the next ``clk`` edge, 8.474 ns
against the 15 ns output delay, about -6.8 ns on all ten outputs (7.692 ns and
about -7.6 ns at 130 MHz). It would need a multicycle pair with a written
reason and a testbench assertion on the launch phase. The phase clock needs
neither.

A line is a 4-byte header and 2,048 sample bytes at one byte per ``line_clk``,
so the two lines of a ping take 16,416 cycles, 14% of the shortest ping at
2.5 MS/s and 118 MHz (2,439 sample periods, about 115,100 cycles), and about
the same at 2.75 MS/s and 130 MHz (about 115,300 cycles).

Host interface
--------------

The host is the SPI master in mode 0 at up to 10 MHz, with frames as given in
the Interface chapter, section SPI. ``spi_mosi`` and ``spi_cs_n`` are sampled
on the rising edge of ``spi_sclk``, and ``spi_miso`` is launched on the rising
edge as well. The host samples MISO at the next rising edge, 100 ns later, and
needs the 45 ns output delay, which leaves 55 ns for the ``spi_sclk`` input
pad, its tree, the flop and the tri-state output pad (2.6 to 4.6 ns at 1 to
12 pF, slow). A launch on the falling edge would leave 5 ns. MOSI and
``spi_cs_n`` arrive at most 45 ns after a rising edge and so have 55 ns of
setup.

A frame crosses to ``clk`` by a toggle handshake. ``rlp_spi`` holds the
command, address and write data in holding registers and flips a request toggle
after edge 24 for a read and after edge 56 for a write. ``rlp_regs`` sees the
toggle through ``rlp_sync``, makes the access, and for a read loads the data
into a read register that ``rlp_spi`` captures at edge 32. The eight dummy bits
give the read 800 ns, 94 ``clk`` cycles at 118 MHz and 104 at 130 MHz. Of
these, up to three go to the synchronizer, a register takes one cycle, and a
memory window access ends within a time-out of 32 cycles, after which it
returns 0. The constraints allow one more cycle on each of the two crossings,
so the read data settle within 38 cycles of edge 24 and are stable for at least
470 ns before edge 32 (500 ns at 130 MHz). Eight SCLK periods cover the 38
cycles whenever an SCLK period spans five ``clk`` periods, the ratio that the
Interface chapter requires. The capture at edge 32 is therefore a transfer of
settled data and is bounded in the constraints like the other crossings. The
write data stay in the holding registers until the next frame's address, at
least 2.5 us later.

The request toggle and the holding registers are reset by ``rst_n`` alone.
``spi_cs_n`` high clears only the bit counter, the shift register and the MISO
enable, so the ``clk`` side never sees a toggle that the host did not cause. A
frame is accepted only if ``rst_n`` was high at its first rising ``spi_sclk``
edge. A frame that has had an edge in reset is ignored to its end, so a reset
released in mid-frame never starts a transfer with a misaligned bit count.

Host memory accesses use the ``hm_*`` port of ``rlp_regs``. ``hm_active`` opens
the engine's clock gate, and the engine, or the magnitude unit for the gain
window, answers with ``hm_rvalid``. The replica, twiddle and gain memories are
served only while the engine is stopped, and an access while it runs is
dropped and sets ``FLAGS.ACCESS_ERR``.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 17 17 26

   * - clock
     - source
     - period, releases 1.0 to 1.6
     - period, 130 MHz grade
     - use
   * - ``clk``
     - pad ``clk``
     - 8.474 ns (118 MHz), 40 ns in ``shift``
     - 7.692 ns (130 MHz) in ``func``, ``mbist`` and ``bscan``, 40 ns in
       ``shift``
     - core
   * - ``line_clk``
     - ``clk`` / 4, generated on output port ``line_clk``
     - 33.896 ns
     - 30.768 ns
     - forwarded with the line port
   * - ``line_phase``
     - ``clk`` / 4 from the divider in ``rlp_line_out``, rising one ``clk``
       period after ``line_clk``
     - 33.896 ns
     - 30.768 ns
     - line port output registers
   * - ``smp_clk``
     - pad ``smp_clk``, forwarded by the front end
     - 50 ns
     - 50 ns
     - sample capture
   * - ``spi_sclk``
     - pad ``spi_sclk``, running only inside a frame
     - 100 ns
     - 100 ns
     - SPI frames
   * - ``tck``
     - pad ``tck``
     - 100 ns
     - 100 ns
     - TAP and boundary register

``smp_clk``, ``spi_sclk`` and ``tck`` are asynchronous to ``clk`` and to each
other. Each crossing goes through ``rlp_sync`` or the FIFO, or carries settled
data behind a synchronized toggle, and each keeps a bound in the constraints.

The ``clk`` pad drives one tree. At its root sit the gates ``u_cg_engine``
(engine and magnitude unit), ``u_cg_tracker`` and ``u_cg_resampler``, each an
``rlp_clock_gate`` on ``sg13g2_slgcp_1`` with its test enable tied to
``test_mode``. Each of these units exports a combinational ``clk_en`` that is 1
in each cycle at whose end the unit must see an edge: while it is busy, when a
trigger arrives, and whenever BIST owns the memories. The engine's gate also
opens for a host memory access. The ungated branch holds the sample input and
its staging wrappers, the registers, the SPI handshake, the line port and the
slot counter.

Three further measures keep the idle branch small:

* The BIST controller and the BIST collars of all eleven wrappers sit behind
  ``u_cg_bist``, which opens only for BIST.
* The register banks of ``rlp_regs`` are clocked through gates opened by their
  write strobes.
* Each line-memory wrapper is clocked through a gate opened by its writer and
  its readers, in the slot of an access.

Without these, about 1,100 flops (collars, wrapper read registers, registers
and the BIST controller) would toggle at 118 MHz while the engine waits for
samples. They would take about 4.5 mW against about 25 mW at full load, about
18% against the specification's limit of 15%. While the engine waits, idle
SRAMs also have ``A_MEN`` low.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

A flop takes about 5 uW of clock power at 118 MHz at the typical corner,
whether or not it changes. The root gates stay open for most of a full-load
window, because the engine runs its stages and the resampler sends a line
while the magnitude unit, the second multiplier, the host paths and most
held registers wait. Release 1.1 therefore puts each group of registers that
loads under one condition behind an ``rlp_clock_gate`` of its own, on the
clock of its unit and with its test enable tied to ``test_mode``. The
registers behind a gate are written without their load condition, so the
gate alone makes them hold. A gate pays for itself from about eight flops.
Pulses, flags that must clear when their condition ends, and counters that
count in every cycle stay on their unit's clock.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - unit
     - gate and enable
     - registers
   * - every SRAM wrapper
     - ``u_cg_read``: ``read_load``, the registered read of the cycle before
     - read data register (16 to 64 flops)
   * - magnitude
     - ``u_cg_input``: ``out_valid``; ``u_cg_pipeline``: a sample anywhere in
       the first five stages
     - input sample, absolute values, magnitude, gain and product stages,
       slant indices of the stages (258 flops)
   * - magnitude
     - ``u_cg_pack``: an in-range sample or a flush; ``g_lane[k].u_cg_lane``:
       an in-range sample for lane k
     - packed word, its lanes and mask (79 flops)
   * - magnitude
     - ``u_cg_head``, ``u_cg_tail``: a pop or push that loads the entry
     - the two write queue entries (160 flops)
   * - magnitude
     - ``u_cg_host``: a host request to the gain window; ``u_cg_gain``: a
       gain memory request
     - host address and data, gain memory address and write data (49 flops)
   * - engine, bank ports
     - ``g_write_data[b].u_cg_write``: a write to bank b
     - write data of each bank (4 x 32 flops)
   * - engine, read crossbar
     - ``u_cg_operand``: ``load``; ``u_cg_replica``: ``load`` in the fused
       stage
     - operands and coefficient (96 flops), low replica half (32 flops)
   * - engine, butterfly
     - ``g_second_multiplier.u_cg_second``: ``fused``, which falls only
       once the stage has drained, after the clip flag has cleared
     - the second multiplier's operands and its two stages (290 flops)
   * - engine, coefficient ports
     - ``u_cg_data``: a host access; ``u_cg_answer``: an answer and the cycle
       after it, which clears it
     - host write data and half select (33 flops), host read data (32 flops)
   * - sample input
     - ``u_cg_pop``: a FIFO pop; ``u_cg_ping``: an accepted ping;
       ``u_cg_port_phase``, ``u_cg_stbd_phase``: the side's in-phase word;
       ``u_cg_port_count``, ``u_cg_stbd_count``: a ping or a sample taken;
       ``u_cg_stage``: a sample taken; ``u_cg_port_base``,
       ``u_cg_stbd_base``: the end of a block
     - read pointer and FIFO word, ping count, in-phase words, sample counts
       and block ends, staging address and data, block bases (184 flops)
   * - resampler
     - ``u_cg_pending``: a line request; ``u_cg_header``: a line start;
       ``u_cg_slant``, ``u_cg_trial``, ``u_cg_address``: the slots of the
       slant step that load them; ``u_cg_lower``, ``u_cg_upper``,
       ``u_cg_product``, ``u_cg_sample``: the slot of each interpolation stage
     - pending and header fields, slant, residual and ground, trials, read
       addresses, interpolation stages (255 flops)
   * - resampler, each side
     - ``g_side[s].u_cg_request``: a request to that line memory;
       ``g_side[s].u_cg_write``: a write to it; ``g_side[s].u_cg_word``: a
       read of it
     - memory address (9 flops), write data and lanes (68 flops), the word
       that the wrapper's read data register holds (9 flops)
   * - registers
     - ``g_side[s].u_cg_timer``: a block start, or the timer running below
       its ceiling; ``g_side[s].u_cg_measured``: the block written;
       ``u_cg_cycles``: a clear or a larger measurement
     - block timers, measurements and ``BLOCK_CYCLES`` (80 flops)

The resampler also skips a line-memory read whose word the side's wrapper
read data register already holds. Each side keeps the address of the last
word read into that register, by the resampler or the tracker, and forgets
it at reset, during BIST and when the magnitude unit writes that word. A
skipped read leaves the register as the read would have left it, since no
other read of that memory lands before the data are taken. The slant index
moves by at most one sample an output, so on the workload the resampler
reads 0.3 words an output instead of 2.

The enables come from registers through a few gates, because a gate's enable
is timed against the clock at the gate, which is earlier than at its
registers by the latency of the tree below it. In ``shift`` and ``capture``
the test enable opens every gate, so every scan flop shifts and captures.

Clock-path transition
~~~~~~~~~~~~~~~~~~~~~

Every pin on a clock path inside the pad ring is held to a transition of at
most 0.35 ns, in every mode and at every corner. The limit covers the clock
pads' core-side outputs, the tree's buffers, the clock gates, the clock muxes,
the scan lockup latches, the register clock pins and the SRAMs' ``A_CLK`` and
``A_BIST_CLK``. The pad cells' outer pins and the bond pads carry the board's
edge, which the constraints set at the ports, and are not judged.

The SRAM clock pins bind. The kit characterises them up to 0.38 ns at the fast
corner, 0.476 ns at the typical and 0.595 ns at the slow one, so a single
limit for every corner must stay below 0.38 ns. The 30 ps left between the two
cover the difference between the flow's extraction and that of sign-off. The
standard cells on the clock paths (buffers, ``sg13g2_slgcp_1``,
``sg13g2_mux2_1``, ``sg13g2_dllrq_1`` and the flops) are characterised up to
2.5 ns and do not bind. Register clock pins must in addition meet sign-off's
150 ps at the typical corner.

Every mode's constraints set the limit with ``set_max_transition
-clock_path``, the tree is built to it, and the clock-slew check of the
project judges every clock pin against it on the flow's extraction.

The 130 MHz grade
~~~~~~~~~~~~~~~~~

The 130 MHz grade is a second speed grade for front ends that deliver up to
2.75 MS/s a side, on a layout of its own. Releases 2.0 and 2.1 have release
1.5's function at the pins, cycle for cycle, and release 2.2 has it except in
the few rules that the Interface chapter gives separately for releases 1.0 to
1.5, 2.0 and 2.1; release 1.6 is the 118 MHz grade on the same RTL. The grade is closed at 7.692 ns at ``slow_1p08V_125C`` with 5% OCV and
0.25 ns of setup uncertainty, and for hold at slow and fast with 0.05 ns. Its
clocks are those of the table above, and the ``shift`` mode keeps ``clk`` at
40 ns. The bounds that the constraints tie to the ``clk`` period follow it. The
crossings are bounded to 7.692 ns in ``func``, ``mbist`` and ``bscan``, the
settling of ``irq`` in ``func`` and ``mbist``, and the spread of ``rst_n`` in
every mode, ``shift`` included.

Throughput
^^^^^^^^^^

At 2.75 MS/s a sample period is 363.6 ns, 47.3 ``clk`` cycles at 130 MHz, so
a completed block must be started within 47 cycles, as at 2.5 MS/s and
118 MHz. The shorter gap between the completions of the two sides, 128 sample
periods, is 46.5 us or 6,050 ``clk`` cycles, and the budget of 6,000 cycles a
block fits in it. The budget allows 128 x 130 / 6,000 = 2.77 MS/s a side at
130 MHz, against 2.52 MS/s at 118 MHz. Block times are counted in ``clk``
cycles and are those of release 1.5.

Macro reads
^^^^^^^^^^^

Each macro read goes straight into the wrapper's read data register, an
``sg13g2_sdfrbp_1`` with about 0.33 ns of setup at slow. The table takes the
kit's Liberty delay from ``A_CLK`` to ``A_DOUT`` at ``slow_1p08V_125C`` for a
rising output, the larger of the two, at a clock transition of 0.1072 ns and a
load of 0.0339 pF. These are the table points just above the 0.09 ns and 17 fF
of the staging read in release 1.5 (run R028). What is left is the period less
the setup uncertainty, the setup time and the derated delay, with the register
clocked at the same time as the macro.

.. list-table::
   :header-rows: 1
   :widths: 30 26 11 11 11 11

   * - macro
     - instances
     - clock to output (ns)
     - with 5% OCV (ns)
     - left at 8.474 ns
     - left at 7.692 ns
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``u_replica``, ``u_line_port``, ``u_line_stbd``
     - 6.534
     - 6.861
     - 1.03
     - 0.25
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``u_stage_port``, ``u_stage_stbd``
     - 6.499
     - 6.824
     - 1.07
     - 0.29
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``u_bank0`` .. ``u_bank3``, ``u_twiddle``
     - 5.245
     - 5.507
     - 2.39
     - 1.61
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - ``u_tvg``
     - 5.113
     - 5.368
     - 2.53
     - 1.74

At the 0.35 ns clock-path limit and the macro's maximum load of 0.064 pF the
512x64 read takes 6.640 ns, 6.971 ns with the derate, and still leaves 0.14 ns
at 7.692 ns.

The 512-deep reads leave almost no room for clock skew against their
registers. In release 1.5 the staging read register, clocked through its
``u_cg_read`` gate, took its clock 0.19 ns before the macro's ``A_CLK`` after
reconvergence pessimism, and the path had +0.930 ns at 8.474 ns (run R028,
and the worst path of release 1.4 in run R022). With the same placement it
would have +0.148 ns at 7.692 ns. The read registers therefore stay bare at
the macro pins, and the macros' clock insertion is balanced against the gated
clock of their registers.

The BIST read into each collar has the same budget. The macros' timing model
has no arc from ``A_BIST_CLK`` to ``A_DOUT``, so static timing cannot judge
it, and the final-netlist BIST simulation with SDF at slow and fast is its
only check.

Paths between registers
^^^^^^^^^^^^^^^^^^^^^^^

A cycle from register to register leaves 7.692 - 0.25 - 0.33 - 0.35 = 6.76 ns
for logic and wire, after the setup uncertainty, the setup time and a clock to
output of about 0.35 ns for ``sg13g2_sdfrbp_1`` at slow. Under the 5% derate
that is 6.44 ns of library delay, against 7.54 and 7.18 ns at 8.474 ns. No
pipeline gains a stage. The butterfly keeps its 9 cycles from read to write,
because each added cycle costs 18 cycles a block, and block times and line
bytes are seen at the pins.

The table gives the worst path of each long-path group of release 1.5 at
8.474 ns (run R028) and the slack that the same path would have at 7.692 ns,
0.782 ns less.

.. list-table::
   :header-rows: 1
   :widths: 36 40 12 12

   * - path
     - endpoint
     - slack at 8.474 ns
     - slack at 7.692 ns
   * - block timer, 16-bit count and its ceiling compare
     - ``u_regs/g_side[0].timer_2[15]``
     - +0.660
     - -0.122
   * - staging read
     - ``u_stage_stbd/rdata[28]``
     - +0.930
     - +0.148
   * - replica read
     - ``u_replica/rdata[31]``
     - +1.136
     - +0.354
   * - slant step of the resampler
     - ``u_resampler/residual[7]``
     - +1.189
     - +0.407
   * - complex multiply, first stage
     - ``u_butterfly/u_multiplier/real_imag_low[23]``
     - +1.212
     - +0.430
   * - line memory read
     - ``u_line_port/rdata[31]``
     - +1.247
     - +0.465
   * - twiddle read
     - ``u_twiddle/rdata[29]``
     - +1.348
     - +0.566
   * - altitude filter of the tracker
     - ``u_tracker/altitude[14]``
     - +1.530
     - +0.748
   * - product rounding and post-add
     - ``u_butterfly/result_low[27]``
     - +1.569
     - +0.787
   * - pre-add, scaling and saturation
     - ``u_butterfly/multiplier_data[17]``
     - +1.693
     - +0.911
   * - bank read
     - ``u_bank0/rdata[0]``
     - +2.090
     - +1.308
   * - bank select into the bank address
     - ``u_bank_ports/bank_addr[1]``
     - +2.127
     - +1.345
   * - write crossbar into the opposite pair
     - ``u_bank_ports/bank_wdata[77]``
     - +2.210
     - +1.428
   * - read crossbar, pair and parity select
     - ``u_read_crossbar/operand_low[18]``
     - +5.800
     - +5.018
   * - altitude into the resampler
     - ``u_resampler/pending_altitude[11]``
     - +6.413
     - +5.631

Of these paths only the block timer would miss, by 0.122 ns. In release 1.5 its
path runs through logic that the functional change placed in decap space (run
R027), and the grade places that logic as a first layout does. The altitude
loop stays broken as section Resampler describes. The altitude enters the
resampler through a register loaded at the end of the ping, and the slant step
closes within one cycle, so neither needs a multicycle path at 7.692 ns.

Line port timing
^^^^^^^^^^^^^^^^

``line_phase`` rises one ``clk`` period after ``line_clk``, so at 130 MHz data
change 7.692 ns after ``line_clk`` rises and have 30.768 - 7.692 = 23.08 ns,
less the path difference, before the next rising edge. The host needs 15 ns,
which leaves 8.08 ns for the difference, or 7.83 ns after the setup
uncertainty. In release 1.5 the phase clock's path to a data pad took 3.51 ns
longer than the divider's path to the ``line_clk`` pad, for +6.818 ns on
``line_data[5]`` (run R028). The same paths would leave +4.47 ns at 130 MHz.
The hold margin at the host is about one ``clk`` period, 7.7 ns.

Crossings, rst_n and irq
^^^^^^^^^^^^^^^^^^^^^^^^

Each crossing between ``clk`` and an asynchronous clock is bounded to one
``clk`` period, 7.692 ns, and so are the MBIST result and the core outputs
that ``tck`` captures. The longest crossing of release 1.5, a sample FIFO word
into the ``clk`` domain, had +7.018 ns against 8.474 ns (run R028) and would
have +6.236 ns against 7.692 ns. The synchronizers and the SPI handshake count
in ``clk`` cycles, and at 130 MHz an ``spi_sclk`` period spans 13 ``clk``
periods, against the five that the Interface chapter requires.

The spread of ``rst_n`` from its pad to the first stages and the settling of
``irq`` at its pin are each bounded to one ``clk`` period. In release 1.5 the
worst ``rst_n`` path (to its boundary cell) had +5.621 ns, and ``irq`` (from
the EXTEST select through its pad into the board's 8 pF) had +2.102 ns,
against 8.474 ns (run R028). The same paths would have +4.839 ns and
+1.320 ns against 7.692 ns.

Bench and simulation periods
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bench of releases 1.0 to 1.6 and their final-netlist BIST and
boundary-register simulations run ``clk`` at 8.474 ns. The grade's bench runs
at 7.692 ns in every run except ``overrun``, which runs at 8.474 ns, the period
that its locked case was planned for. That case places its MBIST holds and its
``GATE`` write at fixed sample positions for the block times at 8.474 ns, and
its schedule does not hold at 7.692 ns. The overrun scenario at the grade's own
ratio of ``clk`` to the sample clock is therefore not simulated. The grade's
final-netlist BIST simulations (zero delay, and with SDF at slow and fast) and
its boundary-register simulations run at 7.692 ns.

Resets
------

``rst_n`` is asserted asynchronously to every flop outside the TAP and the
boundary register. Its release reaches the ``clk`` and ``smp_clk`` domains
through ``rlp_reset_sync`` in each, and the SPI logic is held by ``rst_n``
directly. ``trst_n`` resets the TAP alone, and ``rst_n`` never resets the TAP.
The minimum lengths and the first transfer after each release are given in the
Interface chapter, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what it does alone
   * - ``rst_n``
     - Clears the ``clk``, ``smp_clk`` and SPI logic, stops all engine,
       tracker and resampler operations and any transfer in the FIFO or the SPI
       handshake, and clears ``CTRL.RUN``, so samples are discarded until the
       host sets it. ``line_clk`` and the line port are low and ``spi_miso`` is
       at high impedance. The SRAM contents are kept. The TAP, its instruction
       and the boundary register are not touched.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE, so the pads return to the
       core. If MBIST was loaded, BIST stops and its hold is released, and
       ``rst_n`` and a reload must follow. The core is otherwise untouched.
   * - ``spi_cs_n`` high between frames
     - Clears the bit counter, the shift register and the MISO enable. The
       request toggle and the holding registers are kept, so a transfer
       already handed to ``clk`` completes.
   * - ``spi_cs_n`` high inside a frame
     - Ends the frame. A write frame that ends before edge 56 makes no write. A
       read frame that ends before edge 24 makes no request. One that ends
       later has already requested its read, which is made and its data
       discarded.

All flops are cleared at the assertion, so no clock edge is needed to clear the
deepest pipeline (the nine butterfly cycles), a word in the FIFO or a handshake
in flight, and both ends of each crossing are cleared together. The minimum
length of ``rst_n`` is set by the clocks instead. It is two periods of the
slowest clock that the reset serves, ``spi_sclk``, which is four periods of
``smp_clk`` and 23 of ``clk`` at 118 MHz (26 at 130 MHz). Each domain therefore
also sees the reset across at least one rising edge of its own clock, whatever
the phases, and the deepest synchronizer, two flops, holds its reset value
across two edges of any clock that runs. ``trst_n`` spans one ``tck`` period
for the same reason, and the high time of ``spi_cs_n`` is one ``spi_sclk``
period.

After ``rst_n`` rises, the ``smp_clk`` reset synchronizer releases at the
second edge, so words at the first two edges are ignored, a word at the third
may or may not be taken, and words from the fourth edge on are taken. The
``clk`` side is out of reset two ``clk`` edges after the release, long before
the FIFO can deliver a word or an SPI frame can reach its first request at edge
24.

After ``trst_n`` the TAP samples TMS from the first rising ``tck`` edge, and
after ``spi_cs_n`` has been high the next frame starts afresh, its first
rising edge sampling bit 7 of the command.

The MBIST start crosses from the TAP through ``rlp_sync``, which shows its
reset value 0 for two ``clk`` edges after the release. The controller takes the
request as low only from the third edge on, so a reset with MBIST still loaded
is not seen as a new rise.

Test
----

Scan
~~~~

Every flop outside the TAP and the boundary register becomes an
``sg13g2_sdfrbp_1`` muxed-D scan flop. The flops form four chains from
``scan_in[3:0]`` to ``scan_out[3:0]``, balanced within one flop, about 875
flops each. The chains are stitched by location after the first global
placement. At the 25 MHz shift clock (``clk`` at 40 ns), a chain loads in about
35 us. ``scan_out`` is driven low in the RTL through its boundary cell, and the
stitched chain end reaches the pad only while ``test_mode`` is 1, so the port
stays 0 in normal operation. The layouts of releases 1.0 to 1.3 miss this
(Design review chapter, item R5-1), and release 1.4 meets it in metal.

With ``test_mode`` = 1:

* ``rlp_clock_mux`` selects ``clk`` for the ``smp_clk`` and ``spi_sclk``
  domains and for the line port's output registers.
* The clock gates are forced open through their test enables.
* The reset synchronizers are bypassed, so ``rst_n`` reaches every flop
  directly. The tester holds ``spi_cs_n`` low, which keeps the SPI frame
  clear inactive.

A lockup latch (``sg13g2_dllrq_1``) is placed where a chain passes from one
clock branch to another. In the ``shift`` mode's timing ``scan_en`` is left
free. Shift paths and capture paths are then both timed at 40 ns for setup and
hold, including the capture paths between domains that are asynchronous in
normal operation but share ``clk`` in test, and hold is repaired on them.

Memory BIST
~~~~~~~~~~~

Loading the MBIST instruction starts March C- on all eleven macros in parallel
through their BIST ports at ``clk``, with a solid and a checkerboard
background. Each background has six elements and ten operations an address
(w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0), 5,120 cycles over 512
addresses, so both take 10,240 cycles. The 256-deep macros skip the operations
whose address has bit 8 set. The Interface chapter bounds the run at 12,000
cycles from the hold grant.

The start synchronizer and the record of a low request are clocked by the
ungated ``clk``, because ``u_cg_bist`` is closed until BIST starts. The gate
opens on a start, and the controller keeps it open until the instruction has
left MBIST and the hold has been released.

``rlp_mbist`` first requests a hold. ``rlp_sample_in`` drops any waiting block
and masks staging writes until the hold ends, and the engine finishes its
current block and takes no new one. ``rlp_core`` grants the hold when the
engine, the tracker and the resampler are idle, no block waits and no
memory-window access is in progress, and only while MBIST is still loaded.
That is at a block boundary, after at most one block, a search and a line that
are in progress. The grant does not wait for a search or line that has not
started, which is dropped when BIST starts (Interface chapter, section
Collisions, which also gives releases 1.0 to 1.5, 2.0 and 2.1).

The BIST bus is broadcast from the controller, and each wrapper's collar
registers it beside the macro and compares the wrapper's own registered read
data. The only BIST paths across the die are then the registered broadcast
and the fail bits, each with a whole cycle. Each wrapper holds its
functional and BIST enables low for one cycle on either side of each change of
``A_BIST_EN``, as the macro requires. Each collar's fail bit is sticky. The
result ``{fail[10:0], done}`` crosses to ``tck`` as settled data. The fail bits
are final at least one ``clk`` cycle before ``done`` rises and then hold until
the instruction leaves MBIST, so a capture that reads ``done`` = 1 also reads
final fail bits. The crossing is bounded to one ``clk`` period in the
constraints.

The controller starts only on a rise of the MBIST instruction that it has seen
low since the last ``rst_n``. Leaving BIST takes three steps in this order:

1. Load another instruction or reset the TAP, which stops BIST and releases
   the hold.
2. Pulse ``rst_n``.
3. Reload the replica, twiddle and gain memories.

Without the start rule, the reset would start BIST again while the TAP still
holds the instruction.

Boundary scan
~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions EXTEST, IDCODE, SAMPLE/PRELOAD, MBIST and BYPASS (Interface
chapter, section JTAG). The boundary register has 50 cells: one on each of the
49 signal pads outside the TAP, observe-only on inputs, clock pads included,
and observe and control on outputs, and one control cell for the ``spi_miso``
enable. The cells stand beside their pads in ring order. ``tdo`` and
``spi_miso`` are tri-state.

Power
-----

Full load is the bench workload: back-to-back blocks on both sides at
2.5 MS/s, with the resampler sending lines. At 118 MHz the engine is busy for
about 92% of the time while blocks arrive. Over a whole ping, however, the
engine and the resampler overlap for only about 4,500 of 115,100 cycles, about
4%, because the lines are sent in the gap after a ping's last block. The power
window is therefore taken from that overlap, where the engine processes blocks
while the resampler sends lines. The window lies within one block, and the
testbench checks from the line port and from ``STATUS`` that both are active
throughout it. This is the activity used for power and for the static IR
drop. The 130 MHz grade's bench keeps the workload at 2.5 MS/s, so the grade's
power at 2.75 MS/s is an estimate from it.

Idle is the engine waiting for samples: samples arrive at 2.5 MS/s but no
block has completed yet, as before the first block of a ping, with the tracker
and resampler stopped and no host access. Idle standard-cell power must be at
most 15% of full load, measured on the final netlist with the activity of the
two windows.

The static drop is held to 1.6% per rail at the workload's power. Static drop
scales with current, so this is 2% at 1.25 times that power, the
specification's limit. The chip is one level, so the whole budget belongs to
it.

Floorplan and power grid
------------------------

The die is square with 74 pads, 19 on north and south and 18 on east and west,
in the kit's 80 by 180 um pad cells with the seal ring outside. Abutting pads
need 2,160 um of die edge, which would leave about 1,450 um of core inside the
seal ring, bond pads, pad cells and a 35 um core ring. The macros cover
0.885 mm2 and the cells about 0.5 mm2 (about 3,500 scan flops at 69 um2 and
27,500 other cells at 9 um2), so 52% utilization needs a core of about
1,630 um, and the die is core-limited. The pads stand at an even pitch with
fillers between them. Utilization is standard cells without fill and decap,
plus macros, over the core area.

The outline was fixed at RTL freeze. The flow sizes the core from the
netlist, with every flop that becomes a scan flop counted at its scan size.
The frozen netlist has 538,841 um2 of cells, which with an 8% allowance for
placement repair and the 885,317 um2 of macros gives a core of 1,680.0 x
1,682.1 um at 52%. Each side adds 355 um (70 um seal ring, 70 um bond pad,
180 um pad cell and 35 um core ring), so the die is 2,393 x 2,393 um,
5.73 mm2. Release 1.1 changes the RTL after the freeze (section RTL freeze),
and its netlist of 517,688 um2 gives a core of 1,667.0 um and a die of
2,378 um square, 5.65 mm2. The pads keep their order and stand at an even
pitch along the shorter sides, as the Pad map chapter lists. The Floorplan chapter derives the die and core
and gives the placement.

The cells grow beyond the netlist's area. The placed design holds
574,831 um2 of cells, 51.7% utilization, and the routed design of run R003
holds 653,166 um2 without fill and decap, 21% over the netlist's scan-sized
area. Decap fills 94.9% of the row space left free in the routed design.

The macros follow the data flow from west to east. The staging memories stand
on the west edge beside the sample port pads, the four banks form a quad
around a horizontal channel that holds the crossbars, multipliers and
butterfly, the twiddle and replica memories face that channel, and the line
memories and the gain memory line the north and east edges near the line port.
The pins of each macro face logic.

Power enters from the 6 VDD and 6 VSS pads into a TopMetal1 and TopMetal2 core
ring and mesh, with Metal5 straps across the Metal4 supply pins of each SRAM
and over the engine, and Metal1 rails. Signals stay on Metal1 to Metal5.
TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for
over 50 um. A tied-off spare group stands within 150 um of every instance, and
decap fills at least half of the row space left after placement.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - target
     - value
     - judged by
   * - core clock
     - 118 MHz in releases 1.0 to 1.6, 130 MHz in the 130 MHz grade, at slow
       with OCV, hold at slow and fast
     - sign-off timing, every mode
   * - throughput
     - at most 6,000 cycles a block, completion to last line-memory write
     - bench figure from ``BLOCK_CYCLES`` in the workload run
   * - port budgets
     - samples 22 ns in against ``smp_clk``, line port 15 ns out against
       ``line_clk``, SPI 45 ns each way
     - sign-off timing in ``func``
   * - size
     - about 31,000 cells with ``ENGINE_MULTIPLIERS`` set
     - synthesis count, run R001
   * - utilization
     - 52%
     - ``scripts/check_floorplan.py`` on the placed design
   * - outline
     - core at 52% plus 355 um a side, 2,393 um square at RTL freeze: a die
       area of at most 5,730,000 um2
     - sign-off goal on ``die_area_um2``
   * - clock-path transition
     - at most 0.35 ns on every clock pin, every mode and corner
     - own clock-slew check on the flow's extraction
   * - static IR drop
     - 2% per rail at 1.25 times full load
     - sign-off drop at 1.6% with the workload's activity
   * - idle power
     - standard cells at most 15% of full load
     - own power script on the final netlist
   * - spare cells
     - within 150 um of every instance, about 1.5% of cell area
     - own script on the final layout
   * - decap
     - at least half of the free row space
     - own script on the final layout
   * - scan
     - four chains balanced within one flop, each flushed in simulation
     - ``scripts/check_floorplan.py`` and the scan shift simulation
   * - routing layers
     - signals on Metal1 to Metal5, power on Metal5, TopMetal1 and TopMetal2
     - sign-off layout checks and ``scripts/check_floorplan.py``
   * - TopMetal2 spacing
     - 5 um beside lines over 5 um wide for over 50 um
     - own script on the GDS
   * - GDS
     - seal ring and fill in the top cell, DRC and LVS clean without waiver
     - sign-off DRC and LVS
   * - sign-off
     - SIGNOFF PASS in every mode at slow, typical and fast
     - ``signoff run``

RTL freeze
----------

The RTL is frozen at commit 8be5f59. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and the reason is written
with the change. Two changes have followed. First, commit 9a3b4d9 builds the reset
synchronizers' test bypass from an instantiated kit mux, because the
synthesized multiplexer carried a consensus term through which the raw reset
reached every flop of the clk domain (crossing check of sign-off run R004).

A second change moves the memory BIST collar into ``rlp_bist_collar``, which
the four SRAM wrappers instantiate. The collar had been written out in each
wrapper, and a scan of the RTL for repeated code paired all four files over
150 lines, so a fix in one copy could have missed the others. The wrappers
keep the macro, its functional port and the read data register. The change is
structural only: the equivalence check proves the netlist synthesized from the
new RTL equal to the RTL before the change (``make equivalence-frozen``), and
the bench runs pass unchanged.

Release 1.1 changes the RTL to recover power, because the towfish's housing
and tow cable set a budget of 48 mW at full load and 3.0 mW of idle
standard-cell power, against 53.74 mW and 3.849 mW in release 1.0 (run
R010). Each change keeps the function at the pins, and the bench runs pass
unchanged. The equivalence check proves each new netlist equal to the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - figures before and after
   * - SRAM wrappers clock their read data registers through a gate on the
       registered read
     - 432 flops loaded through a feedback multiplexer and took the clock
       in every cycle
     - with the next row: sequential power at full load 20.86 to 12.67 mW
       (R010 to R012)
   * - magnitude, engine, sample input, register and resampler units clock
       their held registers through gates of their own (section Register
       clock gates)
     - in the sign-off window 2,587 flops loaded under an enable (9.76 mW),
       and the magnitude unit's and the second multiplier's pipelines took
       the clock while they held
     - magnitude 3.15 to 0.37 mW, sample input 1.54 to 0.58 mW, registers
       0.58 to 0.26 mW at full load; idle standard cells 3.849 to 2.431 mW
   * - the resampler reads a line-memory word only when the wrapper does not
       already hold it
     - two reads of 26 pJ for every output, where the slant index moves by
       at most one sample an output
     - 2.0 reads an output before, 0.3 after, on the workload; resampler
       and line memories 4.70 to 1.59 mW at full load

Releases 1.2 and 1.3 change no RTL, constraint or flow file. Their changes
are in the testbench, the reference model and the documents.
