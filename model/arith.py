import numpy as np


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def rev8(index):
    result = 0
    for bit in range(8):
        result |= ((index >> bit) & 1) << (7 - bit)
    return result


class Saturation:
    """Counts every sat16 that clips, per component and per step of the transform."""

    def __init__(self):
        self.count = 0
        self.step = "other"
        self.by_step = {}

    def sat16(self, value):
        clipped = np.clip(value, -32768, 32767)
        clips = int(np.count_nonzero(clipped != value))
        if clips:
            self.count += clips
            self.by_step[self.step] = self.by_step.get(self.step, 0) + clips
        return clipped

    def multiply(self, a_re, a_im, w_re, w_im):
        re = self.sat16(rnd(a_re * w_re - a_im * w_im, 15))
        im = self.sat16(rnd(a_re * w_im + a_im * w_re, 15))
        return re, im

    def multiply_conj(self, a_re, a_im, w_re, w_im):
        re = self.sat16(rnd(a_re * w_re + a_im * w_im, 15))
        im = self.sat16(rnd(a_im * w_re - a_re * w_im, 15))
        return re, im

    def scale(self, value, halve):
        if halve:
            return self.sat16(rnd(value, 1))
        return self.sat16(value)


def sat16u(value):
    return np.clip(value, 0, 65535)


def sat8u(value):
    return np.clip(value, 0, 255)


def isqrt(value):
    # digit by digit, two bits a step, as a 16-step hardware root would run
    if value < 0:
        raise ValueError("isqrt of a negative value")
    root = 0
    remainder = value
    bit = 1 << 62
    while bit > value:
        bit >>= 2
    while bit:
        if remainder >= root + bit:
            remainder -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def to_signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def pack_complex(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def unpack_complex(word):
    return to_signed16(word >> 16), to_signed16(word)
