# ------------------------------------------------------------------
# excision.py: bin power average, zeroing and threshold loop
# ------------------------------------------------------------------

from dataclasses import dataclass, field, replace

BLOCK_SAMPLES = 256
WORD_MASK = (1 << 32) - 1


@dataclass(frozen=True)
class ExcisionConfig:
    enable: int = 0
    avg_shift: int = 3
    step_shift: int = 4
    target: int = 8
    threshold_min: int = 0x0000_1000
    threshold_max: int = 0xFFFF_FFFF
    hold: int = 0


@dataclass(frozen=True)
class ExcisionState:
    """Averaged powers, threshold and first-block flag between blocks.

    powers is None while the power memory holds nothing written since the
    lock; the first block never reads it.
    """
    threshold: int = 0xFFFF_FFFF
    first: bool = True
    powers: tuple = field(default=None)


def restart(state):
    """State after a lock: the next block is a first block."""
    return replace(state, first=True, powers=None)


def bin_power(i, q):
    return ((i * i + q * q) >> 1) & WORD_MASK


def average(power, old, avg_shift):
    difference = power - old
    return old + (difference >> avg_shift)


def threshold_step(threshold, count, config):
    step = threshold >> config.step_shift
    if count > config.target:
        threshold = threshold + step
    elif count < config.target:
        threshold = threshold - step
    if threshold > config.threshold_max:
        threshold = config.threshold_max
    if threshold < config.threshold_min:
        threshold = config.threshold_min
    return threshold


def excise_block(bins, state, config):
    """Process one block of 256 natural-order bins.

    bins holds (I, Q) pairs of 16-bit integers. Returns the output bins, the
    new state and the number of bins above the threshold (the excision count
    register). A first block writes the bin powers without averaging, counts
    and zeroes nothing and leaves the threshold unchanged. With HOLD set the
    block is counted as usual and its loop step is dropped.
    """
    if len(bins) != BLOCK_SAMPLES:
        raise ValueError("a block has 256 bins")
    if not state.first and state.powers is None:
        raise ValueError("a block after the first needs stored powers")

    powers = []
    out_bins = []
    count = 0
    for m, (i, q) in enumerate(bins):
        power = bin_power(i, q)
        if state.first:
            new_power = power
            above = False
        else:
            new_power = average(power, state.powers[m], config.avg_shift)
            above = new_power > state.threshold
        powers.append(new_power)
        count += int(above)
        if above and config.enable:
            out_bins.append((0, 0))
        else:
            out_bins.append((i, q))

    threshold = state.threshold
    if not state.first and not config.hold:
        threshold = threshold_step(threshold, count, config)
    new_state = ExcisionState(threshold=threshold, first=False, powers=tuple(powers))
    return out_bins, new_state, count
