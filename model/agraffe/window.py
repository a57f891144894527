# ------------------------------------------------------------------
# window.py: periodic Hann window, bit-exact with the window unit
# ------------------------------------------------------------------
import math

BLOCK_SAMPLES = 256
STORED_COEFFICIENTS = 129
ONE = 32768
ROUNDING = 1 << 10
SHIFT = 11


def coefficients():
    """Stored coefficients w[0] to w[128] in UQ1.15, rounded half up."""
    table = []
    for n in range(STORED_COEFFICIENTS):
        exact = ONE * math.sin(math.pi * n / BLOCK_SAMPLES) ** 2
        table.append(math.floor(exact + 0.5))
    return table


def check_overlap(table):
    """Return the positions n where w[n] + w[n + 128] differs from 1.0."""
    half = BLOCK_SAMPLES // 2
    return [n for n in range(half) if table[n] + table[half - n] != ONE]


def coefficient(table, n):
    """Coefficient of block position n, mirrored about position 128."""
    if n <= BLOCK_SAMPLES // 2:
        return table[n]
    return table[BLOCK_SAMPLES - n]


def saturate16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def window_sample(x, w):
    return saturate16((x * w + ROUNDING) >> SHIFT)


def window_word(word, w):
    """Window one complex word {I[15:0], Q[15:0]}."""
    i = window_sample(signed16(word >> 16), w)
    q = window_sample(signed16(word), w)
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def window_block(words, table=None):
    """Window a block of 256 complex words given in index order."""
    if table is None:
        table = coefficients()
    return [window_word(word, coefficient(table, n)) for n, word in enumerate(words)]
