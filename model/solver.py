from dataclasses import dataclass, field
import math

import numpy as np

from .arith import DELAYS, GAIN, POINTS, TAPS, rnd, sat, to_unsigned

STAGES = 5
VALUE_BITS = 12
TAP_BITS = 10
TWIDDLE_SHIFT = 11


def round_half_up(value):
    return math.floor(value + 0.5)


# Forward twiddles T(t) and the inverse imaginary parts
TWIDDLE_RE = [round_half_up(1024 * math.cos(2 * math.pi * t / POINTS)) for t in range(POINTS // 2)]
TWIDDLE_IM = [round_half_up(-1024 * math.sin(2 * math.pi * t / POINTS)) for t in range(POINTS // 2)]
INVERSE_TWIDDLE_IM = [round_half_up(1024 * math.sin(2 * math.pi * t / POINTS)) for t in range(POINTS // 2)]

SEED = [(1 << 24) // (2 * (129 + 2 * i)) + ((1 << 24) % (2 * (129 + 2 * i)) >= (129 + 2 * i))
        for i in range(64)]


def bitrev5(index):
    return int(f"{index:05b}"[::-1], 2)


def butterflies(stage):
    """(a, b, t) of every butterfly of a stage."""
    half = 16 >> stage
    result = []
    for a in range(POINTS):
        if not a & half:
            result.append((a, a + half, (a % half) << stage))
    return result


def transform(x_re, x_im, twiddle_im):
    """Five in-place DIF stages on lists of 32 integers.  Returns the array after every stage."""
    x_re = list(x_re)
    x_im = list(x_im)
    history = []
    for stage in range(STAGES):
        for a, b, t in butterflies(stage):
            diff_re = x_re[a] - x_re[b]
            diff_im = x_im[a] - x_im[b]
            x_re[a] = rnd(x_re[a] + x_re[b], 1)
            x_im[a] = rnd(x_im[a] + x_im[b], 1)
            product_re = diff_re * TWIDDLE_RE[t] - diff_im * twiddle_im[t]
            product_im = diff_re * twiddle_im[t] + diff_im * TWIDDLE_RE[t]
            x_re[b] = sat(rnd(product_re, TWIDDLE_SHIFT), VALUE_BITS)
            x_im[b] = sat(rnd(product_im, TWIDDLE_SHIFT), VALUE_BITS)
        history.append((list(x_re), list(x_im)))
    return history


def forward_transform(h_re, h_im):
    """Bins of one antenna's 16 estimates in natural order, and the array after each stage."""
    padded_re = [int(v) for v in h_re] + [0] * (POINTS - DELAYS)
    padded_im = [int(v) for v in h_im] + [0] * (POINTS - DELAYS)
    history = transform(padded_re, padded_im, TWIDDLE_IM)
    out_re, out_im = history[-1]
    bins_re = [out_re[bitrev5(k)] for k in range(POINTS)]
    bins_im = [out_im[bitrev5(k)] for k in range(POINTS)]
    return bins_re, bins_im, history


def inverse_transform(w_re, w_im):
    """w(m) in natural order from weights in natural order, and the array after each stage."""
    history = transform([int(v) for v in w_re], [int(v) for v in w_im], INVERSE_TWIDDLE_IM)
    out_re, out_im = history[-1]
    return ([out_re[bitrev5(m)] for m in range(POINTS)],
            [out_im[bitrev5(m)] for m in range(POINTS)], history)


@dataclass
class BinResult:
    """Bin unit values of one bin k."""

    power: int
    denominator: int
    position: int
    mantissa: int
    seed: int
    product: int
    correction: int
    reciprocal: int
    scale: int
    shift: int
    weight_re: tuple
    weight_im: tuple


def scale_weight(value, shift):
    if shift >= 0:
        value = value << shift
    else:
        value = rnd(value, -shift)
    return sat(value, VALUE_BITS)


def bin_unit(h0_re, h0_im, h1_re, h1_im, noise, exponent, pilots, gain=GAIN):
    """Weights of one bin from the two antennas' bin values."""
    power = h0_re * h0_re + h0_im * h0_im + h1_re * h1_re + h1_im * h1_im
    denominator = power + noise
    position = denominator.bit_length() - 1
    if position <= 15:
        mantissa = denominator << (15 - position)
    else:
        mantissa = denominator >> (position - 15)
    seed = SEED[(mantissa >> 9) & 63]
    product = mantissa * seed
    correction = ((1 << 32) - product) >> 15
    reciprocal = rnd(seed * correction, 16)
    scale = pilots * reciprocal
    shift = gain - 16 - exponent - position
    weight_re = (scale_weight(h0_re * scale, shift), scale_weight(h1_re * scale, shift))
    weight_im = (scale_weight(-h0_im * scale, shift), scale_weight(-h1_im * scale, shift))
    return BinResult(power, denominator, position, mantissa, seed, product, correction,
                     reciprocal, scale, shift, weight_re, weight_im)


@dataclass
class Solution:
    """Every step of one solve.  Per-antenna lists are indexed [antenna][index]."""

    bins_re: list
    bins_im: list
    forward_stages: list
    bins: list
    weights_re: list
    weights_im: list
    inverse_stages: list
    impulse_re: list
    impulse_im: list
    taps_re: np.ndarray
    taps_im: np.ndarray
    words: list = field(default_factory=list)


def window(impulse_re, impulse_im):
    """tau(j) = sat(rnd(w((32 - j) mod 32), 2), 10) for j = 0 .. 11."""
    taps_re = [sat(rnd(impulse_re[(POINTS - j) % POINTS], 2), TAP_BITS) for j in range(TAPS)]
    taps_im = [sat(rnd(impulse_im[(POINTS - j) % POINTS], 2), TAP_BITS) for j in range(TAPS)]
    return taps_re, taps_im


def tap_words(taps_re, taps_im):
    """Twelve 40-bit words: antenna 0 I 9:0, Q 19:10, antenna 1 I 29:20, Q 39:30."""
    words = []
    for j in range(TAPS):
        word = 0
        for offset, value in enumerate((taps_re[0][j], taps_im[0][j], taps_re[1][j], taps_im[1][j])):
            word |= int(to_unsigned(int(value), TAP_BITS)) << (TAP_BITS * offset)
        words.append(word)
    return words


def solve(estimate, gain=GAIN):
    """Full solve of an Estimate."""
    bins_re, bins_im, forward_stages = [], [], []
    for antenna in range(2):
        re, im, history = forward_transform(estimate.h_re[antenna], estimate.h_im[antenna])
        bins_re.append(re)
        bins_im.append(im)
        forward_stages.append(history)

    bins = []
    weights_re = [[0] * POINTS, [0] * POINTS]
    weights_im = [[0] * POINTS, [0] * POINTS]
    for k in range(POINTS):
        result = bin_unit(bins_re[0][k], bins_im[0][k], bins_re[1][k], bins_im[1][k],
                          estimate.noise, estimate.exponent, estimate.pilots, gain)
        bins.append(result)
        for antenna in range(2):
            weights_re[antenna][k] = result.weight_re[antenna]
            weights_im[antenna][k] = result.weight_im[antenna]

    impulse_re, impulse_im, inverse_stages = [], [], []
    taps_re, taps_im = [], []
    for antenna in range(2):
        re, im, history = inverse_transform(weights_re[antenna], weights_im[antenna])
        impulse_re.append(re)
        impulse_im.append(im)
        inverse_stages.append(history)
        tap_re, tap_im = window(re, im)
        taps_re.append(tap_re)
        taps_im.append(tap_im)

    taps_re = np.array(taps_re, dtype=np.int64)
    taps_im = np.array(taps_im, dtype=np.int64)
    return Solution(bins_re, bins_im, forward_stages, bins, weights_re, weights_im,
                    inverse_stages, impulse_re, impulse_im, taps_re, taps_im,
                    tap_words(taps_re, taps_im))


if __name__ == "__main__":
    print("TWIDDLE_RE =", TWIDDLE_RE)
    print("TWIDDLE_IM =", TWIDDLE_IM)
    print("SEED =", [f"16'h{value:04x}" for value in SEED])
