# ------------------------------------------------------------------
# channel.py: canceller channel, bit-exact with canceller_channel
# ------------------------------------------------------------------
"""Canceller channel as a function of its first reads and register accesses.

The channel sees every sample twice on the block read stream, but its replica is a function of
the sample count alone, so the model processes each sample once, on its first read, in time order.
Register accesses are placed before a first read: position S means that samples up to S - 1 have
been read. An access at a multiple of 128 stands for the inverse slot between the first read of
the half-block that ends at S - 1 and the re-read of that half-block.
"""

import math

MASK14 = (1 << 14) - 1
MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
HALF_CHIP = 1 << 23
HOP = 128
DECISION_GUARD = 8
MIX_BITS = 12
AMPLITUDE_BITS = 12
PROMPT_BITS = 30
ERROR_BITS = 31
REPORT_SHIFT = 6
STEP_LIMIT = 1 << 25
FREQUENCY_STEP_BITS = 24
START_LEAD = 16
COUNT_BITS = 20
COUNT_MASK = (1 << COUNT_BITS) - 1
COUNT_WINDOW = 1 << (COUNT_BITS - 1)
CODE_WORDS = 448
MAXIMUM_LENGTH = 32 * CODE_WORDS

# ------------------------------------------------------------------
# Register offsets
# ------------------------------------------------------------------
CONTROL = 0x000
STATUS = 0x001
CODE_LENGTH = 0x002
CARRIER_FREQUENCY = 0x003
CARRIER_PHASE = 0x004
CODE_RATE = 0x005
CODE_CHIP = 0x006
CODE_FRACTION = 0x007
HOLD = 0x008
RECIPROCAL = 0x009
DLL_SHIFT = 0x00A
FLL_SHIFT = 0x00B
AMPLITUDE = 0x00E
START_AT = 0x0F0
START_NOW = 0x0F1
STOP_AT = 0x0F2
STOP_NOW = 0x0F3
CARRIER_AID_COUNT = 0x0F4
CARRIER_AID_FREQUENCY = 0x0F5
CARRIER_AID_PHASE = 0x0F6
CODE_AID_COUNT = 0x0F8
CODE_AID_RATE = 0x0F9
CODE_AID_PHASE = 0x0FA
BIT_AID_COUNT = 0x0FC
BIT_AID_BITS = 0x0FD
CODE_MEMORY = 0x800
WRITE_ONLY = (START_NOW, STOP_NOW, CARRIER_AID_COUNT, CARRIER_AID_FREQUENCY, CARRIER_AID_PHASE,
              CODE_AID_COUNT, CODE_AID_RATE, CODE_AID_PHASE, BIT_AID_COUNT, BIT_AID_BITS)


def quarter_table():
    """round(511 cos(2 pi i / 256)) for i = 0 to 64, rounded half up."""
    return [math.floor(511 * math.cos(2 * math.pi * i / 256) + 0.5) for i in range(65)]


QUARTER = quarter_table()


def carrier(phase):
    """cos and sin of the carrier from the top 8 bits of the phase."""
    index = (phase >> 24) & 0xFF
    quadrant = index >> 6
    offset = index & 63
    near = QUARTER[offset]
    far = QUARTER[64 - offset]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return -far, near
    if quadrant == 2:
        return -near, -far
    return far, -near


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def word_pair(word):
    return signed(word >> 16, 16), signed(word, 16)


def pair_word(pair):
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


def mix(x, c, s):
    """x, saturated to 12 bits, times the conjugate carrier rounded down to 8 bits."""
    i = saturate(x[0], MIX_BITS)
    q = saturate(x[1], MIX_BITS)
    c >>= 2
    s >>= 2
    return (i * c + q * s + 64) >> 7, (q * c - i * s + 64) >> 7


def rotate(a, c, s):
    """Amplitude times the carrier, rounded to 13 bits."""
    return (a[0] * c - a[1] * s + 256) >> 9, (a[0] * s + a[1] * c + 256) >> 9


def code_phase_word(chip, fraction):
    """Packed code phase of the code aiding word: chip in 31:18, fraction 23:6 in 17:0."""
    return ((chip & MASK14) << 18) | ((fraction >> 6) & 0x3FFFF)


def ahead(count, position):
    """Samples from the next one to be read to a stored count, modulo the count width."""
    return (count - position) & COUNT_MASK


# ------------------------------------------------------------------
# Channel
# ------------------------------------------------------------------
class Channel:
    """One channel from reset. Call access() and first_read() in stream order."""

    def __init__(self):
        self.code = [0] * CODE_WORDS
        self.aided_mode = 0
        self.dll_enable = 0
        self.fll_enable = 0
        self.length = 1023
        self.phase = 0
        self.frequency = 0
        self.rate_base = 0
        self.chip = 0
        self.fraction = 0
        self.hold = 64
        self.reciprocal = 0
        self.dll_shift = 0
        self.fll_shift = 0
        self.event_count = 0
        self.carrier_count = 0
        self.carrier_frequency = 0
        self.carrier_phase = 0
        self.code_count = 0
        self.code_rate = 0
        self.code_phase = 0
        self.bit_count = 0
        self.bit_word = 0
        self.rate = 0
        self.reports = []
        self.trace = []
        self.restart()

    def restart(self):
        """Frame lock: stop, discard armed events, sample count from zero."""
        self.active = False
        self.start_armed = False
        self.stop_armed = False
        self.carrier_armed = False
        self.code_armed = False
        self.bits_armed = False
        self.last_active_half = None
        self.position = 0
        self.wrap = False
        self.event_flag = False
        self.amplitude = (0, 0)
        self.amplitude_bit = 0
        self.reset_loop()

    def reset_loop(self):
        self.primed = False
        self.reached = False
        self.have_previous = False
        self.pending = False
        self.pending_amplitude = (0, 0)
        self.pending_frequency = 0
        self.pending_rate = 0
        self.rate_override = False
        self.bit = 0
        self.period_flip = 0
        self.period_aided = 0
        self.queue = 1
        self.prompt = [0, 0]
        self.error = 0
        self.report_prompt = (0, 0)
        self.report_bit = 0
        self.latched = None

    # ------------------------------------------------------------------
    # Register bus
    # ------------------------------------------------------------------
    def busy(self, position):
        replay = (self.last_active_half is not None
                  and position <= HOP * (self.last_active_half + 1))
        return self.start_armed or self.active or replay

    def status(self, position):
        value = int(self.busy(position))
        value |= int(self.active) << 1
        value |= int(self.start_armed) << 2
        value |= int(self.stop_armed) << 3
        value |= int(self.carrier_armed) << 4
        value |= int(self.code_armed) << 5
        value |= int(self.bits_armed) << 6
        value |= self.bit << 8
        return value

    def read_value(self, offset, position):
        """Read data of an offset, or None for an offset that refuses reads."""
        if offset in WRITE_ONLY:
            return 0
        values = {
            CONTROL: self.aided_mode | self.dll_enable << 1 | self.fll_enable << 2,
            STATUS: self.status(position),
            CODE_LENGTH: self.length,
            CARRIER_FREQUENCY: self.frequency,
            CARRIER_PHASE: self.phase,
            CODE_RATE: self.rate_base,
            CODE_CHIP: self.chip,
            CODE_FRACTION: self.fraction,
            HOLD: self.hold,
            RECIPROCAL: self.reciprocal,
            DLL_SHIFT: self.dll_shift,
            FLL_SHIFT: self.fll_shift,
            AMPLITUDE: pair_word(self.amplitude),
            START_AT: self.event_count,
            STOP_AT: self.event_count,
        }
        return values.get(offset)

    def access(self, write, offset, data, position):
        """One register access before first read `position`. Returns (rdata, error)."""
        if not write:
            value = self.read_value(offset, position)
            if value is None:
                return 0, True
            return value, False
        return 0, not self.write(offset, data & MASK32, position)

    def write(self, offset, data, position):
        """Carry out a write, or return False for a refused write."""
        busy = self.busy(position)
        start_fields = {
            CARRIER_FREQUENCY: ("frequency", MASK32), CARRIER_PHASE: ("phase", MASK32),
            CODE_RATE: ("rate_base", MASK24), CODE_CHIP: ("chip", MASK14),
            CODE_FRACTION: ("fraction", MASK24), RECIPROCAL: ("reciprocal", 0x1FFFF),
        }
        if CODE_MEMORY <= offset < CODE_MEMORY + CODE_WORDS:
            if busy:
                return False
            self.code[offset - CODE_MEMORY] = data
            return True
        if offset in start_fields:
            if busy:
                return False
            field, mask = start_fields[offset]
            setattr(self, field, data & mask)
            return True
        if offset == CODE_LENGTH:
            length = data & MASK14
            if busy or not 1 <= length <= MAXIMUM_LENGTH or (length > 1 and length % 32 == 1):
                return False
            self.length = data & MASK14
            return True
        if offset == HOLD:
            if busy or data & 0x3FF < 16:
                return False
            self.hold = data & 0x3FF
            return True
        if offset == CONTROL:
            self.aided_mode = data & 1
            self.dll_enable = (data >> 1) & 1
            self.fll_enable = (data >> 2) & 1
            return True
        settings = {DLL_SHIFT: ("dll_shift", 0x1F), FLL_SHIFT: ("fll_shift", 0x1F)}
        if offset in settings:
            field, mask = settings[offset]
            setattr(self, field, data & mask)
            return True
        if offset in (START_AT, START_NOW):
            count = data if offset == START_AT else position + START_LEAD
            distance = ahead(count, position)
            if busy or not START_LEAD <= distance < COUNT_WINDOW:
                return False
            self.event_count = count & COUNT_MASK
            self.start_armed = True
            self.stop_armed = False
            return True
        if offset in (STOP_AT, STOP_NOW):
            count = data if offset == STOP_AT else position
            if ahead(count, position) >= COUNT_WINDOW:
                return False
            self.start_armed = False
            self.event_count = count & COUNT_MASK
            self.stop_armed = self.active
            return True
        if offset in (CARRIER_AID_COUNT, CARRIER_AID_FREQUENCY, CARRIER_AID_PHASE):
            if self.carrier_armed:
                return False
            if offset == CARRIER_AID_COUNT:
                self.carrier_count = data & COUNT_MASK
            elif offset == CARRIER_AID_FREQUENCY:
                self.carrier_frequency = data & ~0xFF
            else:
                if ahead(self.carrier_count, position) >= COUNT_WINDOW:
                    return False
                self.carrier_phase = data >> 16
                self.carrier_armed = True
            return True
        if offset in (CODE_AID_COUNT, CODE_AID_RATE, CODE_AID_PHASE):
            if self.code_armed:
                return False
            if offset == CODE_AID_COUNT:
                self.code_count = data & COUNT_MASK
            elif offset == CODE_AID_RATE:
                self.code_rate = data & MASK24
            else:
                # the count must lie in a later half-block than the next sample to be read
                distance = ahead(self.code_count, position)
                if not HOP - position % HOP <= distance < COUNT_WINDOW:
                    return False
                self.code_phase = data & ~0x3F
                self.code_armed = True
            return True
        if offset in (BIT_AID_COUNT, BIT_AID_BITS):
            if self.bits_armed:
                return False
            if offset == BIT_AID_COUNT:
                self.bit_count = data & COUNT_MASK
            else:
                if ahead(self.bit_count, position) >= COUNT_WINDOW:
                    return False
                self.bit_word = data & MASK16
                self.bits_armed = True
            return True
        return False

    # ------------------------------------------------------------------
    # Code chips
    # ------------------------------------------------------------------
    def code_bit(self, index):
        word = index >> 5
        return (self.code[word] >> (index & 31)) & 1 if word < CODE_WORDS else 0

    def chips(self):
        """Early, late and prompt code bits (1 means -1) at the present code phase."""
        length = self.length
        if self.fraction >= HALF_CHIP:
            late_index = self.chip
            early_index = 0 if self.chip >= length - 1 else self.chip + 1
        else:
            late_index = length - 1 if self.chip == 0 else self.chip - 1
            early_index = self.chip
        early = self.code_bit(early_index & MASK14)
        late = self.code_bit(late_index & MASK14)
        prompt = late if self.fraction >= HALF_CHIP else early
        return early, late, prompt

    # ------------------------------------------------------------------
    # First read of sample S
    # ------------------------------------------------------------------
    def first_read(self, count, word):
        """Process the first read of sample `count`; returns the output word."""
        half = count // HOP
        stored = count & COUNT_MASK

        if self.start_armed and stored == self.event_count:
            self.trace.append(("start", count, 0))
            self.start_armed = False
            self.active = True
            self.rate = self.rate_base
            self.position = self.hold
            self.wrap = False
            self.event_flag = False
            self.amplitude = (0, 0)
            self.amplitude_bit = 0
            self.reset_loop()
        if self.stop_armed and stored == self.event_count:
            self.trace.append(("stop", count, 0))
            self.stop_armed = False
            self.active = False

        carrier_now = self.carrier_armed and stored == self.carrier_count
        code_now = self.code_armed and stored == self.code_count
        bits_now = self.bits_armed and stored == self.bit_count
        if carrier_now:
            self.carrier_armed = False
        if code_now:
            self.code_armed = False
        if bits_now:
            self.bits_armed = False
        if not self.active:
            return word

        self.last_active_half = half
        frequency = self.frequency
        if carrier_now:
            self.trace.append(("carrier", count, 0))
            self.phase = self.carrier_phase << 16
            frequency = self.carrier_frequency
        if code_now:
            self.trace.append(("code", count, 0))
            self.chip = (self.code_phase >> 18) & MASK14
            self.fraction = (self.code_phase & 0x3FFFF) << 6
            self.rate = self.code_rate
            self.rate_base = self.code_rate
            self.rate_override = True
        if bits_now:
            self.queue = self.bit_word if self.bit_word > 1 else 1

        # the update of the last period end takes effect at the first sample of a half-block
        if self.pending and count % HOP == 0:
            self.trace.append(("update", count, self.report_bit))
            self.amplitude = self.pending_amplitude
            self.amplitude_bit = self.report_bit
            frequency = (frequency + self.pending_frequency) & MASK32
            if self.rate_override:
                self.trace.append(("override", count, 0))
            else:
                self.rate = self.pending_rate
            self.pending = False

        # replica and output
        cosine, sine = carrier(self.phase)
        early, late, prompt = self.chips()
        x = word_pair(word)
        on = self.position >= self.hold
        replica = (0, 0)
        if on:
            m = rotate(self.amplitude, cosine, sine)
            replica = (-m[0], -m[1]) if self.bit ^ self.amplitude_bit ^ prompt else m
        out = (saturate(x[0] - replica[0], 16), saturate(x[1] - replica[1], 16))

        # correlation
        z = mix(x, cosine, sine)
        if self.wrap:
            self.latched = (self.dll_shift, self.fll_shift, self.dll_enable, self.fll_enable)
            self.rate_override = False
            if self.primed and self.reached:
                self.end_of_period(count - 1)
            self.primed = True
            self.reached = False
            self.prompt = [0, 0]
            self.error = 0
        sign = -1 if prompt else 1
        self.prompt = [signed(p + sign * v, PROMPT_BITS) for p, v in zip(self.prompt, z)]
        if on and self.have_previous:
            # early minus late against the direction of the previous prompt and this bit
            u = [-1 if (p < 0) ^ self.period_flip else 1 for p in self.report_prompt]
            self.error = signed(self.error + (late - early) * (u[0] * z[0] + u[1] * z[1]),
                                ERROR_BITS)
        if self.position == self.hold - (DECISION_GUARD + 1) and self.primed:
            self.decide()
        if self.event_flag:
            self.reached = True

        # NCO step
        self.frequency = frequency
        self.phase = (self.phase + frequency) & MASK32
        total = self.fraction + self.rate
        self.fraction = total & MASK24
        wrap = False
        if total >> 24:
            if self.chip >= self.length - 1:
                self.chip = 0
                wrap = True
            else:
                self.chip += 1
        self.event_flag = (not wrap) and self.position == self.hold - 1
        self.position = 0 if wrap else min(self.position + 1, self.hold)
        self.wrap = wrap
        return pair_word(out)

    def decide(self):
        """Bit of the period from the partial prompt, or from the aiding queue."""
        taken = self.aided_mode and self.queue > 1
        aided_bit = self.queue & 1
        if taken:
            self.queue >>= 1
        if self.have_previous:
            if taken:
                bit = aided_bit
                flip = bit ^ self.bit
            else:
                u = [-1 if p < 0 else 1 for p in self.report_prompt]
                dot = u[0] * self.prompt[0] + u[1] * self.prompt[1]
                flip = int(dot < 0)
                bit = self.bit ^ flip
        else:
            bit = aided_bit if taken else 0
            flip = 0
        self.bit = bit
        self.period_flip = flip
        self.period_aided = int(taken)

    def end_of_period(self, last):
        dll_shift, fll_shift, dll_enable, fll_enable = self.latched
        # the report keeps the sums without their lowest bits, and the results are taken from it
        prompt = tuple(p >> REPORT_SHIFT for p in self.prompt)
        error = self.error >> REPORT_SHIFT
        amplitude = tuple(saturate((p * self.reciprocal) >> (24 - REPORT_SHIFT), AMPLITUDE_BITS)
                          for p in prompt)
        frequency = 0
        # the amplitude in force is zero at the first period end after a start
        if fll_enable:
            previous = self.amplitude
            cross = amplitude[1] * previous[0] - amplitude[0] * previous[1]
            if self.period_flip:
                cross = -cross
            frequency = (cross << 16) >> fll_shift
            if frequency != saturate(frequency, FREQUENCY_STEP_BITS):
                self.trace.append(("frequency limit", last, 0))
            frequency = saturate(frequency, FREQUENCY_STEP_BITS)
        rate = self.rate_base
        if dll_enable:
            step = (error << (9 + REPORT_SHIFT)) >> dll_shift
            if abs(step) > STEP_LIMIT:
                self.trace.append(("step limit", last, 0))
            step = clamp(step, -STEP_LIMIT, STEP_LIMIT)
            if not 0 <= self.rate_base + step <= MASK24:
                self.trace.append(("rate limit", last, 0))
            rate = clamp(self.rate_base + step, 0, MASK24)
        flags = self.bit << 30 | self.period_flip << 29 | self.period_aided << 28
        self.reports.append((
            flags | (last & COUNT_MASK),
            error & MASK32,
            prompt[0] & MASK32,
            prompt[1] & MASK32,
        ))
        if self.pending:
            self.trace.append(("skipped", last, 0))
        self.pending = True
        self.pending_amplitude = amplitude
        self.pending_frequency = frequency
        self.pending_rate = rate
        self.report_prompt = prompt
        self.report_bit = self.bit
        self.have_previous = True

    def state(self):
        """NCO state before the next first read."""
        return {"phase": self.phase, "frequency": self.frequency, "chip": self.chip,
                "fraction": self.fraction, "rate": self.rate}


# ------------------------------------------------------------------
# One lock
# ------------------------------------------------------------------
OTHER_UNIT = 0x1000


def access_result(channel, access):
    """Bus result of an access; offsets with OTHER_UNIT set address another unit."""
    position, write, offset, data = access
    if offset & OTHER_UNIT:
        return 0, False
    return channel.access(write, offset, data, position)


def run_lock(channel, words, accesses, watch=()):
    """Run one lock of the channel over sample words from sample 0 of block 0.

    accesses is a list of (position, write, offset, data) in bus order, position
    nondecreasing. Returns the output word of every sample (samples below 128 are
    never first-read and pass unchanged), the (rdata, error) of every access and the
    NCO state before each count in watch.
    """
    channel.restart()
    outputs = list(words[:HOP])
    results = []
    states = {}
    index = 0
    for count in range(HOP, len(words)):
        while index < len(accesses) and accesses[index][0] <= count:
            results.append(access_result(channel, accesses[index]))
            index += 1
        if count in watch:
            states[count] = channel.state()
        outputs.append(channel.first_read(count, words[count]))
    while index < len(accesses):
        results.append(access_result(channel, accesses[index]))
        index += 1
    return outputs, results, states


# ------------------------------------------------------------------
# Carrier table of the RTL
# ------------------------------------------------------------------
SINE_TABLE_HEAD = """// ------------------------------------------------------------------
// canceller_sine_table.sv: carrier cosine and sine, 10 bits
// ------------------------------------------------------------------
// Generated by model/agraffe/channel.py --sine-table, do not edit.
module canceller_sine_table (
  input  logic              clk,
  input  logic [7:0]        index,
  output logic signed [9:0] cosine,
  output logic signed [9:0] sine
);

  // ------------------------------------------------------------------
  // Quarter wave, round(511 cos(2 pi i / 256))
  // ------------------------------------------------------------------
  function automatic logic [8:0] quarter(input logic [6:0] position);
    case (position)
"""

SINE_TABLE_TAIL = """      default: quarter = 9'd0;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Quadrant mapping
  // ------------------------------------------------------------------
  logic [1:0]        quadrant;
  logic [6:0]        offset;
  logic [6:0]        mirror;
  logic signed [9:0] near;
  logic signed [9:0] far;

  assign quadrant = index[7:6];
  assign offset = {1'b0, index[5:0]};
  assign mirror = 7'd64 - offset;
  assign near = $signed({1'b0, quarter(offset)});
  assign far = $signed({1'b0, quarter(mirror)});

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        cosine <= near;
        sine <= far;
      end
      2'd1: begin
        cosine <= -far;
        sine <= near;
      end
      2'd2: begin
        cosine <= -near;
        sine <= -far;
      end
      default: begin
        cosine <= far;
        sine <= -near;
      end
    endcase
  end

endmodule
"""


def write_sine_table(path):
    rows = ["      7'd%-3s quarter = 9'd%d;\n" % ("%d:" % i, value)
            for i, value in enumerate(QUARTER)]
    with open(path, "w") as handle:
        handle.write(SINE_TABLE_HEAD + "".join(rows) + SINE_TABLE_TAIL)


# ------------------------------------------------------------------
# Unit testbench vectors
# ------------------------------------------------------------------
class Interferer:
    """Spread BPSK interferer with a data bit per code period, plus a tone and noise."""

    def __init__(self, seed, length, rate, chip, frequency, phase, magnitude, angle):
        import random
        self.random = random.Random(seed)
        self.length = length
        self.code = [self.random.getrandbits(1) for _ in range(length)]
        self.rate = rate
        self.chip = chip
        self.frequency = frequency
        self.phase = phase
        self.magnitude = magnitude
        self.angle = angle
        self.bits = [self.random.getrandbits(1) for _ in range(4096)]

    def code_words(self):
        words = [0] * ((self.length + 31) // 32)
        for i, bit in enumerate(self.code):
            words[i >> 5] |= bit << (i & 31)
        return words

    def chips_at(self, count):
        return self.chip + self.rate * count

    def period_at(self, count):
        return int(math.floor(self.chips_at(count) / self.length))

    def samples(self, total, tone, noise, tone_frequency):
        words = []
        clean = []
        for count in range(total):
            position = self.chips_at(count)
            chip = self.code[int(math.floor(position)) % self.length]
            bit = self.bits[self.period_at(count) % len(self.bits)]
            sign = -1.0 if chip ^ bit else 1.0
            angle = 2 * math.pi * (self.phase + self.frequency * count) + self.angle
            interferer = (round(sign * self.magnitude * math.cos(angle)),
                          round(sign * self.magnitude * math.sin(angle)))
            other = 2 * math.pi * tone_frequency * count
            rest = (round(tone * math.cos(other) + self.random.gauss(0, noise)),
                    round(tone * math.sin(other) + self.random.gauss(0, noise)))
            x = tuple(max(-512, min(511, a + b)) for a, b in zip(interferer, rest))
            words.append(pair_word(x))
            clean.append(pair_word(rest))
        return words, clean


def phase_word(cycles):
    return int(round((cycles % 1.0) * (1 << 32))) & MASK32


def frequency_word(cycles):
    return int(round(cycles * (1 << 32))) & MASK32


def code_start(chips, length):
    chip = int(math.floor(chips))
    fraction = int(round((chips - chip) * (1 << 24)))
    return chip % length, fraction


GAP_SLOTS = 27


class Schedule:
    """Register accesses of one lock, with their place in the frame for the testbench.

    An access at a multiple of 128 goes into slot i of the inverse slot before the re-read,
    at frame cycle 300 + 3i. An access inside a first read is requested in the cycle of the
    last sample that it counts as read.
    """

    def __init__(self):
        self.accesses = []
        self.places = []

    def boundary(self, half, items):
        if len(items) > GAP_SLOTS:
            raise ValueError("more accesses than fit into one inverse slot")
        for slot, (write, offset, data) in enumerate(items):
            self.accesses.append((HOP * half, write, offset, data))
            self.places.append((half - 2, 0x100 + slot))

    def inside(self, position, write, offset, data):
        last = position - 1
        self.accesses.append((position, write, offset, data))
        self.places.append((last // HOP - 1, HOP + last % HOP))

    def sort(self):
        order = sorted(range(len(self.accesses)), key=lambda i: self.accesses[i][0])
        self.accesses = [self.accesses[i] for i in order]
        self.places = [self.places[i] for i in order]


def write(offset, data):
    return (True, offset, data)


def read(offset):
    return (False, offset, 0)


def first_lock(frames):
    total = HOP * (frames + 1)
    source = Interferer(seed=11, length=127, rate=(127.0 / 387.0) * (1 + 1e-5), chip=37.3,
                        frequency=2.9e-4, phase=0.15, magnitude=230.0, angle=0.4)
    words, clean = source.samples(total, tone=40.0, noise=18.0, tone_frequency=0.11)
    # samples at the mixer's saturation edges and at the output's
    edges = [(2047, -2048), (2048, -2049), (32767, 32767), (-32768, 2047)]
    for count, pair in zip(range(HOP * 100 + 20, HOP * 100 + 24), edges):
        words[count] = pair_word(pair)

    start = 2 * HOP + START_LEAD
    chip, fraction = code_start(source.chips_at(start) + 0.07, 127)
    setup = [write(CODE_MEMORY + i, word) for i, word in enumerate(source.code_words())]
    setup += [
        write(CODE_MEMORY + CODE_WORDS, 0),
        write(CODE_LENGTH, MAXIMUM_LENGTH + 2),
        write(CODE_LENGTH, 127),
        write(CARRIER_FREQUENCY, frequency_word(source.frequency + 1.5e-5)),
        write(CARRIER_PHASE, phase_word(source.phase + source.frequency * start
                                        + source.angle / (2 * math.pi) + 0.01)),
        write(CODE_RATE, int(round((1 << 24) * 127.0 / 387.0))),
        write(CODE_CHIP, chip),
        write(CODE_FRACTION, fraction),
        write(HOLD, 64),
        write(RECIPROCAL, int(round((1 << 24) / 387.0))),
        write(DLL_SHIFT, 12),
        write(FLL_SHIFT, 14),
        write(CONTROL, 0b110),
        read(STATUS),
        write(START_AT, start + COUNT_WINDOW),
        write(START_NOW, 0),
        write(CODE_RATE, 5),
        write(RECIPROCAL, 1),
        read(STATUS),
        read(START_AT),
        write(CARRIER_AID_COUNT, start + COUNT_WINDOW),
        write(CARRIER_AID_PHASE, 0),
        read(AMPLITUDE),
    ]
    return source, words, clean, setup


def build_first(frames, aiding):
    source, words, clean, setup = first_lock(frames)
    schedule = Schedule()
    schedule.boundary(2, setup)
    schedule.boundary(10, [
        read(STATUS), read(CARRIER_FREQUENCY), read(CODE_CHIP),
        write(CODE_MEMORY + 3, 0), write(CODE_LENGTH, 200), write(HOLD, 32),
        write(CARRIER_AID_COUNT, 1000), write(CARRIER_AID_FREQUENCY, 0),
        write(CARRIER_AID_PHASE, 0), read(CARRIER_AID_PHASE),
        write(START_NOW, 0), write(HOLD, 8), read(0x0E0), write(STATUS, 1),
        read(CODE_MEMORY), (False, OTHER_UNIT | CONTROL, 0), (True, OTHER_UNIT | CONTROL, 5),
        write(CARRIER_AID_COUNT, HOP * 10 - 1), write(CARRIER_AID_PHASE, 0),
        write(BIT_AID_COUNT, HOP * 10 - 1), write(BIT_AID_BITS, 0),
        write(BIT_AID_COUNT, HOP * 10), write(BIT_AID_BITS, 0),
        write(CODE_AID_COUNT, HOP * 11 - 1), write(CODE_AID_PHASE, 0),
    ])
    schedule.boundary(20, [write(CONTROL, 0b111)] + aiding.get("bits", [])
                      + [write(BIT_AID_COUNT, 0)])
    schedule.boundary(30, aiding.get("carrier", []) + [write(CARRIER_AID_FREQUENCY, 0)])
    schedule.boundary(31, [read(STATUS), write(CARRIER_AID_COUNT, 0)])
    for position, item in aiding.get("inside", []):
        schedule.inside(position, *item)
    schedule.boundary(50, aiding.get("code", []) + [read(STATUS), write(CODE_AID_RATE, 0)])
    schedule.boundary(51, [read(STATUS), write(CODE_AID_COUNT, 0)])
    schedule.boundary(60, [write(CONTROL, 0b110), read(STATUS), read(CODE_AID_PHASE),
                           read(AMPLITUDE)])

    # the stop falls after a period end and before its update
    stop = HOP * 110 + 127
    schedule.boundary(110, [write(STOP_AT, HOP * 110 - 1), write(STOP_AT, stop), read(STATUS),
                            read(STOP_AT)])
    schedule.boundary(111, [read(STATUS), write(CODE_MEMORY + 5, 1), write(START_NOW, 0),
                            read(AMPLITUDE)])
    # a second start in the same lock begins with the amplitude at zero again
    schedule.boundary(112, [read(STATUS), read(CODE_CHIP), read(CODE_FRACTION),
                            read(CARRIER_PHASE), read(AMPLITUDE), write(CODE_CHIP, 9),
                            write(CODE_LENGTH, 33), write(CODE_LENGTH, 1), read(CODE_LENGTH),
                            write(CODE_LENGTH, 127), write(START_AT, HOP * 112 + 60)])
    schedule.boundary(113, [read(AMPLITUDE), write(STOP_AT, HOP * 116 + 10)])
    schedule.boundary(118, [write(START_AT, HOP * 130), write(BIT_AID_COUNT, HOP * 125),
                            write(BIT_AID_BITS, 0x5), read(STATUS), read(AMPLITUDE)])
    schedule.sort()
    return source, words, clean, schedule, stop


def period_start_after(reports, position):
    """First sample of the first period that starts at or after `position`."""
    for report in reports:
        start = (report[0] & COUNT_MASK) + 1
        if start >= position:
            return start
    raise ValueError("no period starts after %d" % position)


def late_bit(code, chip, fraction, length):
    if fraction >= HALF_CHIP:
        return code[chip]
    return code[(chip - 1) % length]


def decision_bits(source, reports, after, hold, count):
    """Aiding bits for the periods whose decision comes at or after sample `after`."""
    first_end = reports[0][0] & COUNT_MASK
    reference = source.bits[source.period_at(first_end - 100) % len(source.bits)]
    bits = []
    for report in reports[1:]:
        start = (report[0] & COUNT_MASK) + 1
        if start + hold - DECISION_GUARD - 1 >= after and len(bits) < count:
            true_bit = source.bits[source.period_at(start + 100) % len(source.bits)]
            bits.append(true_bit ^ reference)
    word = 1 << len(bits)
    for i, bit in enumerate(bits):
        word |= bit << i
    return word


def second_lock(frames, extra):
    """Second lock: minimum hold, code aiding at its earliest count and a code jump.

    A code aiding in the half-block of the start (sample 360) is refused, and one at the first
    sample of the next half-block (sample 384) changes the code rate. A code aiding two samples
    after the first sample of a period (extra["override"]) replaces the rate of the period's
    update. The code aiding at sample 4231 jumps to chip 120, which ends the period after about
    20 samples, so that a second period ends before the update of the first and the first
    update is skipped. An FLL shift of 0 drives the frequency step into its limit. The jump
    at sample 4786 puts the code off, so that the many decisions after it are taken from noise
    and often lie close to their threshold. Code aidings to the end of the code at rates close
    to zero and to one chip per sample then let a DLL shift of 0 drive the rate into its limits.
    """
    total = HOP * (frames + 1)
    source = Interferer(seed=23, length=127, rate=(127.0 / 387.0) * (1 - 2e-5), chip=9.3,
                        frequency=-1.7e-4, phase=0.62, magnitude=170.0, angle=-1.1)
    words, clean = source.samples(total, tone=0.0, noise=15.0, tone_frequency=0.0)
    start = 2 * HOP + 44
    chip, fraction = code_start(source.chips_at(start) - 0.05, 127)
    code = [write(CODE_MEMORY + i, word) for i, word in enumerate(source.code_words())]
    schedule = Schedule()
    schedule.boundary(2, [read(STATUS), read(START_AT), read(BIT_AID_COUNT)] + code + [
        write(CODE_RATE, int(round((1 << 24) * 127.0 / 387.0))),
        write(CODE_CHIP, chip), write(CODE_FRACTION, fraction),
        write(CARRIER_FREQUENCY, frequency_word(source.frequency - 1.0e-5)),
        write(CARRIER_PHASE, phase_word(source.phase + source.frequency * start
                                        + source.angle / (2 * math.pi) - 0.02)),
        write(HOLD, 16), write(DLL_SHIFT, 11), write(FLL_SHIFT, 13),
        write(START_AT, 2 * HOP + START_LEAD - 1), write(START_AT, 2 * HOP + START_LEAD),
        read(STATUS), write(STOP_NOW, 0), read(STATUS), write(START_AT, start), read(START_AT),
    ] + extra.get(2, []))
    for half, items in extra.items():
        if half != 2:
            schedule.boundary(half, items)
    schedule.boundary(23, [write(FLL_SHIFT, 0)])
    schedule.boundary(26, [write(FLL_SHIFT, 13)])
    schedule.boundary(60, [write(DLL_SHIFT, 0)])
    for turn, half in enumerate(range(62, 74, 2)):
        schedule.boundary(half, [write(CODE_AID_COUNT, HOP * (half + 1) + 10),
                                 write(CODE_AID_RATE, (2000, 0xFFF000)[turn % 2]),
                                 write(CODE_AID_PHASE, code_phase_word(126, 0xFF0000))])
    schedule.inside(HOP * 78 + 30, True, STOP_NOW, 0)
    schedule.boundary(79, [read(STATUS), read(STOP_AT), read(CARRIER_FREQUENCY),
                           read(CODE_RATE)])
    # a start after a stop in a reached period begins a new period at its first wrap
    schedule.boundary(80, [write(CODE_RATE, int(round((1 << 24) * 127.0 / 387.0))),
                           write(CODE_CHIP, 120), write(START_AT, HOP * 80 + 30)])
    schedule.sort()
    return source, words, clean, schedule


def residual_ratio(words, outputs, clean, first, last):
    before = 0
    after = 0
    for count in range(first, last):
        x = word_pair(words[count])
        y = word_pair(outputs[count])
        c = word_pair(clean[count])
        before += (x[0] - c[0]) ** 2 + (x[1] - c[1]) ** 2
        after += (y[0] - c[0]) ** 2 + (y[1] - c[1]) ** 2
    return after / before


def scenario(frames_first=120, frames_second=84):
    """Both locks of the unit testbench, with aiding values taken from probe runs."""
    aiding = {}
    channel = Channel()
    source, words, clean, schedule, stop = build_first(frames_first, aiding)
    outputs, results, states = run_lock(channel, words, schedule.accesses)
    # one sample after a decision sample, so the loaded bits serve from the next period on
    bit_count = period_start_after(channel.reports, HOP * 20 + 200) + 64 - DECISION_GUARD
    bits = decision_bits(source, channel.reports, bit_count, 64, 12)
    aiding["bits"] = [write(BIT_AID_COUNT, bit_count), write(BIT_AID_BITS, bits)]

    carrier_count = HOP * 30 + 127
    inside_count = HOP * 40 + 50
    code_count = period_start_after(channel.reports, HOP * 51)
    watch = (carrier_count, inside_count, code_count)
    for _ in range(2):
        channel = Channel()
        source, words, clean, schedule, stop = build_first(frames_first, aiding)
        outputs, results, states = run_lock(channel, words, schedule.accesses, watch)
        carrier = states[carrier_count]
        aiding["carrier"] = [
            write(CARRIER_AID_COUNT, carrier_count),
            write(CARRIER_AID_FREQUENCY, (carrier["frequency"] + 2000) & MASK32),
            write(CARRIER_AID_PHASE, (carrier["phase"] + (1 << 23)) & MASK32),
            read(STATUS),
        ]
        inside = states[inside_count]
        # inside the stream, the sample read in the cycle of an access counts as read
        aiding["inside"] = [
            (inside_count - 8, write(CARRIER_AID_COUNT, inside_count - 9)),
            (inside_count - 7, write(CARRIER_AID_FREQUENCY, inside["frequency"])),
            (inside_count - 6, write(CARRIER_AID_PHASE, inside["phase"])),
            (inside_count - 5, write(CARRIER_AID_COUNT, inside_count - 5)),
            (inside_count - 4, write(CARRIER_AID_PHASE, inside["phase"])),
            (inside_count - 2, write(CARRIER_AID_COUNT, inside_count)),
            (inside_count - 1, write(CARRIER_AID_PHASE, (inside["phase"] - (1 << 22)) & MASK32)),
        ]
        code = states[code_count]
        shifted = code["fraction"] + int(0.03 * (1 << 24))
        chip = code["chip"] + (shifted >> 24)
        aiding["code"] = [
            write(CODE_AID_COUNT, code_count),
            write(CODE_AID_RATE, code["rate"] + 3),
            write(CODE_AID_PHASE, code_phase_word(chip % 127, shifted & MASK24)),
            read(STATUS),
        ]
    if not any(stop - HOP < (report[0] & COUNT_MASK) < stop for report in channel.reports):
        raise ValueError("no period ends just before the stop")
    first = (source, words, clean, schedule, outputs, results, list(channel.reports))
    first_channel = channel_copy(channel)

    same_half_count = 2 * HOP + 104
    next_half_count = 3 * HOP
    jump_count = HOP * 33 + 7
    late_count = HOP * 37 + 50
    override_halves = range(HOP * 6, HOP * 31)
    extra = {}
    for _ in range(2):
        state = channel_copy(first_channel)
        second_source, second_words, second_clean, second_schedule = second_lock(frames_second,
                                                                                 extra)
        second_outputs, second_results, states = run_lock(
            state, second_words, second_schedule.accesses,
            (next_half_count, jump_count, late_count) + tuple(override_halves))
        probe = state.reports[len(first[6]):]
        # two samples after a period start, with both in one first read
        override_count = next((report[0] & COUNT_MASK) + 3 for report in probe
                              if (report[0] & COUNT_MASK) + 3 in override_halves
                              and ((report[0] & COUNT_MASK) + 3) % HOP >= 2)
        override = states[override_count]
        target = states[jump_count]
        before = states[late_count]
        history = late_bit(second_source.code, before["chip"], before["fraction"], 127)
        late_chip = next(chip for chip in range(40, 80)
                         if second_source.code[chip] != history)
        next_half = states[next_half_count]
        next_phase = code_phase_word(next_half["chip"], next_half["fraction"])
        extra = {
            2: [write(CODE_AID_COUNT, same_half_count), write(CODE_AID_PHASE, next_phase),
                write(CODE_AID_COUNT, next_half_count), write(CODE_AID_RATE, next_half["rate"] + 40),
                write(CODE_AID_PHASE, next_phase)],
            32: [write(CODE_AID_COUNT, jump_count), write(CODE_AID_RATE, target["rate"]),
                 write(CODE_AID_PHASE, code_phase_word(120, target["fraction"])),
                 read(STATUS)],
            36: [write(CODE_AID_COUNT, late_count), write(CODE_AID_RATE, before["rate"]),
                 write(CODE_AID_PHASE, code_phase_word(late_chip, 0xC00000))],
            override_count // HOP - 1: [
                write(CODE_AID_COUNT, override_count), write(CODE_AID_RATE, override["rate"] + 60),
                write(CODE_AID_PHASE, code_phase_word(override["chip"], override["fraction"]))],
        }
    channel = state
    second_reports = channel.reports[len(first[6]):]
    second = (second_source, second_words, second_clean, second_schedule, second_outputs,
              second_results, second_reports, channel.trace)
    return first, second, stop


def channel_copy(channel):
    import copy
    return copy.deepcopy(channel)


def write_hex(path, words, generator):
    with open(path, "w") as handle:
        handle.write("// generated by %s\n" % generator)
        for word in words:
            handle.write("%08x\n" % (word & MASK32))


def write_vectors(directory, frames_first=120, frames_second=84):
    """Write the unit testbench vectors and return a summary of the run."""
    import os
    generator = "model/agraffe/channel.py"
    first, second, stop = scenario(frames_first, frames_second)
    os.makedirs(directory, exist_ok=True)
    samples = []
    expected = []
    clean = []
    accesses = []
    reports = []
    frame_offset = 0
    for lock, frames in ((first, frames_first), (second, frames_second)):
        source, words, lock_clean, schedule, outputs, results, lock_reports = lock[:7]
        samples += words
        expected += outputs
        clean += lock_clean
        for access, place, result in zip(schedule.accesses, schedule.places, results):
            position, write_flag, offset, data = access
            frame, cycle = place
            flags = int(write_flag) | int(result[1]) << 4
            accesses += [frame + frame_offset, cycle, flags, offset, data, result[0]]
        for report in lock_reports:
            reports += list(report)
        frame_offset += frames
    needed = {("update", 0, 0), ("update", 0, 1), ("carrier", 127, 0), ("code", 0, 0),
              ("stop", 30, 0), ("skipped", None, 0), ("override", None, 0),
              ("frequency limit", None, 0), ("rate limit", None, 0)}
    seen = {(kind, count % HOP, detail) for kind, count, detail in second[7]}
    seen |= {(kind, None, detail) for kind, count, detail in second[7]
             if kind in ("skipped", "override", "frequency limit", "rate limit")}
    if not needed <= seen:
        raise ValueError("scenario misses %s" % sorted(needed - seen))
    depth_first = HOP * 12
    depth_last = HOP * 98
    ratio = residual_ratio(first[1], first[4], first[2], depth_first, depth_last)
    header = [frames_first, frames_second, len(accesses) // 6, len(reports) // 4,
              depth_first, depth_last, int(ratio * 1000) + 1]
    write_hex(os.path.join(directory, "channel_header.hex"), header, generator)
    write_hex(os.path.join(directory, "channel_samples.hex"), samples, generator)
    write_hex(os.path.join(directory, "channel_expected.hex"), expected, generator)
    write_hex(os.path.join(directory, "channel_clean.hex"), clean, generator)
    write_hex(os.path.join(directory, "channel_accesses.hex"), accesses, generator)
    write_hex(os.path.join(directory, "channel_reports.hex"), reports, generator)
    return first, second, ratio


def main():
    import argparse
    parser = argparse.ArgumentParser(description="write the canceller channel unit vectors")
    parser.add_argument("directory", nargs="?", help="folder for the testbench vectors")
    parser.add_argument("--sine-table", help="write the carrier table module to this file")
    arguments = parser.parse_args()
    if arguments.sine_table:
        write_sine_table(arguments.sine_table)
    if not arguments.directory:
        return
    first, second, ratio = write_vectors(arguments.directory)
    print("reports %d and %d, accesses %d and %d, residual ratio %.4f" % (
        len(first[6]), len(second[6]), len(first[3].accesses), len(second[3].accesses), ratio))


if __name__ == "__main__":
    main()
