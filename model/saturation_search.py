#!/usr/bin/env python3
# ------------------------------------------------------------------
# saturation_search.py: chip and ADC signs that saturate FFT stages
# ------------------------------------------------------------------
"""Search the replica chips and ADC signs of single blocks that saturate chosen FFT stage results.

Each block of the search is 256 samples of channel output, made of the ADC value and the replica of
every channel. A replica has a fixed amplitude and a carrier that steps a whole number of table
indices per sample, so every block of 256 samples starts at the same carrier index. The search
flips the sign of one chip or ADC half at a time and keeps the flip that brings the target results
closest to saturation, until every target saturates. Excision zeroes every bin whose power lies
above a threshold, as it does with an average shift of 0.

The float FFT here follows the stage order of the model, so the results are checked again with the
bit-exact model. The signs found are written to model/agraffe/saturation_blocks.py, which the case
generator reads. Needs numpy.
"""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from agraffe import channel  # noqa: E402
from agraffe import fft  # noqa: E402
from agraffe import window  # noqa: E402

SAMPLES = 256
ADC_HIGH = 511
GOAL_INVERSE = 33300
GOAL_FORWARD = 32767.4

# ------------------------------------------------------------------
# Stage plan of the model, vectorised
# ------------------------------------------------------------------
STAGE_PLAN = []
for _stage in range(fft.STAGES):
    _delay = SAMPLES >> (_stage + 1)
    _upper = np.array([p for p in range(SAMPLES) if not p & _delay])
    _lower = _upper + _delay
    _rotate = np.array([_stage % 2 == 1 and bool(p & (2 * _delay)) for p in _lower])
    _twiddle = None
    if _stage % 2 == 1 and _stage < fft.STAGES - 1:
        _values = [fft.twiddle(fft.twiddle_exponent(p, 4 * _delay)) for p in range(SAMPLES)]
        _twiddle = np.array([complex(c, -s) for c, s in _values]) / fft.TWIDDLE_ONE
    STAGE_PLAN.append((_upper, _lower, _rotate, _twiddle))

BIT_REVERSE = np.array([fft.bitrev(k) for k in range(SAMPLES)])
_TABLE = window.coefficients()
WINDOW = np.array([window.coefficient(_TABLE, n) for n in range(SAMPLES)], dtype=np.int64)


def stages(data, inverse):
    """Sums and differences of every stage for blocks in the rows of data."""
    data = np.conj(data) if inverse else np.array(data, dtype=complex)
    results = []
    for upper, lower, rotate, twiddle in STAGE_PLAN:
        a = data[..., upper]
        b = np.where(rotate, -1j * data[..., lower], data[..., lower])
        total, difference = a + b, a - b
        if not inverse:
            total, difference = total / 2, difference / 2
        data = data.copy()
        data[..., upper] = total
        data[..., lower] = difference
        results.append((total, difference))
        if twiddle is not None:
            data = data * twiddle
    return results, data


def windowed(i, q):
    def part(x):
        return np.clip((x * WINDOW + 1024) >> 11, -32768, 32767)
    return part(i) + 1j * part(q)


# ------------------------------------------------------------------
# Replicas
# ------------------------------------------------------------------
def replica(amplitude, index, step):
    """Replica m of every sample of a block, from the carrier index of sample 0 and its step."""
    values = []
    for n in range(SAMPLES):
        cosine, sine = channel.carrier(((index + step * n) & 0xFF) << 24)
        values.append(channel.rotate(amplitude, cosine, sine))
    return np.array([v[0] for v in values]), np.array([v[1] for v in values])


# ------------------------------------------------------------------
# Targets and score
# ------------------------------------------------------------------
PATHS = ("sum_i", "sum_q", "difference_i", "difference_q")


def parse_target(text):
    """inverse:4:difference_i or forward:1:difference_q."""
    kind, stage, path = text.split(":")
    if kind not in ("forward", "inverse") or path not in PATHS or not 1 <= int(stage) <= 7:
        raise ValueError(f"target {text}")
    return kind == "inverse", int(stage), path


class Block:
    def __init__(self, replicas, threshold, targets):
        self.replicas = replicas
        self.threshold = threshold
        self.targets = [parse_target(t) for t in targets]

    def output(self, signs):
        """Channel output of the rows of signs: one row of chip signs per channel, then the
        signs of the ADC I and Q halves."""
        count = len(self.replicas)
        i = ADC_HIGH * signs[..., count, :]
        q = ADC_HIGH * signs[..., count + 1, :]
        for index, (mi, mq) in enumerate(self.replicas):
            i = i - signs[..., index, :] * mi
            q = q - signs[..., index, :] * mq
        return i.astype(np.int64), q.astype(np.int64)

    def results(self, signs):
        """Largest magnitude of every target, for the rows of signs."""
        x = windowed(*self.output(signs))
        forward, spectrum = stages(x, inverse=False)
        bins = np.round(spectrum[..., BIT_REVERSE])
        power = (bins.real ** 2 + bins.imag ** 2) / 2
        bins = np.where(power > self.threshold, 0, bins)
        inverse, _ = stages(bins, inverse=True)
        values = []
        for is_inverse, stage, path in self.targets:
            total, difference = (inverse if is_inverse else forward)[stage - 1]
            value = total if path.startswith("sum") else difference
            value = value.real if path.endswith("_i") else value.imag
            values.append(np.abs(value).max(-1))
        return np.stack(values, -1)

    def goals(self):
        return np.array([GOAL_INVERSE if is_inverse else GOAL_FORWARD for is_inverse, _, _ in self.targets])

    def score(self, signs):
        results = self.results(signs)
        return np.minimum(results / self.goals(), 1.0).sum(-1) + 1e-6 * results.sum(-1) / self.goals().sum()


def candidates_of(signs):
    """Every single sign flip, then every sample negated whole (all its signs at once)."""
    rows, columns = signs.shape
    flips = np.arange(rows * columns)
    single = np.repeat(signs[None], rows * columns, 0)
    single[flips, flips // columns, flips % columns] *= -1
    whole = np.repeat(signs[None], columns, 0)
    whole[np.arange(columns), :, np.arange(columns)] *= -1
    return np.concatenate([single, whole])


def climb(block, signs, generator, restarts, kick):
    """Steepest ascent over sign flips, with random kicks from the best point."""
    rows, columns = signs.shape
    best_signs, best = signs.copy(), block.score(signs[None])[0]
    current_signs, current = best_signs.copy(), best
    goal = len(block.targets)
    for _ in range(restarts + 1):
        while True:
            candidates = candidates_of(current_signs)
            scores = block.score(candidates)
            pick = int(scores.argmax())
            if scores[pick] <= current:
                break
            current_signs, current = candidates[pick], scores[pick]
        if current > best:
            best_signs, best = current_signs.copy(), current
        if best >= goal:
            break
        current_signs = best_signs.copy()
        for _ in range(kick):
            current_signs[:, generator.integers(columns)] *= -1
        current = block.score(current_signs[None])[0]
    return best_signs, best


# ------------------------------------------------------------------
# Blocks of the FFT saturation run
# ------------------------------------------------------------------
# One replica at (2047, 2047), carrier index 16 at the first sample of every block and a step of 33
# per sample, and a threshold of 3,000 in bin magnitude. The seeds are those whose search reached
# every target of the block.
AMPLITUDES = [(2047, 2047)]
CARRIERS = [(16, 33)]
THRESHOLD = 4500000


def stage_targets(*stages):
    return [f"inverse:{stage}:{path}" for stage in stages for path in PATHS]


BLOCK_PLAN = [
    (["inverse:4:difference_i"], 1),
    (["inverse:4:sum_q"], 1),
    (["inverse:4:sum_i"], 7),
    (["inverse:4:difference_q"], 3),
    (stage_targets(5), 2),
    (stage_targets(6, 7), 1),
]


def search_block(entry):
    targets, seed = entry
    replicas = [replica(a, *c) for a, c in zip(AMPLITUDES, CARRIERS)]
    block = Block(replicas, THRESHOLD, targets)
    generator = np.random.default_rng(seed)
    signs = start_signs(block, generator)
    signs, _ = climb(block, signs, generator, restarts=20, kick=16)
    results = block.results(signs[None])[0]
    return {"targets": targets, "seed": seed, "threshold": THRESHOLD, "amplitudes": AMPLITUDES,
            "carriers": CARRIERS, "results": [int(r) for r in results], "signs": signs}


def start_signs(block, generator):
    """Random chip signs, and each ADC half with the sign that adds to the replicas."""
    count = len(block.replicas)
    signs = generator.choice([-1, 1], (count + 2, SAMPLES))
    i, q = block.output(signs)
    signs[count] = np.where(i - ADC_HIGH * signs[count] >= 0, 1, -1)
    signs[count + 1] = np.where(q - ADC_HIGH * signs[count + 1] >= 0, 1, -1)
    return signs


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------
HEADER = '''# ------------------------------------------------------------------
# saturation_blocks.py: chip and ADC signs of the FFT saturation run
# ------------------------------------------------------------------
# generated by model/saturation_search.py, do not edit
"""Searched blocks. Each sign row is a 256-bit word with bit n for sample n (1 is +1): the chips of
each replica, then the ADC I and Q halves. results are the largest magnitudes of the targets in the
float search."""

BLOCKS = [
'''


def word(row):
    return sum(1 << n for n, sign in enumerate(row) if sign > 0)


def write(path, entries):
    with open(path, "w") as handle:
        handle.write(HEADER)
        for entry in entries:
            handle.write("    {\n")
            for key in ("targets", "seed", "threshold", "amplitudes", "carriers", "results"):
                handle.write(f"        {key!r}: {entry[key]!r},\n")
            handle.write("        'signs': [\n")
            for row in entry["signs"]:
                handle.write(f"            0x{word(row):064x},\n")
            handle.write("        ],\n    },\n")
        handle.write("]\n")


def main():
    parser = argparse.ArgumentParser(description="search chip and ADC signs that saturate FFT stages")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "agraffe",
                                                      "saturation_blocks.py"))
    parser.add_argument("-j", "--jobs", type=int, default=1)
    arguments = parser.parse_args()
    with multiprocessing.Pool(arguments.jobs) as pool:
        entries = pool.map(search_block, BLOCK_PLAN)
    for entry in entries:
        reached = all(r >= GOAL_INVERSE if t.startswith("inverse") else r >= GOAL_FORWARD
                      for t, r in zip(entry["targets"], entry["results"]))
        print(f"{'reached' if reached else 'short  '} " + ", ".join(
            f"{t} {r}" for t, r in zip(entry["targets"], entry["results"])))
    write(arguments.out, entries)


if __name__ == "__main__":
    main()
