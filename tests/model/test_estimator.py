import numpy as np
import pytest

from model import estimator
from model.arith import pack_chips
from model.estimator import code_for_slot
from model.pilots import pilot_signs


def pilot_chips(code_number, slot, pilots, count):
    """p(i) = j b C(i) over the pilot field, zero after it."""
    length = 256 * pilots
    c1, s2 = code_for_slot(code_number, slot, count)
    signs = np.zeros(count, dtype=np.int64)
    signs[:length] = pilot_signs(pilots, slot)
    return 1j * signs * c1 * (1 + 1j * s2)


def words_from(received):
    real = np.rint(received.real).astype(np.int64)
    imag = np.rint(received.imag).astype(np.int64)
    return pack_chips(real, imag)


@pytest.mark.parametrize("pilots,slot,delay", [(3, 0, 0), (8, 7, 0), (5, 14, 9), (8, 3, 15)])
def test_noiseless_single_path(pilots, slot, delay):
    """A noiseless DPCCH pilot at one delay gives acc = 2 N g there and the floor noise term.

    The pilot's own power is 2 N |g|^2 per antenna, which half of the squared
    estimates explains, so the noise term clamps at 1.  Using T2 / 4 instead of
    T2 / 2 fails here, and so does a sign slip in the Q part of the
    correlation.
    """
    length = 256 * pilots
    count = length + 15
    gains = (23 - 41j, -37 + 12j)
    chips = pilot_chips(0x1234, slot, pilots, count)
    received = np.zeros((2, count), dtype=complex)
    for antenna, gain in enumerate(gains):
        received[antenna, delay:] = gain * chips[:count - delay]
    result = estimator.estimate(words_from(received), slot, 0x1234, pilots)

    for antenna, gain in enumerate(gains):
        assert result.acc_re[antenna, delay] == 2 * length * gain.real
        assert result.acc_im[antenna, delay] == 2 * length * gain.imag
    assert result.noise == 1
    largest = max(np.max(np.abs(result.acc_re)), np.max(np.abs(result.acc_im)))
    assert result.exponent == max(0, int(largest).bit_length() - 11)
    assert np.max(np.abs(np.concatenate([result.h_re, result.h_im]))) >= 1024
    if delay < 12:
        assert result.late_power * 20 < result.window_power
    else:
        assert result.window_power * 20 < result.late_power


def test_correlation_against_complex_arithmetic():
    """The integer correlation equals sum of conj(p(i)) r(i + d) in complex numbers.

    Swapping s2 and the constant j in conj(p) fails here.
    """
    rng = np.random.default_rng(4)
    pilots, slot = 4, 11
    length = 256 * pilots
    count = length + 15
    real = rng.integers(-128, 128, size=(2, count))
    imag = rng.integers(-128, 128, size=(2, count))
    result = estimator.estimate(pack_chips(real, imag), slot, 999, pilots)

    pilot = pilot_chips(999, slot, pilots, count)[:length]
    samples = real + 1j * imag
    for antenna in range(2):
        for delay in range(16):
            value = np.sum(np.conj(pilot) * samples[antenna, delay:delay + length])
            assert result.acc_re[antenna, delay] == value.real
            assert result.acc_im[antenna, delay] == value.imag
        assert result.energy[antenna] == np.sum(np.abs(samples[antenna, :length]) ** 2)


def test_scaling_rules():
    """Block exponent, 12-bit rounding, noise term and status sums on hand-made accumulators.

    Rounding acc with a truncating shift instead of rnd fails here.
    """
    acc_re = np.zeros((2, 16), dtype=np.int64)
    acc_im = np.zeros((2, 16), dtype=np.int64)
    acc_re[0, 3] = 100_000
    acc_im[0, 3] = -3
    acc_re[1, 14] = -49
    energy = np.array([5_000_000, 4_000_000])
    result = estimator.scale(acc_re, acc_im, energy, 6)

    assert result.exponent == 17 - 11
    assert result.h_re[0, 3] == (100_000 + 32) >> 6
    assert result.h_im[0, 3] == 0
    assert result.h_re[1, 14] == (-49 + 32) >> 6
    t1 = (1536 * 9_000_000) >> 12
    t2 = 1563 ** 2 + 1
    assert result.noise == min((t1 - t2 // 2 + 512) >> 10, (1 << 24) - 1)
    assert result.late_power == 1
    assert result.window_power == 1563 ** 2


def test_zero_and_full_scale_inputs():
    """All-zero chips give e = 0, zero estimates and noise 1, and full-scale chips stay in 21 and
    27 bits.  A noise floor of 0 in place of 1 fails here."""
    zero = estimator.estimate(np.zeros(2063, dtype=np.uint32), 0, 1, 8)
    assert zero.exponent == 0
    assert not zero.h_re.any() and not zero.h_im.any()
    assert zero.noise == 1

    # Worst case: every product adds to acc_re(0) of both antennas
    c1, s2 = code_for_slot(1, 0, 2048)
    weight = -pilot_signs(8, 0) * c1
    real = np.zeros((2, 2063), dtype=np.int64)
    imag = np.zeros((2, 2063), dtype=np.int64)
    real[:, :2048] = np.where(weight * s2 > 0, 127, -128)
    imag[:, :2048] = np.where(weight > 0, -128, 127)
    full = estimator.estimate(pack_chips(real, imag), 0, 1, 8)
    assert full.acc_re[0, 0] >= 255 * 2048
    assert np.max(np.abs(full.acc_re)) < 1 << 20
    assert np.max(np.abs(full.acc_im)) < 1 << 20
    assert np.max(full.energy) < 1 << 27
    assert full.exponent == 8
    assert 1 <= full.noise <= (1 << 24) - 1
