import numpy as np

from .arith import rev8

SIZE = 512
REPLICA_LENGTH = 256
OUTPUTS = 257

BIT_REVERSED_BINS = np.array([rev8(m) for m in range(256)], dtype=np.int64)


def butterfly_pairs(span):
    index = np.arange(SIZE, dtype=np.int64)
    return index[(index & span) == 0]


def forward(x_re, x_im, twiddle, replica, fwd_scale, saturation):
    """Forward DIF stages 0..8 with the fused replica multiply; bit-reversed out."""
    x_re = np.array(x_re, dtype=np.int64)
    x_im = np.array(x_im, dtype=np.int64)
    w_re, w_im = twiddle
    c_re, c_im = replica

    for stage in range(9):
        span = SIZE >> (stage + 1)
        upper = butterfly_pairs(span)
        lower = upper + span
        halve = (fwd_scale >> stage) & 1

        saturation.step = "forward add"
        sum_re = saturation.scale(x_re[upper] + x_re[lower], halve)
        sum_im = saturation.scale(x_im[upper] + x_im[lower], halve)
        diff_re = saturation.scale(x_re[upper] - x_re[lower], halve)
        diff_im = saturation.scale(x_im[upper] - x_im[lower], halve)

        if stage < 8:
            saturation.step = "forward twiddle"
            k = (upper % span) << stage
            x_re[upper], x_im[upper] = sum_re, sum_im
            x_re[lower], x_im[lower] = saturation.multiply(diff_re, diff_im, w_re[k], w_im[k])
        else:
            saturation.step = "replica"
            k = BIT_REVERSED_BINS[upper >> 1]
            x_re[upper], x_im[upper] = saturation.multiply(sum_re, sum_im, c_re[k], c_im[k])
            x_re[lower], x_im[lower] = saturation.multiply(diff_re, diff_im, c_re[k + 256], c_im[k + 256])

    return x_re, x_im


def inverse(x_re, x_im, twiddle, inv_scale, saturation):
    """Inverse DIT stages 0..8, bit-reversed in, natural order out."""
    x_re = np.array(x_re, dtype=np.int64)
    x_im = np.array(x_im, dtype=np.int64)
    w_re, w_im = twiddle

    for stage in range(9):
        span = 1 << stage
        upper = butterfly_pairs(span)
        lower = upper + span
        halve = (inv_scale >> stage) & 1

        saturation.step = "inverse twiddle"
        k = (upper % span) << (8 - stage)
        p_re, p_im = saturation.multiply_conj(x_re[lower], x_im[lower], w_re[k], w_im[k])

        saturation.step = "inverse add"
        sum_re = saturation.scale(x_re[upper] + p_re, halve)
        sum_im = saturation.scale(x_im[upper] + p_im, halve)
        diff_re = saturation.scale(x_re[upper] - p_re, halve)
        diff_im = saturation.scale(x_im[upper] - p_im, halve)
        x_re[upper], x_im[upper] = sum_re, sum_im
        x_re[lower], x_im[lower] = diff_re, diff_im

    return x_re, x_im


def compress_block(x_re, x_im, twiddle, replica, fwd_scale, inv_scale, saturation):
    """One overlap-save block: 512 samples in, the 257 valid range outputs out."""
    spectrum = forward(x_re, x_im, twiddle, replica, fwd_scale, saturation)
    y_re, y_im = inverse(*spectrum, twiddle, inv_scale, saturation)
    return y_re[:OUTPUTS], y_im[:OUTPUTS]
