from dataclasses import dataclass

import numpy as np

from .arith import DELAYS, SLOT_CHIPS, TAPS, bitlen, rnd, sat, unpack_chips
from .pilots import SYMBOL_CHIPS, pilot_signs
from .scrambling import frame_code

ESTIMATE_BITS = 12
NOISE_MAX = (1 << 24) - 1


@dataclass
class Estimate:
    """One slot's estimate.  Arrays are indexed [antenna, delay]."""

    pilots: int
    acc_re: np.ndarray
    acc_im: np.ndarray
    energy: np.ndarray
    exponent: int
    h_re: np.ndarray
    h_im: np.ndarray
    t1: int
    t2: int
    noise: int
    late_power: int
    window_power: int


def code_for_slot(code_number, slot, length):
    """c1 and s2 for chips 0 .. length - 1 of a slot, indexed by frame chip 2,560 slot + i."""
    c1, s2 = frame_code(code_number)
    start = SLOT_CHIPS * slot
    return c1[start:start + length].astype(np.int64), s2[start:start + length].astype(np.int64)


def correlate(real, imag, c1, s2, signs):
    """Accumulators acc_a(d) and energies E_a.

    real and imag are (2, N + 15) sample arrays starting at the slot start,
    c1, s2 and signs have N entries.  Returns acc_re, acc_im of shape (2, 16)
    and energy of shape (2,).
    """
    length = len(signs)
    weight = -signs * c1
    acc_re = np.zeros((2, DELAYS), dtype=np.int64)
    acc_im = np.zeros((2, DELAYS), dtype=np.int64)
    for antenna in range(2):
        for delay in range(DELAYS):
            sample_re = real[antenna, delay:delay + length]
            sample_im = imag[antenna, delay:delay + length]
            acc_re[antenna, delay] = np.sum(weight * (s2 * sample_re - sample_im))
            acc_im[antenna, delay] = np.sum(weight * (sample_re + s2 * sample_im))
    head_re = real[:, :length]
    head_im = imag[:, :length]
    energy = np.sum(head_re * head_re + head_im * head_im, axis=1)
    return acc_re, acc_im, energy


def scale(acc_re, acc_im, energy, pilots):
    """Block exponent, 12-bit estimates, noise term and status powers."""
    largest = int(max(np.max(np.abs(acc_re)), np.max(np.abs(acc_im))))
    exponent = max(0, bitlen(largest) - (ESTIMATE_BITS - 1))
    h_re = sat(rnd(acc_re, exponent), ESTIMATE_BITS)
    h_im = sat(rnd(acc_im, exponent), ESTIMATE_BITS)

    power = h_re * h_re + h_im * h_im
    length = SYMBOL_CHIPS * pilots
    t1 = (length * int(energy[0] + energy[1])) >> (2 * exponent)
    t2 = int(np.sum(power))
    noise = min(max(rnd(t1 - (t2 >> 1), 10), 1), NOISE_MAX)

    late_power = int(np.sum(power[:, TAPS:]))
    window_power = int(np.sum(power[:, :TAPS]))
    return Estimate(pilots, acc_re, acc_im, np.asarray(energy), exponent, h_re, h_im,
                    t1, t2, noise, late_power, window_power)


def estimate(words, slot, code_number, pilots):
    """Estimate from chip words at buffer addresses A .. A + 256 Np + 14 (more are ignored)."""
    length = SYMBOL_CHIPS * pilots
    real, imag = unpack_chips(np.asarray(words)[:length + DELAYS - 1])
    c1, s2 = code_for_slot(code_number, slot, length)
    acc_re, acc_im, energy = correlate(real, imag, c1, s2, pilot_signs(pilots, slot))
    return scale(acc_re, acc_im, energy, pilots)
