from dataclasses import dataclass, field

import numpy as np

from .arith import FRAME_CHIPS, SLOT_CHIPS, pack_chips
from .pilots import SYMBOL_CHIPS, pilot_signs
from .scrambling import frame_code


@dataclass
class UserSignal:
    """One user's transmitter and channel.

    paths holds (delay, gain antenna 0, gain antenna 1) with complex gains.
    The data channels on I are data_db above the DPCCH on Q (None sends the
    DPCCH alone), and power_db is the user's received power relative to the
    other users.
    """

    code: int
    offset: int
    pilots: int
    paths: list
    data_db: float = 9.0
    power_db: float = 0.0


@dataclass
class Signal:
    """Generated chips and the reference values behind them.

    transmitted[u][n] is user u's complex chip whose delay-0 copy arrives at
    chip n.  Every user sends from chip 0 on.  scale turns a unit channel
    gain into LSB, so user u's contribution on antenna a is
    scale * amplitude[u] * sum over paths of gain * transmitted[n - delay].
    """

    words: np.ndarray
    marks: np.ndarray
    transmitted: list
    amplitude: list
    scale: float
    noise_power: float
    clipped: int
    samples: np.ndarray = field(repr=False, default=None)


def cell_positions(count, cell_start):
    return (cell_start + np.arange(count)) % FRAME_CHIPS


def user_chips(user, count, cell_start, rng):
    """Complex chips (beta_d data + j dpcch) C(i) of one user at its delay-0 arrival."""
    frame_index = (cell_positions(count, cell_start) - user.offset) % FRAME_CHIPS
    c1, s2 = frame_code(user.code)
    code = c1[frame_index] * (1 + 1j * s2[frame_index])

    slot = frame_index // SLOT_CHIPS
    chip_in_slot = frame_index % SLOT_CHIPS
    length = SYMBOL_CHIPS * user.pilots

    # DPCCH pilot field, then random bits per 256-chip symbol
    symbol_count = count // SYMBOL_CHIPS + 2
    random_bits = 1 - 2 * rng.integers(0, 2, size=symbol_count)
    symbol_serial = (np.arange(count) - chip_in_slot % SYMBOL_CHIPS) // SYMBOL_CHIPS + 1
    control = random_bits[symbol_serial].astype(float)
    pilot_field = chip_in_slot < length
    for slot_number in np.unique(slot):
        chosen = pilot_field & (slot == slot_number)
        signs = pilot_signs(user.pilots, int(slot_number))
        control[chosen] = signs[chip_in_slot[chosen]]

    data = 1 - 2 * rng.integers(0, 2, size=count)
    beta_data = 0.0 if user.data_db is None else 10 ** (user.data_db / 20)
    return (beta_data * data + 1j * control) * code, beta_data


def generate(users, count, snr_db=20.0, rms=35.0, cell_start=0, seed=1, marks=True):
    """Chip words for count chips from the first chip after reset.

    cell_start is the cell position of chip 0.  rms is the per-component
    rms of the total received signal and noise before quantization.  snr_db
    is the ratio of the summed users' power to the noise, per antenna.
    marks sets chip_slot on every chip whose cell position is a multiple of
    2,560.
    """
    rng = np.random.default_rng(seed)
    received = np.zeros((2, count), dtype=complex)
    transmitted = []
    amplitude = []
    for user in users:
        chips, beta_data = user_chips(user, count, cell_start, rng)
        transmitted.append(chips)
        chip_power = 2 * (beta_data ** 2 + 1)
        path_power = sum(abs(g0) ** 2 + abs(g1) ** 2 for _, g0, g1 in user.paths) / 2
        if path_power == 0:
            gain = 0.0
        else:
            gain = np.sqrt(10 ** (user.power_db / 10) / (chip_power * path_power))
        amplitude.append(gain)
        for delay, g0, g1 in user.paths:
            shifted = np.zeros(count, dtype=complex)
            shifted[delay:] = chips[:count - delay]
            received[0] += gain * g0 * shifted
            received[1] += gain * g1 * shifted

    signal_power = sum(10 ** (user.power_db / 10) for user in users if user.paths)
    noise_power = signal_power * 10 ** (-snr_db / 10) if users else 1.0
    noise = (rng.standard_normal((2, count)) + 1j * rng.standard_normal((2, count)))
    received += np.sqrt(noise_power / 2) * noise

    total = signal_power + noise_power
    scale = rms / np.sqrt(total / 2) if total > 0 else 0.0
    samples = received * scale
    real = np.floor(samples.real + 0.5)
    imag = np.floor(samples.imag + 0.5)
    clipped = int(np.sum((real < -128) | (real > 127)) + np.sum((imag < -128) | (imag > 127)))
    real = np.clip(real, -128, 127).astype(np.int64)
    imag = np.clip(imag, -128, 127).astype(np.int64)
    words = pack_chips(real, imag)

    slot_marks = cell_positions(count, cell_start) % SLOT_CHIPS == 0
    if not marks:
        slot_marks[:] = False
    return Signal(words, slot_marks, transmitted, amplitude, scale,
                  noise_power * scale ** 2, clipped, samples)
