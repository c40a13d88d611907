import numpy as np

from model import signal
from model.arith import rnd, sat, unpack_chips
from model.estimator import code_for_slot
from model.pilots import pilot_signs


def test_rounding_helpers():
    """rnd rounds halves up, also for negative values, and sat clamps to the signed range.

    Rounding halves down fails here.
    """
    assert [rnd(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert list(rnd(np.array([-5, -4, 4, 5]), 2)) == [-1, -1, 1, 1]
    assert rnd(7, 0) == 7
    assert (sat(2048, 12), sat(-2049, 12), sat(5, 12)) == (2047, -2048, 5)


def test_generator_is_seeded_and_framed():
    """Equal seeds give equal chips, marks follow the cell slots from cell_start, the level is near
    the requested rms, and the words hold antenna 0 I, Q and antenna 1 I, Q from bit 0.

    Packing antenna 1 below antenna 0 fails here.
    """
    users = [signal.UserSignal(code=3, offset=100, pilots=5, paths=[(2, 1.0, 0.3j), (6, 0.5, 0.5)])]
    first = signal.generate(users, 6000, snr_db=10, rms=40, cell_start=2000, seed=9)
    second = signal.generate(users, 6000, snr_db=10, rms=40, cell_start=2000, seed=9)
    other = signal.generate(users, 6000, snr_db=10, rms=40, cell_start=2000, seed=10)
    assert np.array_equal(first.words, second.words)
    assert not np.array_equal(first.words, other.words)
    assert list(np.flatnonzero(first.marks)) == [560, 3120, 5680]

    real, imag = unpack_chips(first.words)
    expected_re = np.clip(np.floor(first.samples.real + 0.5), -128, 127)
    expected_im = np.clip(np.floor(first.samples.imag + 0.5), -128, 127)
    assert np.array_equal(real, expected_re) and np.array_equal(imag, expected_im)
    assert abs(np.sqrt(np.mean(real.astype(float) ** 2)) - 40) < 3


def test_pilot_field_on_q():
    """Without data and noise the chips descrambled with the user's code give j b on the pilot
    field.  Sending the DPCCH on I fails here."""
    user = signal.UserSignal(code=17, offset=0, pilots=4, paths=[(0, 1.0, 1.0)], data_db=None)
    generated = signal.generate([user], 2560, snr_db=200, seed=1)
    chips = generated.transmitted[0][:1024]
    c1, s2 = code_for_slot(17, 0, 1024)
    symbols = chips / (c1 * (1 + 1j * s2))
    assert np.allclose(symbols, 1j * pilot_signs(4, 0))
