# ------------------------------------------------------------------
# top.py: whole block, unit models composed in data path order
# ------------------------------------------------------------------
"""The block as a function of its ADC stream, its resets and its command packets.

Time is counted in clk_dsp cycles. The caller gives every command packet the cycle in which its
register accesses reach the units, and the cycle of every lock. A lock picks sample 0 of block 0.
Block k then holds samples 128k to 128k + 255 of the lock, and half-block k (k >= 1) of the output
holds samples 128k to 128k + 127. The first valid output after a lock is therefore sample 128, and
the following samples leave in order until the next reset.

The channels see every sample twice on the block read stream and correlate it on its first read,
which for sample 128k + 128 + j of the lock is in frame k, cycle 128 + j plus the capture latency.
Register accesses to a channel act between two first reads, so the channel model is advanced to
the cycle of each access before the access is made.
"""

import collections
import dataclasses

from . import channel
from . import command
from . import excision
from . import fft
from . import output
from . import spectrum
from . import time_reorder
from . import window

BLOCK_SAMPLES = 256
HOP_SAMPLES = 128
FRAME_CYCLES = 512
WINDOW_LATENCY = 4
READ_START = 784
CAPTURE_LATENCY = 3
CHANNEL_LATENCY = 6
FFT_LATENCY = 284
UNIT_MASK = 0xF000

# command unit, capture, excision, output, channel 0, channel 1
UNIT_COMMAND = 0x0000
UNIT_CAPTURE = 0x1000
UNIT_EXCISION = 0x2000
UNIT_OUTPUT = 0x3000
UNIT_CHANNEL = 0x4000

# capture registers
CAPTURE_CONTROL = 0x000
CAPTURE_LOCK_STATUS = 0x001
CAPTURE_SLIP_STATUS = 0x002
CAPTURE_ARRIVAL_COUNT = 0x003

# excision registers
EXCISION_CONTROL = 0x000
EXCISION_TARGET = 0x001
EXCISION_THRESHOLD = 0x002
EXCISION_THRESHOLD_MIN = 0x003
EXCISION_THRESHOLD_MAX = 0x004
EXCISION_COUNT = 0x005

OUTPUT_SHIFT = 0x000


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def word_pair(word):
    return signed16(word >> 16), signed16(word)


def pair_word(pair):
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


# ------------------------------------------------------------------
# Edge samples of the lock
# ------------------------------------------------------------------
def edge_samples(first_address, falling_edge, write_in_second_half):
    """LOCK_STATUS bits 5:2 for the lock, from the pattern table of the capture unit."""
    old = first_address & 1
    new = (first_address + 1) & 1
    if not falling_edge:
        rising_before, falling_before, rising, falling = (
            (old, old, new, old) if write_in_second_half else (old, old, new, new))
    else:
        rising_before, falling_before, rising, falling = (
            (new, old, new, new) if write_in_second_half else (old, old, new, new))
    return falling << 2 | rising << 3 | falling_before << 4 | rising_before << 5


# ------------------------------------------------------------------
# Data path of one lock
# ------------------------------------------------------------------
class Lock:
    """Window, FFT, excision, overlap-add and output stage from one lock on.

    words are the sample words from sample 0 of block 0 on, after the canceller channels (the
    block read stream as the window sees it).
    """

    def __init__(self, excision_state, excision_config, out_shift):
        self.table = window.coefficients()
        self.excision_state = excision.restart(excision_state)
        self.excision_config = excision_config
        self.out_shift = out_shift
        self.shift_changes = []
        self.schedule = {}
        self.states = []
        self.counts = []
        self.inverse = []
        self.saturations = []

    def change(self, block, config, threshold=None):
        """Excision settings, and a written THRESHOLD, from block `block` on."""
        if block < len(self.states):
            raise ValueError(f"block {block} has already been processed")
        previous = self.schedule.get(block, (None, None))
        self.schedule[block] = (config, previous[1] if threshold is None else threshold)

    def shift_from(self, index, before, after):
        """OUT_SHIFT `after` from output `index` of the lock on, and `before` ahead of it."""
        if not self.shift_changes:
            self.out_shift = before
        self.shift_changes.append((index, after))

    def inverse_block(self, block_words):
        """Next block of the lock, with the excision settings that apply to it."""
        block = len(self.states)
        if block in self.schedule:
            config, threshold = self.schedule[block]
            self.excision_config = config
            if threshold is not None:
                self.excision_state = dataclasses.replace(self.excision_state, threshold=threshold)
        saturations = collections.Counter()
        windowed = window.window_block(block_words, self.table)
        positions = fft.fft_block([word_pair(word) for word in windowed], inverse=False,
                                  saturations=saturations)
        bins = spectrum.reorder_block(positions)
        cleaned, self.excision_state, count = excision.excise_block(
            bins, self.excision_state, self.excision_config)
        self.states.append(self.excision_state)
        self.counts.append(count)
        self.inverse.append(fft.fft_block(cleaned, inverse=True, saturations=saturations))
        self.saturations.append(saturations)

    def extend(self, words, blocks):
        """Process the blocks up to block blocks - 1."""
        if len(words) < HOP_SAMPLES * (blocks + 1):
            raise ValueError("not enough samples for the blocks asked for")
        while len(self.inverse) < blocks:
            start = HOP_SAMPLES * len(self.inverse)
            self.inverse_block(words[start:start + BLOCK_SAMPLES])

    def run(self, words, blocks):
        """Output pairs (I, Q) of 8 bits for samples 128 to 128 * blocks - 1."""
        self.extend(words, blocks)
        inverse = self.inverse[:blocks]
        halves = time_reorder.overlap_add(inverse, [True] * blocks)
        samples = []
        for summed, valid in halves[1:]:
            if not valid:
                raise ValueError("a half-block after the lock is invalid")
            samples.extend(summed)
        outputs = output.output_samples(samples, self.out_shift)
        for first, shift in self.shift_changes:
            outputs[first:] = output.output_samples(samples[first:], shift)
        return outputs


# ------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------
class Block:
    """Registers of every unit behind the command unit, the channels and the locks."""

    def __init__(self, num_channels=2):
        self.num_channels = num_channels
        self.responses = []
        self.adc_level = True
        self.dsp_reset()

    # resets
    def dsp_reset(self):
        self.capture_control = 0
        self.lock_fields = 0
        self.locked = False
        self.excision_control = 0x430
        self.excision_target = 8
        self.excision_threshold = 0xFFFFFFFF
        self.excision_minimum = 0x1000
        self.excision_maximum = 0xFFFFFFFF
        self.excision_count = 0
        self.out_shift = output.OUT_SHIFT_RESET
        self.slip_status = 0
        self.arrival_count = 0
        self.channels = [channel.Channel() for _ in range(self.num_channels)]
        self.lock_state = None
        self.cycle = 0
        self.margin = 12
        self.command = command.CommandUnit(self, self.num_channels)
        self.take_responses()

    def adc_reset(self, cycle):
        """Level set in `cycle`: the frame stops, the channels see no more first reads."""
        self.frame_stop(cycle)
        self.adc_level = True

    def frame_stop(self, cycle):
        """Frame stopped from `cycle` on, by an adc reset or a write that clears LOCK_ENABLE.

        The excision unit keeps the threshold and the count of the last complete block.
        """
        if self.lock_state is not None:
            self.excision_threshold, self.excision_count = self.excision_registers(cycle, 12)
        self.locked = False
        self.lock_state = None

    def adc_release(self):
        self.adc_level = False

    def capture_slip(self, report=True):
        """A missed arrival: SLIP_STATUS, the command unit's slip count and a slip report."""
        count = min((self.slip_status >> 16) + 1, 0xFFFF)
        self.slip_status = count << 16 | 1
        self.command.capture_slip(report)
        self.take_responses()

    def capture_arrival(self, late):
        """An arrival one cycle early or late: EARLY_COUNT or LATE_COUNT, saturating at 255."""
        shift = 8 if late else 0
        if (self.arrival_count >> shift) & 0xFF != 0xFF:
            self.arrival_count += 1 << shift

    # responses, in the order in which the model queues them
    def take_responses(self):
        self.responses.extend(self.command.responses)
        self.command.responses = []

    # ------------------------------------------------------------------
    # Locks and first reads
    # ------------------------------------------------------------------
    def lock(self, first_write_cycle, first_address, falling_edge, write_in_second_half, words):
        """Frame lock at the sample written in first_write_cycle, with the lock's capture words."""
        self.locked = True
        self.arrival_count = 0
        self.lock_fields = (1 | int(falling_edge) << 6 | (first_address & 0x1FF) << 16
                            | edge_samples(first_address, falling_edge, write_in_second_half))
        self.restart_cycle = first_write_cycle + READ_START - 1
        self.lock_state = {"base": first_write_cycle, "words": list(words),
                           "chain": list(words[:HOP_SAMPLES]), "next": HOP_SAMPLES,
                           "restarted": False,
                           "path": Lock(self.excision_state(), self.excision_config(), self.out_shift)}

    # ------------------------------------------------------------------
    # Excision registers while the frame runs
    # ------------------------------------------------------------------
    def fft_input_cycle(self):
        return CAPTURE_LATENCY + CHANNEL_LATENCY * self.num_channels + WINDOW_LATENCY

    def frame_of(self, cycle):
        """Frame and frame cycle of an absolute cycle of the present lock."""
        offset = cycle - self.lock_state["base"] - READ_START
        return offset // FRAME_CYCLES, offset % FRAME_CYCLES

    def excision_at(self, cycle):
        """Excision path of the lock with every block whose loop update ends before `cycle`.

        The update of block k holds COUNT from frame k + 2, cycle FFT_INPUT_CYCLE + 1, and
        THRESHOLD two cycles later.
        """
        frame, frame_cycle = self.frame_of(cycle)
        completed = max(0, frame - 1 if frame_cycle > self.fft_input_cycle() + 3 else frame - 2)
        path = self.lock_state["path"]
        self.advance(cycle)
        path.extend(self.chain_words(), completed)
        return path, completed

    def excision_registers(self, cycle, margin):
        """THRESHOLD and COUNT in `cycle`, which is known within `margin` cycles."""
        values = set()
        for estimate in (cycle - margin, cycle + margin):
            path, completed = self.excision_at(estimate)
            if completed:
                values.add((path.states[completed - 1].threshold, path.counts[completed - 1]))
            else:
                values.add((self.excision_threshold, self.excision_count))
        if len(values) > 1:
            raise ValueError(f"excision registers read in cycle {cycle}, too close to a loop update")
        return values.pop()

    def excision_change(self, threshold=None):
        """A write of an excision register in the present lock, for the next block and on.

        The loop update of block k samples HOLD in frame k + 2, cycle FFT_INPUT_CYCLE + 1, so a
        CONTROL write in the window below holds or releases the update of the next block and on.
        """
        frame, frame_cycle = self.frame_of(self.cycle)
        start = self.fft_input_cycle()
        if frame > 0 and not start + 12 <= frame_cycle <= start + 235:
            raise ValueError(f"excision write in frame cycle {frame_cycle}, while a block passes")
        self.lock_state["path"].change(max(0, frame - 1), self.excision_config(), threshold)

    def first_read_cycle(self, count, stage):
        """Cycle of the first read of sample `count` of the lock at channel `stage`."""
        k = (count - HOP_SAMPLES) // HOP_SAMPLES
        j = (count - HOP_SAMPLES) % HOP_SAMPLES
        return (self.lock_state["base"] + READ_START + FRAME_CYCLES * k + HOP_SAMPLES + j
                + CAPTURE_LATENCY + CHANNEL_LATENCY * stage)

    def advance(self, cycle):
        """Carry out every event of the lock before `cycle`."""
        state = self.lock_state
        if state is None:
            return
        if not state["restarted"] and self.restart_cycle < cycle:
            state["restarted"] = True
            for unit in self.channels:
                unit.restart()
            self.command.restart()
            self.take_responses()
        while state["next"] < len(state["words"]) and self.first_read_cycle(state["next"], 0) < cycle:
            count = state["next"]
            word = state["words"][count]
            for stage, unit in enumerate(self.channels):
                before = len(unit.reports)
                word = unit.first_read(count, word)
                for report in unit.reports[before:]:
                    data = 0
                    for index, value in enumerate(report):
                        data |= (value & 0xFFFFFFFF) << (32 * index)
                    self.command.channel_report(stage, data)
            state["chain"].append(word)
            state["next"] += 1
        self.take_responses()

    def position(self):
        """Channel access position: the samples up to position - 1 have been first read."""
        if self.lock_state is None:
            return HOP_SAMPLES
        return self.lock_state["next"]

    def chain_words(self):
        return self.lock_state["chain"]

    # ------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------
    def packet(self, cycle, words, margin=12):
        """One command packet whose accesses reach the units in `cycle`, within `margin` cycles."""
        self.advance(cycle)
        self.cycle = cycle
        self.margin = margin
        for index, word in enumerate(words):
            self.command.take(word, index == len(words) - 1)
        self.take_responses()

    def take_words(self, words):
        """Words taken by the command stream with no timing of their own, as after a reset."""
        for index, word in enumerate(words):
            self.command.take(word, index == len(words) - 1)
        self.take_responses()

    # register bus of the command model
    def read(self, address):
        unit = address & UNIT_MASK
        offset = address & 0xFFF
        if unit == UNIT_CAPTURE:
            if offset == CAPTURE_CONTROL:
                return self.capture_control, False
            if offset == CAPTURE_LOCK_STATUS:
                return self.lock_status(), False
            if offset == CAPTURE_SLIP_STATUS:
                return self.slip_status, False
            if offset == CAPTURE_ARRIVAL_COUNT:
                return self.arrival_count, False
            return 0, True
        if unit == UNIT_EXCISION:
            if self.lock_state is not None and offset == EXCISION_THRESHOLD:
                self.excision_threshold = self.excision_registers(self.cycle, self.margin)[0]
            if self.lock_state is not None and offset == EXCISION_COUNT:
                self.excision_count = self.excision_registers(self.cycle, self.margin)[1]
            values = {
                EXCISION_CONTROL: self.excision_control,
                EXCISION_TARGET: self.excision_target,
                EXCISION_THRESHOLD: self.excision_threshold,
                EXCISION_THRESHOLD_MIN: self.excision_minimum,
                EXCISION_THRESHOLD_MAX: self.excision_maximum,
                EXCISION_COUNT: self.excision_count,
            }
            if offset in values:
                return values[offset], False
            return 0, True
        if unit == UNIT_OUTPUT:
            if offset == OUTPUT_SHIFT:
                return self.out_shift, False
            return 0, True
        index = (unit - UNIT_CHANNEL) >> 12
        return self.channels[index].access(False, offset, 0, self.position())

    def write(self, address, data):
        unit = address & UNIT_MASK
        offset = address & 0xFFF
        if unit == UNIT_CAPTURE:
            if offset == CAPTURE_CONTROL:
                self.capture_control = data & 3
                return False
            if offset == CAPTURE_SLIP_STATUS:
                self.slip_status = 0
                return False
            if offset == CAPTURE_ARRIVAL_COUNT:
                self.arrival_count = 0
                return False
            return True
        if unit == UNIT_EXCISION:
            if offset == EXCISION_CONTROL:
                self.excision_control = data & 0xF73
            elif offset == EXCISION_TARGET:
                if data > 256:
                    return True
                self.excision_target = data
            elif offset == EXCISION_THRESHOLD:
                self.excision_threshold = data
            elif offset == EXCISION_THRESHOLD_MIN:
                self.excision_minimum = data
            elif offset == EXCISION_THRESHOLD_MAX:
                self.excision_maximum = data
            else:
                return True
            if self.lock_state is not None:
                self.excision_change(data if offset == EXCISION_THRESHOLD else None)
            return False
        if unit == UNIT_OUTPUT:
            if offset != OUTPUT_SHIFT or data & 0xF == 0:
                return True
            self.out_shift = data & 0xF
            return False
        index = (unit - UNIT_CHANNEL) >> 12
        return self.channels[index].access(True, offset, data, self.position())[1]

    def lock_status(self):
        return self.lock_fields | int(self.adc_level) << 1

    def excision_config(self):
        return excision.ExcisionConfig(
            enable=self.excision_control & 1,
            hold=(self.excision_control >> 1) & 1,
            avg_shift=(self.excision_control >> 4) & 7,
            step_shift=(self.excision_control >> 8) & 0xF,
            target=self.excision_target,
            threshold_min=self.excision_minimum,
            threshold_max=self.excision_maximum)

    def excision_state(self):
        return excision.ExcisionState(threshold=self.excision_threshold)

    # ------------------------------------------------------------------
    # Output of a lock
    # ------------------------------------------------------------------
    def lock_output(self, blocks):
        """Outputs of the present lock for samples 128 to 128 * blocks - 1.

        The channels must have been advanced past the first reads of every sample used, and
        OUT_SHIFT must not have changed since the first output, except by Lock.shift_from.
        """
        path = self.lock_state["path"]
        if not path.shift_changes:
            path.out_shift = self.out_shift
        outputs = path.run(self.chain_words(), blocks)
        return outputs, path
