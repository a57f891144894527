# ------------------------------------------------------------------
# output.py: output stage, rounding shift and 8-bit saturation
# ------------------------------------------------------------------

OUT_SHIFT_RESET = 6


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def scale_sample(value, shift):
    """Round a 16-bit sample to 8 bits: saturate8((x + 2^(s-1)) >> s)."""
    if not 1 <= shift <= 15:
        raise ValueError("out_shift is 1 to 15")
    if not -32768 <= value <= 32767:
        raise ValueError("input is a 16-bit sample")
    return saturate((value + (1 << (shift - 1))) >> shift, 8)


def output_samples(samples, shift=OUT_SHIFT_RESET):
    """Map (I, Q) pairs of 16-bit samples to (I, Q) pairs of 8-bit outputs."""
    return [(scale_sample(i, shift), scale_sample(q, shift)) for i, q in samples]
