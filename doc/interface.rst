Interface
=========

Cinnabar-RLP has 54 signal pads and 20 supply pads. Every signal is 3.3 V
I/O through the kit's pad cells, with the core at 1.2 V.

Speed grades
------------

The chip comes in two speed grades of one part. The 130 MHz grade has release
1.5's pads, pad map and package, and its ``ID`` register value and IDCODE, so
host software and a board cannot tell it from a release 1.5 part. A part's
grade is told only by its marking and by the production test program that
screened it. Releases 2.0 and 2.1 have release 1.5's function at the pins,
cycle for cycle. Releases 1.6 and 2.2 have it too, except in the rules that
this chapter gives separately for releases 1.0 to 1.5, 2.0 and 2.1.

==========  ==========  ========  =========  ===============  ==========  ==========
grade       releases    clk       line_clk   samples a side   ID          IDCODE
==========  ==========  ========  =========  ===============  ==========  ==========
118 MHz     1.0 to 1.4  8.474 ns  33.896 ns  up to 2.5 MS/s   0x524C5001  0x1C1AB001
118 MHz     1.5, 1.6    8.474 ns  33.896 ns  up to 2.5 MS/s   0x524C5002  0x2C1AB001
130 MHz     2.0 to 2.2  7.692 ns  30.768 ns  up to 2.75 MS/s  0x524C5002  0x2C1AB001
==========  ==========  ========  =========  ===============  ==========  ==========

The other clocks, the port timing and every cycle count in this chapter are the
same in both grades. Where a rule differs between releases 1.0 to 1.5, the
130 MHz grade follows release 1.5.

Ports
-----

=================  =====  ==========  ==================================================
port               dir    clock       function
=================  =====  ==========  ==================================================
clk                in     .           core clock, 118 MHz or 130 MHz by speed grade
rst_n              in     async       chip reset, active low, not the TAP
smp_clk            in     .           sample clock from the front end, up to 20 MHz
smp_valid          in     smp_clk     a sample word is on smp_data
smp_word[1:0]      in     smp_clk     0 port I, 1 port Q, 2 starboard I, 3 starboard Q
smp_data[15:0]     in     smp_clk     sample word, two's complement
smp_ping           in     smp_clk     with smp_word = 0: first word of a ping
spi_sclk           in     .           SPI clock, up to 10 MHz, mode 0
spi_cs_n           in     spi_sclk    SPI frame select, active low
spi_mosi           in     spi_sclk    SPI data in
spi_miso           out    spi_sclk    SPI data out, high impedance outside read data
line_clk           out    .           forwarded line clock, clk / 4
line_data[7:0]     out    line_clk    line byte
line_valid         out    line_clk    a byte is on line_data
line_start         out    line_clk    first byte of a line header
irq                out    clk         interrupt, active high level
tck                in     .           TAP clock, up to 10 MHz
tms                in     tck         TAP mode select
tdi                in     tck         TAP data in
tdo                out    tck         TAP data out, high impedance outside Shift-IR and Shift-DR
trst_n             in     async       TAP reset, active low
test_mode          in     static      1 for scan test; 0 in normal operation
scan_en            in     clk         scan shift enable (test_mode = 1)
scan_in[3:0]       in     clk         scan chain inputs
scan_out[3:0]      out    clk         scan chain outputs; 0 in normal operation
=================  =====  ==========  ==================================================

Sample port
-----------

A word is taken at each rising edge of ``smp_clk`` with ``smp_valid`` high.
A port sample is formed when a word with ``smp_word`` = 1 arrives, from it and
the last word with ``smp_word`` = 0. A starboard sample is formed likewise from
words 3 and 2. ``smp_ping`` is read only with ``smp_word`` = 0, where it starts
a ping: the next port sample and the next starboard sample are x[0] of their
sides.

Both sides are sampled together, at a steady rate. The four words of each
sample period arrive within it, word 0 before words 1 and 3 and word 2 before
word 3, and a period lasts 400 ns at 2.5 MS/s and 363.6 ns at 2.75 MS/s.

A ping is accepted only while ``CTRL.RUN`` is 1 and no ping is active
(``STATUS`` bit 1), that is once the previous ping, if any, has had x[2438] on
both sides or has been ended. An ``smp_ping`` that comes sooner is ignored, its
word is used as an ordinary word, and ``FLAGS.PING_EARLY`` is set. Samples
outside an accepted ping, and samples after x[2438], are discarded. While
``CTRL.RUN`` is 0 every sample is discarded and a ping is ignored without a
flag.

A ping is complete once its starboard side has had x[2438], which completes its
last block (port block 7 completes at x[2310] and starboard block 8 at
x[2438]). Clearing ``CTRL.RUN`` then leaves its lines and its tracker update
alone. Clearing ``CTRL.RUN`` before that ends the ping, and no further block of
it is formed. Its partly filled block never completes. Its blocks that have
completed, whether they wait in staging or are in the engine, are finished and
written to the line memory, but its lines are not sent and the tracker is not
updated. Nothing of an ended ping carries into later pings. Its unsent lines
cause no ``LINE_OVERRUN`` and no overrun bit in a later header, and its clips
set the sticky ``FLAGS.SAT`` but not the saturation bit of a later ping's
headers. In releases 1.0 to 1.5, 2.0 and 2.1 the next ping after an ended one can set
``LINE_OVERRUN`` and header bit 6 on its port line, and header bit 3 from the
ended ping's clips.

The chip sustains 2.5 MS/s per side in the 118 MHz grade and 2.75 MS/s per side
in the 130 MHz grade, with a ping period of at least 2,439 samples. The block
of a side that completes while the previous block of the same side is still
waiting for the engine replaces it, and ``FLAGS.BLOCK_DROP`` is set. Above
these rates the lines are not specified. A block that waits for the engine is
computed from samples that the side's next ones have partly replaced, without
a flag, and a ping whose last block of a side is replaced gives no lines and
does not update the tracker. A block that waited shows in ``BLOCK_CYCLES`` as
a block time longer than the engine's own.

A block completes when the sample that ends it (x[257 j + 511] for port block
j, x[257 j + 382] for starboard block j) is written to staging. Its last word
(``smp_word`` = 1 for the port, 3 for the starboard) enters the clock-crossing
FIFO at the rising ``smp_clk`` edge after the one that captures it, and the
block completes at the fourth rising ``clk`` edge after the first one that
follows that FIFO write. The latency from the capturing edge is therefore one
``smp_clk`` period plus more than four and at most five ``clk`` periods, 83.9
to 92.4 ns at 20 MHz and 118 MHz and 80.8 to 88.5 ns at 20 MHz and 130 MHz, and
its spread of one ``clk`` period comes from the phase of the two clocks. In
simulation the first ``clk`` edge after the FIFO write always counts. In
silicon an edge within the synchronizer's setup window can miss it, which adds
one ``clk`` period.

Line port
---------

``line_clk`` is ``clk`` divided by four, high for two ``clk`` periods and low for
two. It runs whenever ``rst_n`` is high and the clk domain is out of reset, and
it is low in reset. ``line_data``, ``line_valid`` and ``line_start`` change one
``clk`` period after each rising edge of ``line_clk`` and are sampled by the host
on the rising edge of ``line_clk``.

At the rated rate each accepted ping gives two lines, port first. A line is a
4-byte header and 2,048 sample bytes, with ``line_valid`` high on all 2,052
bytes, and ``line_start`` high on the first header byte only. Between lines
``line_valid`` is low and ``line_data`` is 0.

==========  ==========================================================
header      content
==========  ==========================================================
byte 0      bit 7 side (0 port, 1 starboard); bit 6 line overrun; bit 5
            bottom detected in this ping; bit 4 this ping used a full
            search; bit 3 saturation in this ping; bits 2:0 are 0
byte 1      ping number [7:0], see below
byte 2      altitude [15:8], Q11.4, after this ping's update
byte 3      altitude [7:0]
==========  ==========================================================

A ping's own number is the number of pings accepted before it since reset,
modulo 256, so the first ping after reset is 0. The chip takes the number
when the first output of a block 0 leaves the engine, and both lines of a
ping carry the number taken last before the tracker updates the altitude for
that ping. A block 0 can miss the engine because a hold dropped it (MBIST
loaded and withdrawn before the grant) or the next block of its side
replaced it.

In release 1.5 and the 130 MHz grade the number is taken at port block 0 and at
starboard block 0, so both headers of a ping carry its own number whether or
not its starboard block 0 reached the engine. A ping that lost both block 0s
carries the number of the last earlier ping that kept one, or 0 if no ping has
done so since reset.

In releases 1.0 to 1.4 the number is taken at starboard block 0 only. A ping
whose starboard block 0 never reaches the engine carries in both headers the
number of the last earlier ping whose starboard block 0 reached the engine,
which is the ping before unless that ping lost its block 0 as well, or 0 if
no ping has done so since reset. The next ping carries its own number again.

Sample byte g (g = 0..2047) is the ground-range output of the resampler.

SPI
---

The host is the SPI master in mode 0. A frame is the time ``spi_cs_n`` is low.
The chip samples ``spi_mosi`` on each rising edge of ``spi_sclk``, MSB first,
and launches ``spi_miso`` on the rising edge, so the host samples it on the
following rising edge.

==========  ===============================  ===================================
edges       write frame (command 0x02)       read frame (command 0x03)
==========  ===============================  ===================================
1 to 8      command                          command
9 to 24     word address [15:0]              word address [15:0]
25 to 32    data [31:24]                     dummy; MISO enabled after edge 32
33 to 56    data [23:0]; write after 56      data [31:0] launched at edges 32..63
==========  ===============================  ===================================

A write takes effect once edge 56 has sampled data bit 0. A read is requested
at edge 24 and its data are captured at edge 32. The clk domain takes the
request within three ``clk`` periods of edge 24, and the read data settle
within 38 ``clk`` periods of edge 24, those three included, so a ``spi_sclk``
period must span at least five ``clk`` periods (``clk`` at 50 MHz or more for a
10 MHz SCLK). The request is then taken before edge 25. With
a slower ``clk`` a read frame can return the previous read's data or a mix of
old and new bits, although the access is still made. Edges beyond the frame's
length are ignored, and ``spi_miso`` then drives 0 until ``spi_cs_n`` rises. An
unknown command ignores the frame and leaves ``spi_miso`` at high impedance.
A write frame that ends before edge 56 makes no write. A read frame that ends
before edge 24 has no effect; one that ends later is still performed (a window
read while the engine runs sets ``ACCESS_ERR``) and its data are not sent.
``spi_cs_n`` must stay high for at least 100 ns between frames. It changes 0 to
45 ns after a rising ``spi_sclk`` edge, and falls at least 55 ns before the
frame's first rising edge.

Registers
---------

Addresses count 32-bit words. Unlisted addresses read as 0 and ignore writes.

=======  ==============  ====  ==========  ============================================
addr     name            acc   reset       content
=======  ==============  ====  ==========  ============================================
0x0000   ID              RO    0x524C5002  design identifier and revision,
                                           0x524C5001 in releases 1.0 to 1.4
0x0001   CTRL            RW    0           [0] RUN: accept pings and samples
0x0002   STATUS          RO    .           [0] engine busy, [1] ping active,
                                           from the accepted ``smp_ping`` until
                                           x[2438] of both sides or ``CTRL.RUN``
                                           cleared, [2] full search, [3] BIST
                                           hold granted, [4] line output active,
                                           from the start of a ping's port line
                                           to the end of its starboard line
0x0003   FLAGS           W1C   0           [0] PING_DONE, [1] PING_EARLY,
                                           [2] LINE_OVERRUN, [3] SAT,
                                           [4] ACCESS_ERR, [5] BLOCK_DROP
0x0004   IRQ_ENABLE      RW    0           one enable per FLAGS bit
0x0005   FWD_SCALE       RW    0x1FF       [8:0] halve after forward stage s
0x0006   INV_SCALE       RW    0           [8:0] halve after inverse stage t
0x0007   THRESHOLD       RW    0x1000      [15:0] detection threshold
0x0008   GATE            RW    64          [10:0] half width of the gated search
0x0009   BLANK           RW    0           [10:0] first slant index searched
0x000A   TRACK_SHIFT     RW    2           [2:0] altitude filter shift
0x000B   MISS_LIMIT      RW    4           [7:0] misses before a full search
0x000C   LINE_SHIFT      RW    8           [3:0] right shift before 8-bit
                                           saturation, 8 at most (a write of 9
                                           to 15 stores 8)
0x000D   ALTITUDE        RO    0           [14:0] altitude, Q11.4
0x000E   PING_COUNT      RO    0           [15:0] pings accepted since reset
0x000F   BLOCK_CYCLES    RO    0           [15:0] largest block time, see below
=======  ==============  ====  ==========  ============================================

``irq`` is high while any bit of FLAGS AND IRQ_ENABLE is set. A write of 1 to a
FLAGS bit clears it, and an event in the same cycle as the clear sets it
again. ``PING_DONE`` is set when the starboard line of a ping has been sent.

The tracker reads ``THRESHOLD``, ``GATE``, ``BLANK``, ``TRACK_SHIFT`` and
``MISS_LIMIT`` as it uses them. A write of one of them while the tracker
searches may apply to that ping in part, so they are written between pings.

``BLOCK_CYCLES`` holds the largest block time over all blocks since the
register was last written. A block time is the number of clk cycles from the
block's completion in staging (section Sample port) to its last line-memory
write. Any write to the register clears it, although a block time measured in
the cycle of the write is kept. A block time stops at 0xFFFF. Blocks that
never reach the line memory are never counted, and these are:

* a block that the next block of its side replaces in staging,
* a block that an MBIST hold clears from staging,
* the partly filled block of a ping ended by clearing ``CTRL.RUN``, whose
  completed blocks are counted as usual.

In release 1.5 and the 130 MHz grade every block is timed from its own
completion at any sample rate. Each side times up to three blocks at once, one
waiting in staging, one in the engine and one whose last outputs are still
being written. A block that replaces another in staging is timed from its own
completion. A block in flight when the register is written is still timed from
its own completion and counts toward the new maximum at its last write.

In releases 1.0 to 1.4 each side has one timer. Above 2.5 MS/s a side's next
block can complete while the engine still works on the one before, and the
timer then starts again at the later completion, so the older block is
counted from there (k cycles for a completion k cycles before the write) and
the newer one is not counted. At 2.5 MS/s and below each block is taken
within a few cycles of its completion, and both releases give the same count.

Memory windows
--------------

==============  =========  ======================================================
addresses       memory     layout
==============  =========  ======================================================
0x1000..0x10FF  twiddle    word k: W[k], bits 31:16 re, 15:0 im
0x2000..0x23FF  replica    address 0x2000 + 2w + h: half h of replica word w
                           (h = 0 bits 31:0, h = 1 bits 63:32)
0x3000..0x30FF  gain       word k: bits 15:0 gain for slant r = 8k..8k+7, Q8.8;
                           bits 31:16 read 0
==============  =========  ======================================================

The windows are served only while the engine is stopped, that is with
``CTRL.RUN`` = 0 and ``STATUS`` bit 0 clear, and outside BIST (section
Collisions). An access with ``CTRL.RUN`` = 1 or ``STATUS`` bit 0 set is
dropped, a read returns 0, and ``FLAGS.ACCESS_ERR`` is set. Register accesses
are served at any time. Writes to ``FWD_SCALE`` and ``INV_SCALE`` take effect
at the next block.

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001 and resets to IDCODE. ``tdo`` changes on the falling edge of ``tck``.

===========  ======  ==============  ==============================================
instruction  code    register        effect
===========  ======  ==============  ==============================================
EXTEST       0000    boundary        outputs driven from the boundary register
IDCODE       0001    ID, 32 bits     0x2C1AB001, 0x1C1AB001 in releases
                                     1.0 to 1.4
SAMPLE       0010    boundary        capture pads; preload update latches
MBIST        1000    BIST, 12 bits   start memory BIST, read its result
BYPASS       1111    bypass          also every other code
===========  ======  ==============  ==============================================

The IDCODE version field (bits 31:28) is 2 in release 1.5 and in the 130 MHz
grade, and 1 in releases 1.0 to 1.4. The manufacturer field is 0x000, to be
replaced by the customer's JEDEC code at integration.

The BIST register captures {fail[10:0], done}, done in bit 0, shifted out
first. The fail bits are, from bit 1 up: u_stage_port, u_stage_stbd, u_bank0,
u_bank1, u_bank2, u_bank3, u_twiddle, u_replica, u_tvg, u_line_port,
u_line_stbd.

Boundary register
-----------------

The boundary register has 50 cells. Cell 0 (``spi_sclk``) is shifted out first,
and cell 49 (``test_mode``) is next to ``tdi``. Input cells observe the pad. Output cells capture the core's value and,
in EXTEST, drive the pad from their update latch. The control cell drives
``spi_miso``'s enable (1 drives).

=======  =================  =======
cell     signal             kind
=======  =================  =======
0        spi_sclk           input
1        spi_cs_n           input
2        spi_mosi           input
3        spi_miso           output
4        spi_miso enable    control
5..8     scan_out[0..3]     output
9        smp_clk            input
10       smp_valid          input
11..22   smp_data[0..11]    input
23..26   smp_data[12..15]   input
27..28   smp_word[0..1]     input
29       smp_ping           input
30       clk                input
31       rst_n              input
32..35   scan_in[0..3]      input
36       line_clk           output
37..44   line_data[0..7]    output
45       line_valid         output
46       line_start         output
47       irq                output
48       scan_en            input
49       test_mode          input
=======  =================  =======

Resets
------

``rst_n`` is asserted asynchronously and resets every flip-flop outside the TAP
and the boundary register, except the SPI bit counter, which only ``spi_cs_n``
high clears so that a frame running at the release can be told apart. Its release reaches the clk and smp_clk domains
through two-flop synchronizers. The SPI logic is held by ``rst_n`` directly.

==========  =========  ================================================================
reset       minimum    first transfer after release
==========  =========  ================================================================
rst_n       200 ns     sample words at the first two smp_clk edges after the release
                       are ignored, a word at the third edge may or may not be taken,
                       and from the fourth edge on they are taken; a register
                       access is served once clk has had three edges; an SPI frame is
                       accepted if its first rising SCLK edge comes after the release
trst_n      100 ns     TMS is sampled from the first rising TCK edge after the release
spi_cs_n    100 ns     high between frames; clears the bit count, the shift register
                       and the MISO enable
==========  =========  ================================================================

The ``rst_n`` minimum of 200 ns is two periods of the slowest clock that the
reset serves (``spi_sclk``) and four of ``smp_clk``. A frame in progress when
``rst_n`` rises is ignored to its end. ``trst_n`` low, or five rising TCK edges
with TMS high, puts the TAP in Test-Logic-Reset with IDCODE and leaves the
core alone. ``rst_n`` never resets the TAP.

Collisions
----------

=============================================  ==============================================
requests that meet                             outcome
=============================================  ==============================================
sample write and engine read of a staging      the write is made, the read is issued again in
memory in one cycle                            the next cycle
engine line write and resampler or tracker     fixed slots: clk cycle 0 of every four writes,
read of a line memory                          1 and 2 are resampler reads, 3 tracker reads
block write to a line that the resampler has   the write is made, ``LINE_OVERRUN`` is set and
not yet passed                                 the side's next line header to be sent carries
                                               it, which is the overrun line itself when it
                                               has not started
host access to a memory window while the       dropped, a read returns 0, ``ACCESS_ERR``
engine runs                                    is set
host write of FLAGS and a flag event           the event wins
SPI frame against ``rst_n``                    a frame that has had a rising SCLK edge
                                               while ``rst_n`` was low is ignored to its end
BIST against functional traffic                BIST waits for the hold, granted between
                                               blocks with no search running, no line
                                               being sent and no memory-window access in
                                               progress. Sample writes are then masked
EXTEST against functional outputs              EXTEST drives every output pad; the core keeps
                                               running and its outputs are not seen
TAP reset during BIST                          the instruction leaves MBIST, BIST stops and
                                               the hold is released; ``rst_n`` and a reload of
                                               the replica, twiddle and gain memories follow
MBIST withdrawn before the hold is granted     BIST never starts and operation goes on
                                               without ``rst_n``; a ping whose samples are all
                                               in finishes with its lines
hold granted with a ping in progress           the ping is abandoned: its remaining blocks
                                               and its lines are dropped and the tracker is
                                               not updated
BIST started once a ping is complete           its lines that have not started are dropped,
                                               and so is the search of a side that waits
                                               for it. The tracker is updated only if the
                                               starboard search ended before the grant.
                                               Nothing is searched or sent after the hold
                                               from the line memories that BIST wrote
host access to a memory window during BIST     from the grant (``STATUS`` bit 3) until the
                                               hold is released, not served: a write is
                                               lost and a read returns 0, without
                                               ``ACCESS_ERR`` unless ``CTRL.RUN`` is 1. The
                                               grant waits for an access in progress, so an
                                               access is served whole before it or not at
                                               all
=============================================  ==============================================

In releases 1.0 to 1.5, 2.0 and 2.1 a memory-window access during BIST with ``CTRL.RUN`` = 0
is served and returns the memory's or the BIST's data, and a search or a line
that still waits at the grant is made after the hold is released, from the data
that BIST wrote.

Memory BIST
-----------

Loading MBIST starts March C- with a solid and a checkerboard background on
all eleven memories in parallel, once the hold is granted. The controller
starts only on a rise of the MBIST instruction that it has seen low since the
last ``rst_n``, so a reset with MBIST still loaded does not start it again.
Leaving BIST takes three steps in this order: load another instruction (or
reset the TAP), pulse ``rst_n``, and reload the replica, twiddle and gain
memories. ``done`` rises within 12,000 clk cycles of the hold being granted.
