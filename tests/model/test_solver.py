import numpy as np
import pytest

from model import estimator, signal, solver
from model.arith import to_signed

from reference import (estimate_spectrum, float_weights, model_taps, nmse_db, tap_array,
                       true_weights, window_taps)


def test_forward_transform_against_fft():
    """Bins equal fft(h) / 32 within the rounding of five stages (inputs small enough not to saturate).

    Using the inverse twiddles in the forward stages fails here.
    """
    rng = np.random.default_rng(1)
    for _ in range(20):
        h_re = rng.integers(-1400, 1400, size=16)
        h_im = rng.integers(-1400, 1400, size=16)
        bins_re, bins_im, _ = solver.forward_transform(h_re, h_im)
        expected = np.fft.fft(h_re + 1j * h_im, 32) / 32
        error = np.array(bins_re) + 1j * np.array(bins_im) - expected
        assert np.max(np.abs(error)) < 3


def test_inverse_transform_against_ifft():
    """The inverse stages give ifft(W) within rounding.  Forward twiddles in the inverse fail here."""
    rng = np.random.default_rng(2)
    for _ in range(20):
        w_re = rng.integers(-700, 700, size=32)
        w_im = rng.integers(-700, 700, size=32)
        out_re, out_im, _ = solver.inverse_transform(w_re, w_im)
        expected = np.fft.ifft(w_re + 1j * w_im)
        error = np.array(out_re) + 1j * np.array(out_im) - expected
        assert np.max(np.abs(error)) < 3


def test_reciprocal():
    """x1 approximates 2^31 / m within 1e-4 (the square of the seed error), and
    2^(16 + p) / Dn within 1.5e-4.

    A SEED table built from 128 + 2 i instead of 129 + 2 i fails here.
    """
    values = np.concatenate([np.arange(1, 5000), np.geomspace(5000, (1 << 26) - 1, 20000).astype(int)])
    values = np.unique(values)
    worst = 0.0
    worst_mantissa = 0.0
    for denominator in values:
        denominator = int(denominator)
        result = solver.bin_unit(0, 0, 0, 0, denominator, 0, 3)
        assert result.denominator == denominator
        assert 1 << 15 <= result.mantissa < 1 << 16
        assert result.reciprocal < 1 << 17
        exact = 2.0 ** (16 + result.position) / denominator
        worst = max(worst, abs(result.reciprocal / exact - 1))
        worst_mantissa = max(worst_mantissa, abs(result.reciprocal * result.mantissa / 2.0 ** 31 - 1))
    assert worst_mantissa < 1e-4
    assert worst < 1.5e-4


def test_tap_word_packing():
    """Each word holds antenna 0 I, Q and antenna 1 I, Q in 10-bit fields from bit 0.

    Packing both I fields below both Q fields fails here.
    """
    rng = np.random.default_rng(3)
    taps_re = rng.integers(-512, 512, size=(2, 12))
    taps_im = rng.integers(-512, 512, size=(2, 12))
    words = solver.tap_words(taps_re, taps_im)
    for j, word in enumerate(words):
        assert word < 1 << 40
        fields = [int(to_signed(word >> (10 * k), 10)) for k in range(4)]
        assert fields == [taps_re[0, j], taps_im[0, j], taps_re[1, j], taps_im[1, j]]


def solve_user(users, index, snr_db, rms=35.0, seed=5):
    user = users[index]
    result = signal.generate(users, 2560, snr_db=snr_db, rms=rms, seed=seed)
    estimate = estimator.estimate(result.words, 0, user.code, user.pilots)
    return result, estimate, solver.solve(estimate)


CHANNELS = {
    "flat": [(4, 1.0, 0.6j)],
    "two_path": [(4, 1.0, 0.5), (5, 0.7j, 0.8)],
}


@pytest.mark.parametrize("snr_db", [0, 10, 20])
@pytest.mark.parametrize("channel", sorted(CHANNELS))
@pytest.mark.parametrize("data_db", [None, 9.0])
def test_taps_against_float_solve(channel, snr_db, data_db):
    """Model weights and taps against a floating-point circulant LMMSE solve.

    The float solve uses the unscaled accumulators and the specification's
    noise term, so the difference is the fixed-point error alone, and must
    stay 25 dB below the taps.  For a DPCCH without data the noise term is
    exact, and the float solve is checked against the LMMSE solve from the
    true channel and noise, within the estimation error (15 dB down).  T1
    shifted by e in place of 2e, or a noise term rounded by 11 bits in place
    of 10, fails here.
    """
    user = signal.UserSignal(code=99, offset=0, pilots=8, paths=CHANNELS[channel], data_db=data_db)
    result, estimate, solution = solve_user([user], 0, snr_db)

    weights = float_weights(8, *estimate_spectrum(estimate))
    model_weights = np.array(solution.weights_re) + 1j * np.array(solution.weights_im)
    assert nmse_db(model_weights, weights) < -25
    reference = tap_array(window_taps(weights))
    assert nmse_db(tap_array(model_taps(solution)), reference) < -25

    if data_db is None:
        truth = tap_array(window_taps(true_weights(result, 0, user, 8)))
        assert nmse_db(reference, truth) < -15
        assert nmse_db(tap_array(model_taps(solution)), truth) < -15


def test_full_scale_input():
    """Input at full scale, with clipping, still matches the float solve.  T1 shifted by e in
    place of 2e fails here."""
    user = signal.UserSignal(code=5, offset=0, pilots=8, paths=CHANNELS["two_path"], data_db=6.0)
    result, estimate, solution = solve_user([user], 0, 20, rms=80.0)
    assert result.clipped > 0
    reference = tap_array(window_taps(float_weights(8, *estimate_spectrum(estimate))))
    assert nmse_db(tap_array(model_taps(solution)), reference) < -25


def test_weak_user():
    """A user 30 dB below three others gets small taps that still follow the float solve.  T1
    shifted by e in place of 2e fails here."""
    weak = signal.UserSignal(code=11, offset=0, pilots=8, paths=CHANNELS["two_path"], data_db=9.0,
                             power_db=-30.0)
    others = [signal.UserSignal(code=20 + k, offset=700 * k, pilots=8, paths=[(3 + k, 1.0, 0.5j)])
              for k in range(3)]
    _, estimate, solution = solve_user([weak] + others, 0, 20)
    reference = tap_array(window_taps(float_weights(8, *estimate_spectrum(estimate))))
    taps = tap_array(model_taps(solution))
    assert nmse_db(taps, reference) < -10
    assert np.max(np.abs(taps)) < 64


def test_zero_channel():
    """All-zero input gives zero bins, weights and taps, with Dn = 1.  A noise floor of 0 fails
    here."""
    estimate = estimator.estimate(np.zeros(2063, dtype=np.uint32), 0, 1, 8)
    solution = solver.solve(estimate)
    assert all(result.denominator == 1 for result in solution.bins)
    assert not np.any(solution.weights_re) and not np.any(solution.weights_im)
    assert not solution.taps_re.any() and not solution.taps_im.any()
    assert solution.words == [0] * 12


def test_stage_values_are_exposed():
    """Every forward and inverse stage, every bin and the impulse response are in the solution.

    Keeping four of the five inverse stages fails here.
    """
    user = signal.UserSignal(code=99, offset=0, pilots=4, paths=CHANNELS["flat"])
    _, _, solution = solve_user([user], 0, 20)
    assert len(solution.forward_stages) == 2 and len(solution.forward_stages[0]) == 5
    assert len(solution.inverse_stages[1]) == 5
    assert len(solution.bins) == 32
    assert solution.forward_stages[0][4][0][0] == solution.bins_re[0][0]
    assert solution.bins[7].weight_re[1] == solution.weights_re[1][7]
