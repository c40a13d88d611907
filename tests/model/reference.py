import numpy as np

from model.arith import GAIN, POINTS, TAPS


def estimate_spectrum(estimate):
    """Transform of the unscaled accumulators and the specification's noise term in
    accumulator units, N (E0 + E1) minus half the estimated power, floored at one
    LSB of the scaled noise term."""
    length = 256 * estimate.pilots
    acc = estimate.acc_re + 1j * estimate.acc_im
    spectrum = np.fft.fft(acc, POINTS, axis=1)
    regularizer = length * float(np.sum(estimate.energy)) - np.sum(np.abs(acc) ** 2) / 2
    return spectrum, max(regularizer, 2.0 ** (10 + 2 * estimate.exponent))


def float_weights(pilots, spectrum, regularizer, gain=GAIN):
    """Weights 32 Np 2^GAIN conj(A) / (sum |A|^2 + R) in floating point."""
    power = np.sum(np.abs(spectrum) ** 2, axis=0)
    return 32 * pilots * 2.0 ** gain * np.conj(spectrum) / (power + regularizer)


def window_taps(weights, delays=range(TAPS)):
    """Taps tau(j) = w(-j) / 4 for the given j, from weights in natural order."""
    impulse = np.fft.ifft(weights, axis=1)
    return {j: impulse[:, (-j) % POINTS] / 4 for j in delays}


def model_taps(solution):
    return {j: solution.taps_re[:, j] + 1j * solution.taps_im[:, j] for j in range(TAPS)}


def tap_array(taps):
    return np.array([taps[j] for j in sorted(taps)])


def true_channel(signal, user_index, user):
    """Channel of one user in LSB per unit transmitted chip, shape (2, 32)."""
    channel = np.zeros((2, POINTS), dtype=complex)
    for delay, gain0, gain1 in user.paths:
        channel[0, delay] += gain0
        channel[1, delay] += gain1
    return channel * signal.scale * signal.amplitude[user_index]


def true_weights(signal, user_index, user, pilots, gain=GAIN):
    """LMMSE weights for a DPCCH-only user from its true channel and noise, in model units.

    The pilot chip has power 2, so acc = 2 N g and the regularizer is
    (2 N)^2 var / 2.  var includes the quantization of the 8-bit samples.
    """
    length = 256 * pilots
    channel = true_channel(signal, user_index, user)
    variance = signal.noise_power + 1 / 6
    spectrum = 2 * length * np.fft.fft(channel, axis=1)
    return float_weights(pilots, spectrum, 2 * length * length * variance, gain)


def nmse_db(value, reference):
    value = np.asarray(value)
    reference = np.asarray(reference)
    return 10 * np.log10(np.sum(np.abs(value - reference) ** 2) / np.sum(np.abs(reference) ** 2))


def output_sinr_db(taps, channel, variance):
    """SINR of y(n) = sum over j, a of tau_a(j) r_a(n + j) for the chip sent at n."""
    response = {}
    for j, tap in taps.items():
        for antenna in range(2):
            for delay in np.flatnonzero(channel[antenna]):
                response[j - delay] = response.get(j - delay, 0) + tap[antenna] * channel[antenna, delay]
    wanted = abs(response.get(0, 0)) ** 2
    interference = sum(abs(value) ** 2 for lag, value in response.items() if lag != 0)
    noise = variance * sum(np.sum(np.abs(tap) ** 2) for tap in taps.values())
    return 10 * np.log10(wanted / (interference + noise))


def output_gain(result_values, transmitted):
    """Least-squares gain of the output on the transmitted chips and the residual power."""
    gain = np.vdot(transmitted, result_values) / np.vdot(transmitted, transmitted)
    residual = result_values - gain * transmitted
    return gain, float(np.mean(np.abs(residual) ** 2))
