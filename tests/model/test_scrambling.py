import numpy as np

from model import scrambling
from model.scrambling import C2_SHIFT, LongCode, frame_code, long_sequence_bits


def test_initial_state():
    """x(0..23) holds the code number, x(24) = 1, y(0..23) = 1, y(24) = 0, and one step
    follows both recurrences.  Starting y with y(24) = 1 fails here."""
    x, y = scrambling.initial_state(0xA5C3F1)
    assert x == 0xA5C3F1 | 1 << 24
    assert y == 0x0FFFFFF

    x1, y1 = scrambling.step_state(x, y)
    assert x1 >> 24 == (x ^ x >> 3) & 1
    assert y1 >> 24 == (y ^ y >> 1 ^ y >> 2 ^ y >> 3) & 1
    assert x1 & 0xFFFFFF == x >> 1 & 0xFFFFFF


def test_c2_masks_against_long_stepping():
    """z(i + 16,777,232) from the masks equals the sequence stepped that far.

    An x mask with bit 4 cleared fails here.
    """
    code_number = 0x3B1D07
    indices = [0, 1, 2, 25, 1001, 38399]
    length = C2_SHIFT + max(indices) + 1
    x0, y0 = scrambling.initial_state(code_number)
    x = scrambling._sequence(x0, scrambling.X_TAPS, max(indices) + 26)
    y = scrambling._sequence(y0, scrambling.Y_TAPS, max(indices) + 26)
    z = long_sequence_bits(code_number, length)
    for i in indices:
        x_state = sum(int(x[i + k]) << k for k in range(25))
        y_state = sum(int(y[i + k]) << k for k in range(25))
        assert scrambling.z_first(x_state, y_state) == z[i]
        assert scrambling.z_second(x_state, y_state) == z[i + C2_SHIFT]


def test_masks_are_the_published_taps():
    """c2 takes x(i+4), x(i+7), x(i+18) and y(i+4), y(i+6), y(i+17).  An x mask with bit 4
    cleared fails here."""
    assert scrambling.X_MASK == (1 << 4) | (1 << 7) | (1 << 18)
    assert scrambling.Y_MASK == (1 << 4) | (1 << 6) | (1 << 17)


def test_generator_matches_frame_code_and_restores():
    """Stepping chip by chip, saving and restoring, gives the frame_code values.

    Dropping the sign (-1)^i of odd chips in LongCode.chip fails here.
    """
    code_number = 77
    c1, s2 = frame_code(code_number)
    generator = LongCode(code_number)
    values = []
    saved = None
    for i in range(3000):
        if i == 1234:
            saved = generator.save()
        values.append(generator.chip())
        generator.step()
    assert [v[0] for v in values] == list(c1[:3000])
    assert [v[1] for v in values] == list(s2[:3000])

    generator.restore(saved)
    assert generator.index == 1234
    again = []
    for _ in range(10):
        again.append(generator.chip())
        generator.step()
    assert again == values[1234:1244]

    generator.step(2560 * 3 - generator.index)
    assert generator.chip() == (c1[2560 * 3], s2[2560 * 3])


def test_code_chip_formula():
    """C(i) = c1(i) (1 + j (-1)^i c2(2 floor(i/2))): odd chips reuse the even chip's c2.

    Leaving out (-1)^i fails here.
    """
    c1, s2 = frame_code(5)
    z = long_sequence_bits(5, 64)
    assert list(c1[:64]) == list(1 - 2 * z.astype(int))
    assert np.all(s2[1:64:2] == -s2[0:64:2])
