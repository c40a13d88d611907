from functools import lru_cache

import numpy as np

from .arith import FRAME_CHIPS

STATE_BITS = 25
STATE_MASK = (1 << STATE_BITS) - 1
C2_SHIFT = 16_777_232

X_TAPS = (0, 3)
Y_TAPS = (0, 1, 2, 3)


def _poly_mulmod(a, b, taps):
    """Product of two GF(2) polynomials modulo t^25 + sum of t^k for k in taps."""
    reduction = 0
    for k in taps:
        reduction |= 1 << k
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a >> STATE_BITS & 1:
            a = (a & STATE_MASK) ^ reduction
    return result


def advance_mask(steps, taps):
    """Mask m with sequence(i + steps) = parity(m & state(i)), from t^steps mod the polynomial."""
    result = 1
    base = 1 << 1
    while steps:
        if steps & 1:
            result = _poly_mulmod(result, base, taps)
        base = _poly_mulmod(base, base, taps)
        steps >>= 1
    return result


X_MASK = advance_mask(C2_SHIFT, X_TAPS)
Y_MASK = advance_mask(C2_SHIFT, Y_TAPS)


def parity(value):
    return bin(value).count("1") & 1


def initial_state(code_number):
    """x and y states for chip 0 of a frame (3GPP TS 25.213, section 4.3.2.2).

    Bit k of a state holds x(i + k) or y(i + k) for the current chip i.
    """
    x = (code_number & 0xFFFFFF) | (1 << 24)
    y = 0xFFFFFF
    return x, y


def step_state(x, y):
    x_new = (x ^ (x >> 3)) & 1
    y_new = (y ^ (y >> 1) ^ (y >> 2) ^ (y >> 3)) & 1
    return (x >> 1) | (x_new << 24), (y >> 1) | (y_new << 24)


def z_first(x, y):
    """z(i) of the current state."""
    return (x ^ y) & 1


def z_second(x, y):
    """z(i + 16,777,232) of the current state."""
    return parity(x & X_MASK) ^ parity(y & Y_MASK)


class LongCode:
    """Code generator that steps chip by chip and can save and restore its state.

    ``index`` is the chip index i in the user's frame.  ``c2_held`` is c2 of
    the last even chip, which odd chips reuse.
    """

    def __init__(self, code_number):
        self.code_number = code_number
        self.load()

    def load(self):
        self.x, self.y = initial_state(self.code_number)
        self.index = 0
        self.c2_held = 1 - 2 * z_second(self.x, self.y)

    def save(self):
        return (self.x, self.y, self.index, self.c2_held)

    def restore(self, state):
        self.x, self.y, self.index, self.c2_held = state

    def chip(self):
        """(c1, s2) of the current chip, with s2 = (-1)^i c2(2 floor(i/2))."""
        c1 = 1 - 2 * z_first(self.x, self.y)
        if self.index % 2 == 0:
            self.c2_held = 1 - 2 * z_second(self.x, self.y)
            return c1, self.c2_held
        return c1, -self.c2_held

    def step(self, count=1):
        for _ in range(count):
            if self.index % 2 == 0:
                self.c2_held = 1 - 2 * z_second(self.x, self.y)
            self.x, self.y = step_state(self.x, self.y)
            self.index += 1


def _sequence(first, taps, length):
    """Bits of the recurrence s(n + 25) = xor of s(n + k), k in taps."""
    bits = np.zeros(length, dtype=np.uint8)
    bits[:STATE_BITS] = [(first >> k) & 1 for k in range(STATE_BITS)]
    # Every tap lies at least 22 chips back, so 22 chips are formed at once
    block = STATE_BITS - max(taps)
    position = STATE_BITS
    while position < length:
        end = min(position + block, length)
        value = np.zeros(end - position, dtype=np.uint8)
        for k in taps:
            value ^= bits[position - STATE_BITS + k:end - STATE_BITS + k]
        bits[position:end] = value
        position = end
    return bits


@lru_cache(maxsize=64)
def frame_code(code_number, length=FRAME_CHIPS):
    """c1(i) and s2(i) = (-1)^i c2(2 floor(i/2)) for chips 0 .. length - 1 of a frame, as int8 arrays.

    Built from the x and y sequences and the masks, so it agrees with LongCode.
    """
    x0, y0 = initial_state(code_number)
    x = _sequence(x0, X_TAPS, length + STATE_BITS)
    y = _sequence(y0, Y_TAPS, length + STATE_BITS)
    c1 = 1 - 2 * (x[:length] ^ y[:length]).astype(np.int8)
    window_x = np.zeros(length, dtype=np.uint8)
    window_y = np.zeros(length, dtype=np.uint8)
    for k in range(STATE_BITS):
        if X_MASK >> k & 1:
            window_x ^= x[k:k + length]
        if Y_MASK >> k & 1:
            window_y ^= y[k:k + length]
    c2 = 1 - 2 * (window_x ^ window_y).astype(np.int8)
    even = c2[np.arange(length) & ~1]
    sign = np.where(np.arange(length) % 2 == 0, 1, -1).astype(np.int8)
    s2 = (sign * even).astype(np.int8)
    c1.setflags(write=False)
    s2.setflags(write=False)
    return c1, s2


def long_sequence_bits(code_number, length):
    """z(0 .. length - 1) by plain stepping of both recurrences, for checking the masks."""
    x0, y0 = initial_state(code_number)
    return _sequence(x0, X_TAPS, length) ^ _sequence(y0, Y_TAPS, length)


if __name__ == "__main__":
    print(f"X_MASK = 25'h{X_MASK:07x}")
    print(f"Y_MASK = 25'h{Y_MASK:07x}")
