# ------------------------------------------------------------------
# capture.py: ADC interleaved stream to complex sample words
# ------------------------------------------------------------------
ADC_BITS = 10
BUFFER_WORDS = 512
HOP_SAMPLES = 128
BLOCK_SAMPLES = 256


def sign_extend(value, bits=ADC_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def sample_word(i, q):
    """Complex word {I[15:0], Q[15:0]} from two ADC values."""
    return ((sign_extend(i) & 0xFFFF) << 16) | (sign_extend(q) & 0xFFFF)


def pair_stream(stream):
    """Pair each I with the following Q.

    stream is a sequence of (adc_data, adc_q) tuples, one per clk_adc cycle. A Q with no
    I before it is dropped, and an I followed by another I is replaced by the later one.
    Returns the list of sample words in write order.
    """
    words = []
    held = None
    for data, is_q in stream:
        if not is_q:
            held = data
            continue
        if held is not None:
            words.append(sample_word(held, data))
        held = None
    return words


def block(words, first, k):
    """Samples of block k, where first is the index of sample 0 of block 0 in words."""
    start = first + HOP_SAMPLES * k
    return words[start:start + BLOCK_SAMPLES]
