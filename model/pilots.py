import numpy as np

SYNC_WORDS = {
    "C1": (1, 0, 0, 0, 1, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0),
    "C2": (1, 0, 1, 0, 0, 1, 1, 0, 1, 1, 1, 0, 0, 0, 0),
    "C3": (1, 1, 0, 0, 0, 1, 0, 0, 1, 1, 0, 1, 0, 1, 1),
    "C4": (0, 0, 1, 0, 1, 0, 0, 0, 0, 1, 1, 1, 0, 1, 1),
}

# Field order per pilot count, "1" being a fixed one bit
LAYOUT = {
    3: ("C1", "C2", "1"),
    4: ("1", "C1", "C2", "1"),
    5: ("C1", "C2", "1", "C3", "C4"),
    6: ("1", "C1", "C2", "1", "C3", "C4"),
    7: ("1", "C1", "C2", "1", "C3", "C4", "1"),
    8: ("1", "C1", "1", "C2", "1", "C3", "1", "C4"),
}

SYMBOL_CHIPS = 256


def pilot_bits(pilots, slot):
    """Pilot bits 0 .. Np - 1 of a slot (3GPP TS 25.211, section 5.2.1.1)."""
    return [1 if field == "1" else SYNC_WORDS[field][slot] for field in LAYOUT[pilots]]


def pilot_signs(pilots, slot):
    """b = 1 - 2 bit for each chip 0 .. 256 Np - 1 of the pilot field, as an int64 array."""
    bits = np.array(pilot_bits(pilots, slot), dtype=np.int64)
    return np.repeat(1 - 2 * bits, SYMBOL_CHIPS)
