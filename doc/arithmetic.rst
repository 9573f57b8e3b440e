Signal processing
=================

This chapter fixes the arithmetic of the range-line path to the bit. The
reference model in ``model/`` and the RTL must agree with it exactly.

Notation
--------

``sat16(v)`` clamps ``v`` to [-32768, 32767]. ``sat16u(v)`` clamps to
[0, 65535] and ``sat8u(v)`` to [0, 255]. ``rnd(v, k)`` is
``floor((v + 2**(k-1)) / 2**k)`` for ``k`` >= 1, which rounds half up.
``rev8(m)`` reverses the eight bits of ``m``. Complex values are pairs
(re, im) of 16-bit two's complement integers, stored as {re, im} with re in
the upper half of the word. Sums and differences of two 16-bit values are
formed at 17 bits before any scaling or saturation.

Every ``sat16`` that clips sets the sticky ``SAT`` flag and the saturation
bit of the ping's line headers. Clipping in ``sat16u`` and ``sat8u`` does not.

Complex products
----------------

A product of a data value ``a`` and a coefficient ``w`` is

* ``M(a, w)  = (sat16(rnd(ar*wr - ai*wi, 15)), sat16(rnd(ar*wi + ai*wr, 15)))``
* ``Mc(a, w) = (sat16(rnd(ar*wr + ai*wi, 15)), sat16(rnd(ai*wr - ar*wi, 15)))``

``Mc`` multiplies by the conjugate of ``w`` without negating ``wi``, so
``wi`` = -32768 is valid. Coefficients are Q1.15.

Samples and framing
-------------------

A sample is {I, Q} with I and Q 16-bit two's complement. Each side counts its
samples from the start of a ping, x[0], x[1], and so on. Samples x[n] with
n < 0 are 0. A ping holds x[0] to x[2438] on each side, and later samples of a
ping are discarded.

The transform size is N = 512 and the replica length M = 256. A block based at
``b`` takes x[b] to x[b+511] and yields the range outputs y[b] to y[b+256].

============  ==========================  ========  =====================
side          block base b                blocks    completes at
============  ==========================  ========  =====================
port          257 j                       j = 0..7  x[257 j + 511]
starboard     257 j - 129                 j = 0..8  x[257 j + 382]
============  ==========================  ========  =====================

Forward transform
-----------------

The forward transform is a radix-2 decimation-in-frequency FFT with nine
stages s = 0..8 on the array X[0..511], loaded with X[n] = x[b+n]. Stage s has
span d = 256 >> s and processes every pair (p, p+d) with (p & d) = 0:

* ``a = X[p]``, ``c = X[p+d]``
* ``sum = a + c`` and ``diff = a - c``, per component at 17 bits
* if bit s of ``FWD_SCALE`` is set, ``sum = sat16(rnd(sum, 1))`` and
  ``diff = sat16(rnd(diff, 1))``, otherwise ``sum = sat16(sum)`` and
  ``diff = sat16(diff)``
* for s < 8, ``X[p] = sum`` and ``X[p+d] = M(diff, W[k])`` with
  ``k = (p mod d) << s``

Scaling and saturation are applied at the pre-add, so every multiplier
operand is a 16-bit value.

Stage 8 has d = 1 and is fused with the replica multiply. For the pair
(2m, 2m+1), with ``k = rev8(m)`` and ``R`` the replica word of the block's side
at word ``k``:

* ``X[2m]   = M(sum,  C[k])``
* ``X[2m+1] = M(diff, C[k+256])``

where C[k] is the replica coefficient held in the low half of the word and
C[k+256] the one in the high half. No twiddle product is formed in stage 8.

Twiddles
--------

Twiddle word k (k = 0..255) holds W[k] = (wr, wi) with wr in bits 31:16 and wi
in bits 15:0, intended as W[k] = exp(-j 2 pi k / 512) in Q1.15, that is
wr = cos(2 pi k / 512) and wi = -sin(2 pi k / 512). The host loads the table.
The reference model and the testbench use ``round(32767 cos)`` and
``round(-32767 sin)``.

Replica
-------

The replica memory holds conj(H[k]), the conjugate of the replica spectrum,
in Q1.15. Word k of a side holds C[k] in bits 31:0 and C[k+256] in bits 63:32,
each as {re, im}. Port uses words 0..255 and starboard words 256..511.

Inverse transform
-----------------

The inverse transform is a radix-2 decimation-in-time FFT with nine stages
t = 0..8 on the forward result in place (bit-reversed order in, natural order
out). Stage t has span d = 1 << t and processes every pair (q, q+d) with
(q & d) = 0:

* ``a = X[q]``, ``p = Mc(X[q+d], W[k])`` with ``k = (q mod d) << (8 - t)``
* ``sum = a + p`` and ``diff = a - p`` at 17 bits
* if bit t of ``INV_SCALE`` is set, ``sum = sat16(rnd(sum, 1))`` and
  ``diff = sat16(rnd(diff, 1))``, otherwise ``sat16`` alone
* ``X[q] = sum`` and ``X[q+d] = diff``

After stage 8, X[n] for n = 0..256 is the range output y[b+n]. The inverse has
no 1/N factor beyond the schedules.

Magnitude and gain
------------------

For a range output y[r] = (yr, yi), with ``ar = |yr|`` and ``ai = |yi|`` at 17
bits (the magnitude of -32768 is 32768), ``mx = max(ar, ai)`` and ``mn = min(ar, ai)``:

* ``mag = mx + (mn >> 2) + (mn >> 3)``
* ``line[r] = sat16u((mag * G[r >> 3] + 128) >> 8)``

G is the 16-bit unsigned gain word of the time-varied gain memory, in Q8.8.
The magnitude approximation lies between 0.972 and 1.068 times the true
magnitude, from 2.8% low at equal components to 6.8% high at a component
ratio of 0.375, before the flooring of the two shifts.

Only outputs with 0 <= r <= 2047 are written. Each line holds 2,048 unsigned
16-bit values, four to a 64-bit word: line[r] sits in word r >> 2, bits
16 (r & 3) + 15 to 16 (r & 3).

Bottom tracker
--------------

The tracker state is the altitude ``alt`` (unsigned Q11.4, reset 0), the miss
count (8 bits, reset 0) and the full-search bit (reset 1). Once a side's last
block has been written, that side's line is searched over [lo, hi]:

* full search: lo = ``BLANK`` and hi = 2047
* gated search: with ``ai = alt >> 4``, lo = max(``BLANK``, ai - ``GATE``) and
  hi = min(2047, ai + ``GATE``)

The side's detection is the smallest r in [lo, hi] with line[r] > ``THRESHOLD``
(none if lo > hi or no sample exceeds it). Both sides search with the altitude
of the previous ping. At the end of the ping, ``det`` is the smaller of the two
sides' detections, and:

* detection after a full search: ``alt = det << 4``, full = 0, miss = 0
* detection after a gated search:
  ``alt = alt + ((det << 4) - alt) >>> TRACK_SHIFT`` (arithmetic shift, which
  floors), miss = 0
* no detection after a gated search: miss = min(255, miss + 1), and full = 1
  once miss >= max(1, ``MISS_LIMIT``)
* no detection after a full search: no change

Resampler
---------

After the ping's altitude update, with h = alt >> 4, each side's ground-range
line is formed for g = 0..2047, port first:

* ``s = isqrt(256 (g*g + h*h))``, the slant range with 4 fractional bits
* if s > 32752 (2047 in whole samples), the output is 0
* else with i = s >> 4, f = s & 15, and line[2048] taken as 0:
  ``v = (line[i] (16 - f) + line[i+1] f) >> 4`` and the output is
  ``sat8u(v >> min(8, LINE_SHIFT))``

The slant index s never falls as g rises.
