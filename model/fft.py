# Fixed-point record FFT

import numpy as np

W8_COS = np.array([4096, 2896, 0, -2896], dtype=np.int64)
W8_SIN = np.array([0, -2896, -4096, -2896], dtype=np.int64)


def rhe(value, shift):
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def sat14(value):
    return np.clip(value, -8192, 8191)


def cmul(a, b, c, d):
    return sat14(rhe(a * c - b * d, 12)), sat14(rhe(a * d + b * c, 12))


def twiddle(exponent, size):
    # Python round() is half to even, as the ROM generator uses
    angles = 2 * np.pi * np.atleast_1d(np.asarray(exponent, dtype=np.float64)) / size
    cosines = np.array([round(4096 * np.cos(x)) for x in angles], dtype=np.int64)
    sines = np.array([round(-4096 * np.sin(x)) for x in angles], dtype=np.int64)
    return cosines, sines


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bit_reverse_table(bits):
    return np.array([bit_reverse(k, bits) for k in range(1 << bits)], dtype=np.int64)


def stage_factors(stage, log2n):
    n = 1 << log2n
    position = np.arange(n)
    group_place = (stage - 1) % 3
    group_start = stage - group_place
    size_log2 = log2n - (group_start - 1)
    size = 1 << size_log2
    offset = position % size

    def bit(j):
        if j < 0:
            return np.zeros_like(offset)
        return (offset >> j) & 1

    cosines = np.full(n, 4096, dtype=np.int64)
    sines = np.zeros(n, dtype=np.int64)
    exponents = np.zeros(n, dtype=np.int64)
    if stage < log2n:
        if group_place == 0:
            select = (bit(size_log2 - 1) == 1) & (bit(size_log2 - 2) == 1)
            cosines[select] = 0
            sines[select] = -4096
            exponents[select] = size // 4
        elif group_place == 1:
            eighth = bit(size_log2 - 1) + 2 * bit(size_log2 - 2)
            select = (bit(size_log2 - 3) == 1) & (eighth != 0)
            cosines[select] = W8_COS[eighth[select]]
            sines[select] = W8_SIN[eighth[select]]
            exponents[select] = eighth[select] * (size // 8)
        else:
            exponents = (offset % max(size // 8, 1)) * (
                bit(size_log2 - 1) + 2 * bit(size_log2 - 2) + 4 * bit(size_log2 - 3))
            select = exponents != 0
            if select.any():
                cosines[select], sines[select] = twiddle(exponents[select], size)
    return cosines, sines, exponents, size


_FACTOR_CACHE = {}


def _factors(log2n):
    if log2n not in _FACTOR_CACHE:
        _FACTOR_CACHE[log2n] = [stage_factors(s, log2n) for s in range(1, log2n + 1)]
    return _FACTOR_CACHE[log2n]


def fft_record(re, im, log2n=None, exact=False, probe=None):
    """Return the record transform in bit-reversed position order.

    A dict given as probe collects each stage's sums and differences, halved
    where the stage halves, before they saturate.
    """
    if log2n is None:
        log2n = len(re).bit_length() - 1
    n = 1 << log2n
    kind = np.float64 if exact else np.int64
    x_re = np.array(re, dtype=kind).copy()
    x_im = np.array(im, dtype=kind).copy()
    position = np.arange(n)
    for stage, (cosines, sines, exponents, size) in enumerate(_factors(log2n), start=1):
        span = 1 << (log2n - stage)
        index = position.reshape(-1, 2 * span)
        top = index[:, :span].ravel()
        bottom = index[:, span:].ravel()

        # butterfly, halving on odd stages
        a_re, a_im, b_re, b_im = x_re[top], x_im[top], x_re[bottom], x_im[bottom]
        u_re, u_im, v_re, v_im = a_re + b_re, a_im + b_im, a_re - b_re, a_im - b_im
        if probe is not None and not exact:
            probe[stage] = (u_re, u_im, v_re, v_im)
            if stage % 2 == 1:
                probe[stage] = tuple(rhe(value, 1) for value in probe[stage])
        if exact:
            if stage % 2 == 1:
                u_re, u_im, v_re, v_im = u_re / 2, u_im / 2, v_re / 2, v_im / 2
        elif stage % 2 == 1:
            # halving can still reach 8192, from 8191 - (-8192)
            u_re, u_im = sat14(rhe(u_re, 1)), sat14(rhe(u_im, 1))
            v_re, v_im = sat14(rhe(v_re, 1)), sat14(rhe(v_im, 1))
        else:
            u_re, u_im, v_re, v_im = sat14(u_re), sat14(u_im), sat14(v_re), sat14(v_im)
        x_re[top], x_im[top], x_re[bottom], x_im[bottom] = u_re, u_im, v_re, v_im

        # position factor after the butterflies
        select = (cosines != 4096) | (sines != 0)
        if not select.any():
            continue
        if exact:
            factor = np.exp(-2j * np.pi * exponents[select] / size)
            z = (x_re[select] + 1j * x_im[select]) * factor
            x_re[select], x_im[select] = z.real, z.imag
        else:
            x_re[select], x_im[select] = cmul(x_re[select], x_im[select],
                                              cosines[select], sines[select])
    return x_re, x_im
