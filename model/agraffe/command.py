# ------------------------------------------------------------------
# command.py: command packet parser and response model
# ------------------------------------------------------------------
"""Command unit protocol model.

Timing is abstracted. Read data and error responses come out in command order. Channel reports,
slip reports and restart notices are added when the caller says they were queued, because their
merging and dropping depend on queue timing.
"""

# ------------------------------------------------------------------
# Packet fields
# ------------------------------------------------------------------
OPCODE_NO_OPERATION = 0x0
OPCODE_REGISTER_WRITE = 0x1
OPCODE_REGISTER_READ = 0x2
OPCODE_CODE_LOAD = 0x3
OPCODE_CHANNEL_START = 0x4
OPCODE_CHANNEL_STOP = 0x5
OPCODE_CARRIER_AIDING = 0x6
OPCODE_CODE_AIDING = 0x7
OPCODE_BIT_AIDING = 0x8

RESPONSE_FILLER = 0x0
RESPONSE_READ_DATA = 0x1
RESPONSE_ERROR = 0x2
RESPONSE_CHANNEL_REPORT = 0x3
RESPONSE_SLIP = 0x4
RESPONSE_RESTART = 0x5
RESPONSE_RESET = 0x6

ERROR_UNKNOWN_OPCODE = 0x1
ERROR_BAD_LENGTH = 0x2
ERROR_BAD_ADDRESS = 0x3
ERROR_REFUSED = 0x4

MAXIMUM_WRITE_LENGTH = 321
MAXIMUM_READ_COUNT = 512

# allowed header lengths per opcode
LENGTH_RANGE = {
    OPCODE_NO_OPERATION: (0, 0),
    OPCODE_REGISTER_WRITE: (2, MAXIMUM_WRITE_LENGTH),
    OPCODE_REGISTER_READ: (1, 1),
    OPCODE_CODE_LOAD: (2, MAXIMUM_WRITE_LENGTH),
    OPCODE_CHANNEL_START: (0, 1),
    OPCODE_CHANNEL_STOP: (0, 1),
    OPCODE_CARRIER_AIDING: (3, 3),
    OPCODE_CODE_AIDING: (3, 3),
    OPCODE_BIT_AIDING: (2, 2),
}

CHANNEL_OPCODES = (
    OPCODE_CODE_LOAD,
    OPCODE_CHANNEL_START,
    OPCODE_CHANNEL_STOP,
    OPCODE_CARRIER_AIDING,
    OPCODE_CODE_AIDING,
    OPCODE_BIT_AIDING,
)

# ------------------------------------------------------------------
# Address map
# ------------------------------------------------------------------
CHANNEL_BASE = 0x4000
CHANNEL_STRIDE = 0x1000
CODE_MEMORY_OFFSET = 0x800

# channel control offsets: (with sample count, at once)
CONTROL_OFFSET = {
    OPCODE_CHANNEL_START: (0x0F0, 0x0F1),
    OPCODE_CHANNEL_STOP: (0x0F2, 0x0F3),
    OPCODE_CARRIER_AIDING: (0x0F4, None),
    OPCODE_CODE_AIDING: (0x0F8, None),
    OPCODE_BIT_AIDING: (0x0FC, None),
}

IDENTITY = 0x41470100
REGISTER_IDENTITY = 0x000
REGISTER_STATUS = 0x001
REGISTER_SLIP_COUNT = 0x002
REGISTER_DROP_COUNT = 0x003
REGISTER_ERROR_COUNT = 0x004

STATUS_SLIP = 1 << 0
STATUS_RESET = 1 << 1
STATUS_DROPPED = 1 << 2
STATUS_ERROR = 1 << 3
STATUS_RESTART = 1 << 4

COUNTER_MAXIMUM = 0xFFFF


def address_present(address, num_channels):
    """True when a unit answers at this 16-bit register address."""
    unit = (address >> 12) & 0xF
    if unit == 0:
        return (address & 0xFFF) <= REGISTER_ERROR_COUNT
    return unit <= 3 + num_channels


def response_header(kind, source=0, tag=0, code=0, length=0):
    return (kind << 28) | (source << 24) | (tag << 16) | (code << 12) | length


def command_header(opcode, target=0, tag=0, length=0):
    return (opcode << 28) | (target << 24) | (tag << 16) | length


def split_packets(words):
    """Cut a list of (word, last) pairs into packets of words."""
    packets = []
    current = []
    for word, last in words:
        current.append(word)
        if last:
            packets.append(current)
            current = []
    return packets, current


# ------------------------------------------------------------------
# Command unit registers
# ------------------------------------------------------------------
class CommandRegisters:
    def __init__(self, num_channels):
        self.num_channels = num_channels
        self.reset()

    def reset(self):
        self.status = STATUS_RESET
        self.slip_count = 0
        self.drop_count = 0
        self.error_count = 0

    @staticmethod
    def _increment(value, step=1):
        return min(value + step, COUNTER_MAXIMUM)

    def read(self, offset):
        if offset == REGISTER_IDENTITY:
            return IDENTITY | self.num_channels
        if offset == REGISTER_STATUS:
            return self.status
        if offset == REGISTER_SLIP_COUNT:
            return self.slip_count
        if offset == REGISTER_DROP_COUNT:
            return self.drop_count
        return self.error_count

    def write(self, offset, data):
        if offset == REGISTER_STATUS:
            self.status &= ~data & 0x1F
        elif offset == REGISTER_SLIP_COUNT:
            self.slip_count = 0
        elif offset == REGISTER_DROP_COUNT:
            self.drop_count = 0
        elif offset == REGISTER_ERROR_COUNT:
            self.error_count = 0

    def slip(self):
        self.status |= STATUS_SLIP
        self.slip_count = self._increment(self.slip_count)

    def dropped(self, count=1):
        self.status |= STATUS_DROPPED
        self.drop_count = self._increment(self.drop_count, count)

    def error(self):
        self.status |= STATUS_ERROR
        self.error_count = self._increment(self.error_count)

    def restart(self):
        self.status |= STATUS_RESTART


# ------------------------------------------------------------------
# Parser and responses
# ------------------------------------------------------------------
class CommandUnit:
    def __init__(self, bus, num_channels=2):
        self.bus = bus
        self.num_channels = num_channels
        self.registers = CommandRegisters(num_channels)
        self.accesses = []
        self.reset()

    def reset(self):
        """Clock-aligned reset: drop to the first cmd_last, then filler and reset notice."""
        self.registers.reset()
        self.responses = [[0], [response_header(RESPONSE_RESET)]]
        self.dropping = True
        self.position = 0

    # register bus, own registers first
    def _read(self, address):
        self.accesses.append(("read", address, None))
        if (address >> 12) == 0:
            return self.registers.read(address & 0xFFF), False
        return self.bus.read(address)

    def _write(self, address, data):
        self.accesses.append(("write", address, data))
        if (address >> 12) == 0:
            self.registers.write(address & 0xFFF, data)
            return False
        return self.bus.write(address, data)

    def _fail(self, code, last):
        self.registers.error()
        self.responses.append([response_header(RESPONSE_ERROR, self.target, self.tag, code)])
        self.dropping = not last

    def take(self, word, last):
        """One command word accepted by the stream."""
        word &= 0xFFFFFFFF
        if self.dropping:
            self.dropping = not last
            self.position = 0
            return
        if self.position == 0:
            self._header(word, last)
        else:
            self._payload(word, last)

    def _header(self, word, last):
        self.opcode = word >> 28
        self.target = (word >> 24) & 0xF
        self.tag = (word >> 16) & 0xFF
        self.length = word & 0xFFF
        if self.opcode not in LENGTH_RANGE:
            self._fail(ERROR_UNKNOWN_OPCODE, last)
            return
        low, high = LENGTH_RANGE[self.opcode]
        if not low <= self.length <= high or last != (self.length == 0):
            self._fail(ERROR_BAD_LENGTH, last)
            return
        if self.opcode in CHANNEL_OPCODES and self.target >= self.num_channels:
            self._fail(ERROR_BAD_ADDRESS, last)
            return
        channel_base = CHANNEL_BASE + CHANNEL_STRIDE * self.target
        if self.opcode in CONTROL_OFFSET:
            counted, at_once = CONTROL_OFFSET[self.opcode]
            self.address = channel_base + counted
            if self.length == 0:
                self._data(channel_base + at_once, 0, last)
        if self.length != 0:
            self.position = 1

    def _payload(self, word, last):
        if last != (self.position == self.length):
            self._fail(ERROR_BAD_LENGTH, last)
            self.position = 0
            return
        if self.position == 1 and self.opcode == OPCODE_REGISTER_READ:
            self._read_packet(word)
        elif self.position == 1 and self.opcode == OPCODE_REGISTER_WRITE:
            if word >> 16:
                self._fail(ERROR_BAD_ADDRESS, last)
            else:
                self.address = word
        elif self.position == 1 and self.opcode == OPCODE_CODE_LOAD:
            if word >> 9:
                self._fail(ERROR_BAD_ADDRESS, last)
            else:
                self.code_offset = word
        elif self.opcode == OPCODE_CODE_LOAD:
            if self.code_offset > 0x1FF:
                self._fail(ERROR_BAD_ADDRESS, last)
            else:
                address = CHANNEL_BASE + CHANNEL_STRIDE * self.target + CODE_MEMORY_OFFSET
                self._data(address + self.code_offset, word, last)
                self.code_offset += 1
        else:
            self._data(self.address, word, last)
            self.address += 1
        self.position = 0 if last or self.dropping else self.position + 1

    def _data(self, address, data, last):
        if not address_present(address, self.num_channels):
            self._fail(ERROR_BAD_ADDRESS, last)
        elif self._write(address, data):
            self._fail(ERROR_REFUSED, last)

    def _read_packet(self, word):
        count = word >> 16
        address = word & 0xFFFF
        if not 1 <= count <= MAXIMUM_READ_COUNT:
            self._fail(ERROR_BAD_LENGTH, True)
            return
        packet = [response_header(RESPONSE_READ_DATA, self.target, self.tag, 0, count)]
        failure = None
        for index in range(count):
            current = (address + index) & 0xFFFF
            if failure is None and not address_present(current, self.num_channels):
                failure = ERROR_BAD_ADDRESS
            if failure is None:
                data, refused = self._read(current)
                if refused:
                    failure = ERROR_REFUSED
            packet.append(0 if failure is not None else data & 0xFFFFFFFF)
        self.responses.append(packet)
        if failure is not None:
            self._fail(failure, True)

    # events from the rest of the block
    def channel_report(self, channel, report_data):
        words = [(report_data >> (32 * index)) & 0xFFFFFFFF for index in range(4)]
        self.responses.append([response_header(RESPONSE_CHANNEL_REPORT, channel, 0, 0, 4)] + words)

    def report_dropped(self, count=1):
        self.registers.dropped(count)

    def capture_slip(self, report=True):
        self.registers.slip()
        if report:
            self.responses.append([response_header(RESPONSE_SLIP)])

    def restart(self):
        self.registers.restart()
        self.responses.append([response_header(RESPONSE_RESTART)])


def run(words, bus, num_channels=2):
    """Response packets for a command word sequence that starts after a reset."""
    unit = CommandUnit(bus, num_channels)
    for word, last in words:
        unit.take(word, last)
    return unit.responses, unit.accesses
