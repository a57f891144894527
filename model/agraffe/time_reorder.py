# ------------------------------------------------------------------
# time_reorder.py: time order, overlap-add and output validity
# ------------------------------------------------------------------

from .spectrum import bit_reverse8

BLOCK_SAMPLES = 256
HOP_SAMPLES = 128


def saturate16(value):
    return max(-32768, min(32767, value))


def time_order(positions):
    """Inverse FFT output in position order to time order (t = bit_reverse8(p))."""
    if len(positions) != BLOCK_SAMPLES:
        raise ValueError("a block has 256 positions")
    samples = [None] * BLOCK_SAMPLES
    for p, sample in enumerate(positions):
        samples[bit_reverse8(p)] = sample
    return samples


def overlap_add(blocks, after_lock):
    """Overlap-add a sequence of inverse blocks, given in position order.

    after_lock[k] tells whether block k was produced after the lock. Returns
    one half-block per input block: (samples, valid), where half-block k is the
    first half of block k plus the second half of block k-1, saturated to 16
    bits in I and Q. It is valid only when block k-1 was produced after the
    lock. Half-block 0 has no partner in the sequence and is returned invalid
    with samples None.
    """
    if len(blocks) != len(after_lock):
        raise ValueError("one lock flag per block")
    halves = []
    previous = None
    for k, positions in enumerate(blocks):
        samples = time_order(positions)
        if previous is None:
            halves.append((None, False))
        else:
            summed = []
            for t in range(HOP_SAMPLES):
                i = saturate16(samples[t][0] + previous[HOP_SAMPLES + t][0])
                q = saturate16(samples[t][1] + previous[HOP_SAMPLES + t][1])
                summed.append((i, q))
            halves.append((summed, bool(after_lock[k - 1])))
        previous = samples
    return halves
