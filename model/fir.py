import numpy as np

from .arith import FIR_SHIFT, TAPS, rnd, sat, unpack_chips

OUTPUT_BITS = 10


def accumulate(real, imag, taps_re, taps_im):
    """Unrounded sums over j and a of tau_a(j) r_a(n + j) for every full window.

    real and imag are (2, count + 11) sample arrays, taps (2, 12).  The sum is
    formed in the RTL order (k = 0 .. 23, antenna k mod 2 at delay k / 2),
    which does not change an exact integer sum.
    """
    count = real.shape[1] - TAPS + 1
    acc_re = np.zeros(count, dtype=np.int64)
    acc_im = np.zeros(count, dtype=np.int64)
    for k in range(2 * TAPS):
        antenna = k % 2
        delay = k // 2
        sample_re = real[antenna, delay:delay + count]
        sample_im = imag[antenna, delay:delay + count]
        tap_re = int(taps_re[antenna][delay])
        tap_im = int(taps_im[antenna][delay])
        acc_re += tap_re * sample_re - tap_im * sample_im
        acc_im += tap_re * sample_im + tap_im * sample_re
    return acc_re, acc_im


def output(acc_re, acc_im, shift=FIR_SHIFT):
    return sat(rnd(acc_re, shift), OUTPUT_BITS), sat(rnd(acc_im, shift), OUTPUT_BITS)


def filter_words(words, taps_re, taps_im, shift=FIR_SHIFT):
    """y(n) for n = 0 .. len(words) - 12, from chip words r(0) onwards."""
    real, imag = unpack_chips(words)
    return output(*accumulate(real, imag, taps_re, taps_im), shift)
