import numpy as np

# BLOCK CONSTANTS
SLOT_CHIPS = 2560
FRAME_SLOTS = 15
FRAME_CHIPS = SLOT_CHIPS * FRAME_SLOTS
DELAYS = 16
TAPS = 12
POINTS = 32
LAG = 3700
BUFFER_CHIPS = 4096

# Fixed-point scaling shared with the RTL package
GAIN = 20
FIR_SHIFT = 7


def rnd(x, k):
    """Round half-up of x / 2^k with an arithmetic shift; works on ints and int64 arrays."""
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def sat(x, bits):
    """Clamp x to the range of a signed number of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def bitlen(x):
    """Bit count of a non-negative integer, 0 for 0."""
    return int(x).bit_length()


def to_signed(value, bits):
    """Interpret the low bits of an unsigned value as two's complement."""
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def to_unsigned(value, bits):
    """Two's complement field of the given width."""
    return np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)


def unpack_chips(words):
    """Split 32-bit chip words into (I, Q) int64 arrays of shape (2, n), one row per antenna."""
    words = np.asarray(words, dtype=np.uint32).astype(np.int64)
    fields = [to_signed(words >> shift, 8) for shift in (0, 8, 16, 24)]
    real = np.stack([fields[0], fields[2]])
    imag = np.stack([fields[1], fields[3]])
    return real, imag


def pack_chips(real, imag):
    """Pack (2, n) arrays of 8-bit I and Q samples into 32-bit chip words."""
    real = to_unsigned(real, 8)
    imag = to_unsigned(imag, 8)
    words = real[0] | (imag[0] << 8) | (real[1] << 16) | (imag[1] << 24)
    return words.astype(np.uint32)
