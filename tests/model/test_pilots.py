import numpy as np
import pytest

from model.pilots import pilot_bits, pilot_signs

# Rows of the uplink DPCCH pilot tables for Np = 8 and Np = 3, slots 0 to 14
PILOTS_8 = [
    "11111110", "10101110", "10111011", "10101010", "11101011",
    "11111110", "11111010", "11101010", "10111110", "11111111",
    "10111011", "11101111", "11101010", "10101111", "10101111",
]
PILOTS_3 = [
    "111", "001", "011", "001", "101", "111", "111", "101",
    "011", "111", "011", "101", "101", "001", "001",
]


@pytest.mark.parametrize("slot", range(15))
def test_tables(slot):
    """Np = 8 and Np = 3 rows as typed from the pilot tables.

    Swapping C3 and C4 in the Np = 8 layout fails here.
    """
    assert "".join(map(str, pilot_bits(8, slot))) == PILOTS_8[slot]
    assert "".join(map(str, pilot_bits(3, slot))) == PILOTS_3[slot]


@pytest.mark.parametrize("pilots", range(3, 9))
def test_layouts_share_sync_words(pilots):
    """Each layout carries C1 and C2 of the Np = 8 row, and fixed ones where the layout says.

    Moving the fixed bit of Np = 5 to position 3 fails here.
    """
    fixed = {3: [2], 4: [0, 3], 5: [2], 6: [0, 3], 7: [0, 3, 6], 8: [0, 2, 4, 6]}[pilots]
    for slot in range(15):
        bits = pilot_bits(pilots, slot)
        assert len(bits) == pilots
        assert all(bits[k] == 1 for k in fixed)
        word = [bits[k] for k in range(pilots) if k not in fixed]
        full = PILOTS_8[slot]
        assert word[:2] == [int(full[1]), int(full[3])]
        if pilots >= 5:
            assert word[2:] == [int(full[5]), int(full[7])]


def test_signs_cover_symbols():
    """b = 1 - 2 bit, repeated over the 256 chips of each symbol.  b = 2 bit - 1 fails here."""
    signs = pilot_signs(4, 1)
    assert len(signs) == 1024
    expected = [1 - 2 * bit for bit in pilot_bits(4, 1)]
    assert list(signs[::256]) == expected
    assert np.all(signs.reshape(4, 256) == np.array(expected)[:, None])
