# ------------------------------------------------------------------
# spectrum.py: spectrum reorder, bit-reversed to natural bin order
# ------------------------------------------------------------------

BLOCK_SAMPLES = 256


def bit_reverse8(value):
    result = 0
    for bit in range(8):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def reorder_block(positions):
    """Return the bins of one forward block in natural order.

    positions[p] is the FFT output at position p, which carries bin
    bit_reverse8(p), so natural bin m is taken from position bit_reverse8(m).
    """
    if len(positions) != BLOCK_SAMPLES:
        raise ValueError("a block has 256 positions")
    return [positions[bit_reverse8(m)] for m in range(BLOCK_SAMPLES)]
