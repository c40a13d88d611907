import numpy as np

from model import fir
from model.arith import pack_chips


def test_fir_against_complex_arithmetic():
    """y(n) = sat(rnd(sum over j, a of tau_a(j) r_a(n + j), 7), 10) per component.

    Applying the taps in reverse order fails here, and so does truncation in place of rnd.
    """
    rng = np.random.default_rng(8)
    count = 300
    real = rng.integers(-128, 128, size=(2, count + 11))
    imag = rng.integers(-128, 128, size=(2, count + 11))
    taps_re = rng.integers(-60, 60, size=(2, 12))
    taps_im = rng.integers(-60, 60, size=(2, 12))
    y_re, y_im = fir.filter_words(pack_chips(real, imag), taps_re, taps_im)

    samples = real + 1j * imag
    taps = taps_re + 1j * taps_im
    for n in range(count):
        total = sum(taps[a, j] * samples[a, n + j] for a in range(2) for j in range(12))
        expected_re = min(max((int(total.real) + 64) >> 7, -512), 511)
        expected_im = min(max((int(total.imag) + 64) >> 7, -512), 511)
        assert (y_re[n], y_im[n]) == (expected_re, expected_im)


def test_fir_saturates():
    """Full-scale taps on full-scale chips clamp at 511 and -512.  Leaving out sat fails here."""
    taps_re = np.full((2, 12), 511)
    taps_im = np.zeros((2, 12), dtype=np.int64)
    high = np.full((2, 12), 127)
    low = np.full((2, 12), -128)
    assert [int(v[0]) for v in fir.filter_words(pack_chips(high, high), taps_re, taps_im)] == [511, 511]
    assert [int(v[0]) for v in fir.filter_words(pack_chips(low, low), taps_re, taps_im)] == [-512, -512]
