import itertools

import numpy as np
import pytest

from model import estimator, fir, signal, solver

from reference import model_taps, output_gain, output_sinr_db, true_channel, true_weights, window_taps


def equalize(users, snr_db, index=0, rms=35.0, seed=3):
    """Estimate, solve and filter one slot of user index, whose frame starts at chip 0."""
    user = users[index]
    result = signal.generate(users, 2560 + 11, snr_db=snr_db, rms=rms, seed=seed)
    estimate = estimator.estimate(result.words, 0, user.code, user.pilots)
    solution = solver.solve(estimate)
    y_re, y_im = fir.filter_words(result.words, solution.taps_re, solution.taps_im)
    values = y_re + 1j * y_im
    gain, residual = output_gain(values, result.transmitted[index][:len(values)])
    return result, estimate, solution, values, gain, residual


def test_single_path_at_each_delay():
    """A single path at delays 0 to 11 is equalized with the same gain; at 12 to 15 the
    output collapses and LATE_POWER exceeds WINDOW_POWER.

    Taking tap j from w(j) instead of w((32 - j) mod 32) fails here.
    """
    gains = {}
    powers = {}
    for delay in range(16):
        user = signal.UserSignal(code=321, offset=0, pilots=8, paths=[(delay, 1.0, 0.8j)], data_db=9.0)
        _, estimate, _, _, gain, _ = equalize([user], 20)
        gains[delay] = abs(gain)
        powers[delay] = (estimate.late_power, estimate.window_power)
    for delay in range(12):
        assert abs(20 * np.log10(gains[delay] / gains[4])) < 0.5
        late, window = powers[delay]
        assert late * 10 < window
    for delay in range(12, 16):
        assert gains[delay] < 0.05 * gains[4]
        late, window = powers[delay]
        assert late > 10 * window


@pytest.mark.parametrize("paths", [[(4, 1.0, 0.6j)], [(4, 1.0, 0.5), (5, 0.7j, 0.8), (9, -0.3, 0.2j)]])
def test_pilot_count_cancels(paths):
    """Equal channels give equal output amplitude at Np = 3 to 8.

    Dropping the factor Np from Y = Np x1 fails here.
    """
    gains = []
    for pilots in range(3, 9):
        user = signal.UserSignal(code=55, offset=0, pilots=pilots, paths=paths, data_db=9.0)
        _, _, _, _, gain, _ = equalize([user], 20)
        gains.append(abs(gain))
    assert 20 * np.log10(max(gains) / min(gains)) < 0.5


def test_pilot_count_cancels_exactly():
    """Accumulators and energies that carry exactly the factor N = 256 Np give the same taps
    for every Np, within 2 LSB, although the block exponent differs.

    Dropping the factor Np from Y = Np x1, or shifting T1 by e in place of 2e, fails here.
    """
    rng = np.random.default_rng(12)
    base_re = rng.integers(-240, 240, size=(2, 16))
    base_im = rng.integers(-240, 240, size=(2, 16))
    base_energy = np.array([2 * 35 ** 2, 2 * 30 ** 2])
    taps = []
    exponents = set()
    for pilots in range(3, 9):
        length = 256 * pilots
        estimate = estimator.scale(base_re * length // 8, base_im * length // 8,
                                   base_energy * length, pilots)
        exponents.add(estimate.exponent)
        solution = solver.solve(estimate)
        taps.append(solution.taps_re + 1j * solution.taps_im)
    assert len(exponents) > 1
    for value in taps:
        assert np.max(np.abs(value - taps[-1])) <= 2


def test_window_against_untruncated_solution():
    """Paths at delays 4 and 5 lose under 0.5 dB of SINR in the 12-tap window against the
    32-tap circulant solution, and the model's own taps come within 3 dB of it.  With the
    first path at delay 0 the window has no taps for the precursor and loses over 5 dB: this
    is the documented reason for placing the first path near delay 4.

    A window moved by four taps (w(4 - j) in place of w(-j)) fails here.
    """
    results = {}
    for first in (4, 0):
        paths = [(first, 1.0, 0.8), (first + 1, 0.9j, -0.7)]
        user = signal.UserSignal(code=31, offset=0, pilots=8, paths=paths, data_db=None)
        result, _, solution, _, _, _ = equalize([user], 20, seed=7)
        channel = true_channel(result, 0, user)
        variance = result.noise_power + 1 / 6
        weights = true_weights(result, 0, user, 8)
        full = output_sinr_db(window_taps(weights, range(-16, 16)), channel, variance)
        window = output_sinr_db(window_taps(weights), channel, variance)
        model = output_sinr_db(model_taps(solution), channel, variance)
        results[first] = (full, window, model)
    full, window, model = results[4]
    assert full - window < 0.5
    assert full - model < 3
    full, window, model = results[0]
    assert full - window > 5


SCENARIOS = list(itertools.product(
    [[(4, 1.0, 0.6j)], [(4, 1.0, 0.5), (5, 0.7j, 0.8)],
     [(4, 1.0, 0.3), (6, 0.6j, 0.9), (9, -0.4, 0.5j), (11, 0.3, -0.3)]],
    [0, 10, 20], [6.0, 9.0, 12.0], [3, 8], [1, 4], [25.0, 50.0]))


def test_typical_range_fits():
    """Typical scenarios saturate no weight, tap or output and stay inside the figures the
    specification gives for the choice of GAIN and FIR_SHIFT.  GAIN = 22 fails here.
    """
    largest = {"weight": 0, "tap": 0, "output": 0}
    for paths, snr_db, data_db, pilots, users, rms in SCENARIOS:
        own = signal.UserSignal(code=1000, offset=0, pilots=pilots, paths=paths, data_db=data_db)
        others = [signal.UserSignal(code=2000 + k, offset=900 * k + 100, pilots=8,
                                    paths=[(3 + k, 1.0, 0.5j), (7, 0.4, 0.4)], data_db=9.0)
                  for k in range(users - 1)]
        _, _, solution, values, _, _ = equalize([own] + others, snr_db, rms=rms)
        largest["weight"] = max(largest["weight"], np.max(np.abs(solution.weights_re)),
                                np.max(np.abs(solution.weights_im)))
        largest["tap"] = max(largest["tap"], np.max(np.abs(solution.taps_re)),
                             np.max(np.abs(solution.taps_im)))
        largest["output"] = max(largest["output"], np.max(np.abs(values.real)),
                                np.max(np.abs(values.imag)))
    print("largest", largest)
    assert 1000 < largest["weight"] < 1400
    assert 128 < largest["tap"] < 320
    assert 128 < largest["output"] < 300
