Reference model
===============

The reference model in ``model/`` computes, ping by ping, every line byte that
Cinnabar-RLP sends for a given set of host writes and samples. It follows the
chapters "Signal processing" and "Interface" to the bit and uses integer
arithmetic wherever they fix the arithmetic. It has no notion of clock cycles,
so it says what the chip sends and never when. The testbench compares the
line port against the model's cases in ``tests/cases/``.

The model needs Python 3.11 and NumPy.

Structure
---------

==================  ==========================================================
module              content
==================  ==========================================================
``arith.py``        ``rnd``, ``sat16`` with a clip count, the products M and
                    Mc, ``rev8`` and a digit-by-digit integer square root
``engine.py``       forward DIF stages with the fused replica stage, inverse
                    DIT stages, one overlap-save block
``chip.py``         registers with their reset values, host writes and reads,
                    memory images, framing, magnitude and gain, line
                    memories, tracker, resampler, line header
``scene.py``        chirp, replica spectrum, twiddles, gain curve, seabed
                    echoes, the host's setup writes
``gen_cases.py``    the test cases and their files
``peaks.py``        the chirp compression figures below
``test_model.py``   tests of the model itself
==================  ==========================================================

Operation
---------

``Chip.write`` takes the host's word address and data as the SPI port does.
Registers keep only their defined bits, and the memory windows are written
only while ``CTRL.RUN`` is 0. Replica half h of word w lands in bits
32 h + 31 to 32 h of replica word w.

``Chip.ping`` takes one ping of at least 2,439 samples a side as complex
integers and ignores the samples after x[2438]. Each side is padded with 129
zero samples in front of x[0], so that starboard block 0 reads zeros for
x[-129] to x[-1]. The blocks of both sides run through the transform with the
FWD_SCALE and INV_SCALE schedules, and every output with 0 <= r <= 2047 is
written to the side's line memory after magnitude and gain. Every ``sat16``
that clips is counted per component and per step (forward add, forward
twiddle, replica, inverse twiddle, inverse add). A count above zero in any
block of either side sets the saturation bit of both headers of the ping and
``FLAGS.SAT``.

The tracker then searches both lines over one window, updates its state and
passes the new altitude to the resampler, which forms the port line and then
the starboard line. Tracker state, line memories and the ping count carry over
from ping to ping, as in the chip. Each ping returns the lines, the window,
both sides' detections, the altitude, the clip counts and the 2 x 2,052 line
bytes.

The model leaves out the order of events in time: ping acceptance and
``PING_EARLY``, ``BLOCK_DROP``, ``BLOCK_CYCLES``, ``STATUS``, the interrupt,
SPI framing, JTAG and BIST. A case that depends on that order gives it to
``Chip.ping`` as input instead. ``blocks`` names the blocks of each side that
reach the line memory, so that a block lost to a hold or replaced by the next
block of its side is left out. ``early`` carries blocks of the next ping that
are written while this ping's lines wait, with the first line sample that
the waiting line forms from the new values. The writes are made, as the
collision table of the Interface chapter says, ``LINE_OVERRUN`` is set, and
header bit 6 marks the overrun line itself when the write came before it
started, and the side's next line otherwise or when later writes landed
after its start. Without ``early`` header bit 6 is 0.

A ping whose ``blocks`` leave out every block 0 that gives the header its ping
number (Interface chapter, section Line port) carries in both headers the
number taken last. A block 0 in ``early`` counts from the next ping on,
because the model takes it as written after the current ping's lines were
requested.

Revisions
---------

``Chip(revision=2)`` follows release 1.5, and the default, revision 1,
follows releases 1.0 to 1.4. The revision is the one that the ``ID``
register and the IDCODE version field carry. Two results depend on it:

==========================  =====================  ======================
result                      revision 1             revision 2
==========================  =====================  ======================
``ID`` register             0x524C5001             0x524C5002
block 0 that gives the      starboard              port or starboard
header's ping number
==========================  =====================  ======================

``BLOCK_CYCLES`` is not modelled, so its rule of release 1.5 is judged by the
testbench alone. Every block of the six generated cases and of ``block_time``
reaches the line memory, so their files are the same in both revisions, and
the tests replay the six in both.

The ``overrun`` case of release 1.5 lies in ``eco/cases/overrun``, written by
``python3 eco/cases/overrun/make_case.py``, which runs the generator of the
locked case with revision 2. Ping 2 loses its starboard block 0 to a hold,
and its port block 0 is written while ping 1's lines wait, so both of its
headers carry 2 where the locked case has 1. Nothing else differs, and a test
regenerates the case and checks exactly that against the locked files.

Test scenes
-----------

The port replica is a rising linear FM chirp of 256 samples and the
starboard replica a falling one, both of unit amplitude, sweeping 0.4 of the
sample rate centred on zero. The replica spectrum is conj(H[k]) of the chirp
padded to 512 samples, scaled so that its largest component is 32767 and
rounded to the nearest integer. The twiddles are
W[k] = (round(32767 cos(2 pi k / 512)), round(-32767 sin(2 pi k / 512))).
No twiddle value lies within 0.007 of a half, so the rounding rule for ties
does not matter there.

The gain curve rises linearly with slant range. Word k holds
round(256 a (1 + (8 k + 4) / R)) in Q8.8, with a = 1 and R = 300 samples unless
a case says otherwise.

A seabed is a row of reflectors, one per slant range. The bottom is a single
reflector at the altitude with a random phase. Backscatter beyond it is
complex Gaussian with an amplitude that falls as altitude / r, and point
targets and acoustic shadows (ranges set to zero) can be added. The samples
are the reflectors convolved with the side's chirp, so that each echo is the
chirp delayed to its range, plus complex Gaussian receiver noise, rounded and
clipped to 16 bits. Every case uses its own seed of NumPy's default
generator.

Chirp compression
-----------------

A point echo of amplitude 1,000 at a known range, without noise, with a flat
gain of 1.0 and the reset schedules, comes out as a peak of about 9,000 at
that range on both sides. The peak-to-sidelobe ratio counts every sample more
than three from the peak, which is about what an unweighted linear FM pulse
gives. The table was produced by ``python3 -m model.peaks``.

==========  =========  ==============  ==============  ===================
echo range  port peak  port PSLR (dB)  starboard peak  starboard PSLR (dB)
==========  =========  ==============  ==============  ===================
0           0          14.3            0               14.3
127         127        14.1            127             14.1
128         128        14.2            128             14.2
257         257        14.2            257             14.2
1000        1000       14.1            1000            14.2
1927        1927       14.2            1927            14.2
2047        2047       14.3            2047            14.3
==========  =========  ==============  ==============  ===================

The ranges include the block edges of both sides and the first and last
written outputs. Because the sweep couples frequency to delay, a replica
shifted by one bin moves the peak by one sample (1.25 for this sweep rate)
and by four bins moves it by five. The other side's replica leaves no peak
(0.1 dB).

Test cases
----------

Each case folder holds plain hex files for ``$readmemh``. The first line of
each file is a comment naming the command that wrote it.

================  ===========================================================
file              lines
================  ===========================================================
``info.hex``      setup writes, sample lines, expected bytes, pings (8 digits
                  each)
``setup.hex``     {address[15:0], data[31:0]}: twiddles, replica halves, gain
                  words, FWD_SCALE to LINE_SHIFT, then CTRL = 1
``samples.hex``   {flags[3:0], port I, port Q, starboard I, starboard Q}, one
                  sample period a line, flags bit 0 on x[0] of each ping
``expected.hex``  every line byte, port line then starboard line per ping
``lines.hex``     line memory after each ping, port then starboard, 2,048
                  values each
``alt.hex``       altitude after each ping, Q11.4
================  ===========================================================

Registers not listed below keep their reset values.

==================  =====  ======  ======  ==============================  ===============================================
case                pings  period  size    registers                       exercises
==================  =====  ======  ======  ==============================  ===============================================
workload            3      2,439   251 kB  THRESHOLD 0x4000                sustained load, altitude near 300, targets and
                                                                           shadows, lock and two gated updates, no clip
track               8      2,560   652 kB  THRESHOLD 0x4000, GATE 64,      lock from a full search, gated updates with
                                           TRACK_SHIFT 3, MISS_LIMIT 2     positive and negative steps, two pings without
                                                                           a bottom and the full search they cause, a
                                                                           step of 1,000 samples regained at once,
                                                                           samples after x[2438] discarded
fullscale_scaled    1      2,439   97 kB   INV_SCALE 0x007                 x[0] = 20000 - 20000j against x[256], patterns
                                                                           of +-32767 and -32768, clips in the forward add
                                                                           (32767 - -32768 rounds to 32768), in twiddle
                                                                           products and in the inverse, sat16u in the gain
fullscale_unscaled  1      2,439   97 kB   FWD_SCALE 0, INV_SCALE 0x1FF,   x[0] = 20000 against x[256] = -20000, +-32767
                                           LINE_SHIFT 6                    patterns through saturating stages, replica
                                                                           products that clip
edges               1      2,439   97 kB   THRESHOLD 0x3000, gain with     distinct echoes at r = 3 to 135 and 2,041 to
                                           R = 1000                        2,047, strong echoes at 2,052 to 2,170 that
                                                                           would be taken for the bottom if they wrapped,
                                                                           altitude 1,199, so bytes 1,660 to 2,047 are 0
short               1      2,439   97 kB   THRESHOLD 0x0800, LINE_SHIFT 4  small samples and a bottom at 150, for reset
                                                                           and BIST runs
==================  =====  ======  ======  ==============================  ===============================================

The stale staging contents that starboard block 0 must not see come from the
previous ping in workload and track. In the single-ping cases they are
whatever the staging memories hold after reset or BIST.

Regeneration and tests
----------------------

From the top of the repository::

    python3 -m model.gen_cases                 # every case into tests/cases
    python3 -m model.gen_cases edges short     # some of them
    python3 -m model.gen_cases --out DIR       # elsewhere
    python3 -m pytest model/test_model.py      # tests of the model

The tests check the forward and inverse stages against NumPy's FFT to within
their rounding, the chirp peaks in the line and in ground range, the integer
square root, the tracker rules, the register map, the header and the case
files, which are replayed from the hex alone. Each check is also run once on
a wrong input (a replica shifted by one bin, the other side's replica,
conjugated twiddles, a rounding square root, another TRACK_SHIFT), where it
must fail.

The generator prints each ping's window, detections, altitude and clip counts.
It stops with exit status 1, and writes nothing for that case, when a scene no
longer does what its case needs, such as a bottom that is not found within
three samples of its range. A test regenerates every case and compares it
with the committed files, so a change of the model or of NumPy's generators
that alters a case fails the tests until the cases are written again.

Readings of the specification
-----------------------------

Where the chapter "Signal processing" leaves room, the model reads it as
follows.

* The gated update is alt + (((det << 4) - alt) >>> TRACK_SHIFT).
* Only ``sat16`` in the transform sets ``SAT``. The ``sat16u`` of the gain and
  the ``sat8u`` of the resampler do not.
* Header bits 3, 4 and 5 belong to the ping and are equal in both lines: any
  clip in any block of either side, the search mode the ping used, and a
  detection on either side.
* Byte 1 is the number of pings accepted before this one, modulo 256, and
  bytes 2 and 3 hold the altitude after the update even when nothing was
  detected.
* The miss count is cleared only by a detection. It keeps its value while the
  tracker is in full search.
* LINE_SHIFT values 9 to 15 act as 8.
* The line memories start at 0. Every ping writes all 2,048 values of both
  lines, so the start value is never seen.
