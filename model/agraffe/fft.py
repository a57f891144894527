# ------------------------------------------------------------------
# fft.py: 256-point radix-2^2 FFT, bit-exact fixed point
# ------------------------------------------------------------------

import argparse
import math
import os
import random

BLOCK_SAMPLES = 256
STAGES = 8
TWIDDLE_ONE = 1 << 14


def bitrev(value, bits=8):
    result = 0
    for bit in range(bits):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def saturate16(value):
    return max(-32768, min(32767, value))


# ------------------------------------------------------------------
# Twiddles
# ------------------------------------------------------------------
def quarter_table(r):
    """Cosine and sine of 2 pi r / 256 for r = 0..63, in Q2.14."""
    angle = 2.0 * math.pi * r / BLOCK_SAMPLES
    return round(TWIDDLE_ONE * math.cos(angle)), round(TWIDDLE_ONE * math.sin(angle))


def twiddle(exponent):
    """(c, s) with W^k = c - j s, built from the quarter table as the RTL does."""
    quadrant = (exponent >> 6) & 3
    cos_value, sin_value = quarter_table(exponent & 63)
    if quadrant == 0:
        return cos_value, sin_value
    if quadrant == 1:
        return -sin_value, cos_value
    if quadrant == 2:
        return -cos_value, -sin_value
    return sin_value, -cos_value


def twiddle_exponent(position, group):
    """Exponent of W_256 applied at a block position after a radix-2^2 pair."""
    bits = group.bit_length() - 1
    k1 = (position >> (bits - 1)) & 1
    k2 = (position >> (bits - 2)) & 1
    n3 = position & ((group >> 2) - 1)
    return n3 * (k1 + 2 * k2) * (BLOCK_SAMPLES // group)


def rotate(sample, exponent, saturations=None, key=None):
    """Complex product with W^k, rounded (p + 2^13) >> 14 and saturated."""
    a, b = sample
    c, s = twiddle(exponent)
    real = a * c + b * s
    imag = b * c - a * s
    half = 1 << 13
    values = [(real + half) >> 14, (imag + half) >> 14]
    if saturations is not None:
        count_limited(saturations, key, ("i", "q"), values)
    return saturate16(values[0]), saturate16(values[1])


def count_limited(saturations, key, paths, values):
    """Add one to saturations[key + (path,)] for every value outside 16 bits."""
    for path, value in zip(paths, values):
        if not -32768 <= value <= 32767:
            saturations[key + (path,)] += 1


# ------------------------------------------------------------------
# Butterfly
# ------------------------------------------------------------------
BUTTERFLY_PATHS = ("sum_i", "sum_q", "difference_i", "difference_q")


def butterfly(upper, lower, rotate_lower, inverse, saturations=None, key=None):
    """Sum and difference of upper and lower (lower times -j if rotate_lower).

    Forward blocks halve each result, rounding halves to even; inverse
    blocks keep the full sum. Both saturate to 16 bits. saturations, a
    Counter, counts the results that saturate by key and path.
    """
    ui, uq = upper
    li, lq = lower
    if rotate_lower:
        sum_i, sum_q = ui + lq, uq - li
        difference_i, difference_q = ui - lq, uq + li
    else:
        sum_i, sum_q = ui + li, uq + lq
        difference_i, difference_q = ui - li, uq - lq
    values = [sum_i, sum_q, difference_i, difference_q]
    if not inverse:
        values = [(v + ((v >> 1) & 1)) >> 1 for v in values]
    if saturations is not None:
        count_limited(saturations, key, BUTTERFLY_PATHS, values)
    values = [saturate16(v) for v in values]
    return (values[0], values[1]), (values[2], values[3])


def conjugate(sample):
    return sample[0], saturate16(-sample[1])


# ------------------------------------------------------------------
# Block transform
# ------------------------------------------------------------------
def fft_block(samples, inverse, saturations=None):
    """Transform 256 (I, Q) pairs given in input order.

    Returns the 256 outputs in output order: position p carries bin bitrev(p).
    A forward block gives DFT / 256, an inverse block the inverse DFT without
    division (conjugated at both ends). saturations, a Counter, counts the
    saturated results of the stages by (inverse, stage, path) and of the
    twiddle multipliers by (inverse, "twiddle N", part).
    """
    if len(samples) != BLOCK_SAMPLES:
        raise ValueError("a block has 256 samples")
    for i, q in samples:
        if not (-32768 <= i <= 32767 and -32768 <= q <= 32767):
            raise ValueError("samples are 16-bit")
    data = [tuple(sample) for sample in samples]
    if inverse:
        data = [conjugate(sample) for sample in data]

    for stage in range(STAGES):
        delay = BLOCK_SAMPLES >> (stage + 1)
        second_of_pair = stage % 2 == 1
        result = list(data)
        for position in range(BLOCK_SAMPLES):
            if position & delay:
                continue
            lower_position = position + delay
            rotate_lower = second_of_pair and bool(lower_position & (2 * delay))
            upper, lower = butterfly(data[position], data[lower_position], rotate_lower, inverse,
                                     saturations, (inverse, stage + 1))
            result[position] = upper
            result[lower_position] = lower
        data = result
        if second_of_pair and stage < STAGES - 1:
            group = 4 * delay
            data = [rotate(sample, twiddle_exponent(position, group), saturations,
                           (inverse, f"twiddle {stage // 2 + 1}"))
                    for position, sample in enumerate(data)]

    if inverse:
        data = [conjugate(sample) for sample in data]
    return data


# ------------------------------------------------------------------
# Self check
# ------------------------------------------------------------------
def natural_order(outputs):
    return [outputs[bitrev(k)] for k in range(BLOCK_SAMPLES)]


def reference_dft(samples, inverse):
    sign = 1.0 if inverse else -1.0
    scale = 1.0 if inverse else 1.0 / BLOCK_SAMPLES
    values = [complex(i, q) for i, q in samples]
    bins = []
    for k in range(BLOCK_SAMPLES):
        total = 0j
        for n, value in enumerate(values):
            total += value * complex(math.cos(2 * math.pi * n * k / BLOCK_SAMPLES),
                                     sign * math.sin(2 * math.pi * n * k / BLOCK_SAMPLES))
        bins.append(total * scale)
    return bins


def self_check(seed=1):
    generator = random.Random(seed)
    failures = []

    # tone lands in its bin
    for tone_bin in (0, 1, 37, 128, 200, 255):
        amplitude = 20000
        tone = [(round(amplitude * math.cos(2 * math.pi * tone_bin * n / BLOCK_SAMPLES)),
                 round(amplitude * math.sin(2 * math.pi * tone_bin * n / BLOCK_SAMPLES)))
                for n in range(BLOCK_SAMPLES)]
        spectrum = natural_order(fft_block(tone, inverse=False))
        peak = max(range(BLOCK_SAMPLES), key=lambda k: abs(complex(*spectrum[k])))
        others = max(abs(complex(*spectrum[k])) for k in range(BLOCK_SAMPLES) if k != tone_bin)
        print(f"tone bin {tone_bin:3d}: peak at {peak:3d}, value {spectrum[peak]}, largest other {others:.2f}")
        if peak != tone_bin or abs(abs(complex(*spectrum[peak])) - amplitude) > 4 or others > 4:
            failures.append(f"tone {tone_bin}")

    # forward against a floating-point DFT
    samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
               for _ in range(BLOCK_SAMPLES)]
    spectrum = natural_order(fft_block(samples, inverse=False))
    reference = reference_dft(samples, inverse=False)
    worst = max(abs(complex(*spectrum[k]) - reference[k]) for k in range(BLOCK_SAMPLES))
    print(f"forward, random full scale: largest error {worst:.2f} LSB against DFT / 256")
    if worst > 4:
        failures.append("forward accuracy")

    # inverse against a floating-point inverse DFT, no saturation
    bins = [(generator.randint(-100, 100), generator.randint(-100, 100)) for _ in range(BLOCK_SAMPLES)]
    time = natural_order(fft_block(bins, inverse=True))
    reference = reference_dft(bins, inverse=True)
    worst = max(abs(complex(*time[n]) - reference[n]) for n in range(BLOCK_SAMPLES))
    print(f"inverse, small random bins: largest error {worst:.2f} LSB against the inverse DFT")
    if worst > 24:
        failures.append("inverse accuracy")

    # forward then inverse returns the input. The forward rounding adds about
    # 1/2 LSB of mean bias to every bin, which the inverse collects at sample 0.
    samples = [(generator.randint(-16000, 16000), generator.randint(-16000, 16000))
               for _ in range(BLOCK_SAMPLES)]
    spectrum = natural_order(fft_block(samples, inverse=False))
    back = natural_order(fft_block(spectrum, inverse=True))
    errors = [complex(*back[n]) - complex(*samples[n]) for n in range(BLOCK_SAMPLES)]
    rms = math.sqrt(sum(abs(e) ** 2 for e in errors[1:]) / (BLOCK_SAMPLES - 1))
    print(f"round trip: error at sample 0 {errors[0]}, rms error elsewhere {rms:.2f} LSB, "
          f"largest elsewhere {max(abs(e) for e in errors[1:]):.2f} LSB")
    if rms > 24 or abs(errors[0]) > 256:
        failures.append("round trip")

    if failures:
        print("self check failed: " + ", ".join(failures))
        return False
    print("self check passed")
    return True


# ------------------------------------------------------------------
# Unit testbench vectors
# ------------------------------------------------------------------
def tone_block(tone_bin, amplitude, phase=0.0):
    return [(saturate16(round(amplitude * math.cos(2 * math.pi * tone_bin * n / BLOCK_SAMPLES + phase))),
             saturate16(round(amplitude * math.sin(2 * math.pi * tone_bin * n / BLOCK_SAMPLES + phase))))
            for n in range(BLOCK_SAMPLES)]


def random_block(generator, limit):
    return [(generator.randint(-limit - 1, limit), generator.randint(-limit - 1, limit))
            for _ in range(BLOCK_SAMPLES)]


def bench_schedule(seed):
    """Blocks in stream order: (inverse, idle cycles before, restart before, samples)."""
    generator = random.Random(seed)
    corner = [(32767, -32768), (-32768, 32767), (-32768, -32768), (32767, 32767)]
    extremes = [corner[generator.randrange(4)] for _ in range(BLOCK_SAMPLES)]
    spectrum_of_tone = natural_order(fft_block(tone_block(19, 12000), inverse=False))
    spectrum_of_noise = natural_order(fft_block(random_block(generator, 8000), inverse=False))

    blocks = [
        (False, 19, False, random_block(generator, 32767)),
        (False, 256, False, tone_block(37, 30000, 0.3)),
        (True, 0, False, spectrum_of_tone),
        (False, 0, False, [(-32768, -32768)] * BLOCK_SAMPLES),
        (True, 0, False, random_block(generator, 32767)),
        (False, 0, False, extremes),
        (True, 0, False, spectrum_of_noise),
        (False, 0, False, [(32767, -32768)] * BLOCK_SAMPLES),
        (True, 0, False, extremes),
        (False, 0, False, tone_block(200, 32767)),
        (True, 0, False, random_block(generator, 300)),
        (False, 0, False, random_block(generator, 1000)),
        (True, 0, False, [(32767, -32768)] + [(0, 0)] * (BLOCK_SAMPLES - 1)),
        (False, 700, True, random_block(generator, 32767)),
        (True, 0, False, random_block(generator, 2000)),
        (False, 0, False, tone_block(1, 25000)),
        (True, 77, False, random_block(generator, 32767)),
        (False, 0, False, random_block(generator, 32767)),
    ]
    return blocks


def write_vectors(folder, seed=7):
    """Write the schedule, inputs and expected outputs for the unit testbench."""
    os.makedirs(folder, exist_ok=True)
    blocks = bench_schedule(seed)
    header = "// generated by model/agraffe/fft.py, do not edit\n"

    def word(sample):
        return f"{(sample[0] & 0xFFFF) << 16 | (sample[1] & 0xFFFF):08x}\n"

    with open(os.path.join(folder, "fft_schedule.hex"), "w") as schedule, \
            open(os.path.join(folder, "fft_input.hex"), "w") as inputs, \
            open(os.path.join(folder, "fft_expected.hex"), "w") as expected:
        for handle in (schedule, inputs, expected):
            handle.write(header)
        for inverse, idle, restart, samples in blocks:
            schedule.write(f"{idle << 16 | int(restart) << 1 | int(inverse):08x}\n")
            for sample in samples:
                inputs.write(word(sample))
            for sample in fft_block(samples, inverse):
                expected.write(word(sample))
    return len(blocks)


def main():
    parser = argparse.ArgumentParser(description="FFT model: self check and testbench vectors")
    parser.add_argument("command", choices=["check", "vectors"])
    parser.add_argument("folder", nargs="?", default="build/fft")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    if arguments.command == "check":
        raise SystemExit(0 if self_check() else 1)
    count = write_vectors(arguments.folder, arguments.seed)
    print(f"{count} blocks written to {arguments.folder}")


if __name__ == "__main__":
    main()
