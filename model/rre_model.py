"""Bit-exact reference model of the rre retry equalizer."""

from dataclasses import dataclass

TAPS = 10
GRID_POINTS = 128
WEDGES = 512
BLOCK_POSITIONS = 32
WORD_POSITIONS = 21
SAMPLE_BANKS = 7
MAX_LENGTH = 37632
PES_SPACING = 16
LEARN_RESET = 0x104

CAPTURE = 0
REPLAY = 1

DESCRIPTOR = 0x1
GRID_WRITE = 0x2
RUNOUT_WRITE = 0x3
RUNOUT_READ = 0x4
REG_WRITE = 0x5
REG_READ = 0x6
DATA_WORDS = {DESCRIPTOR: 4, GRID_WRITE: 8, RUNOUT_WRITE: 2, REG_WRITE: 1}

SECTOR_END = 0x1
READ_DATA = 0x2
ERROR = 0x3

UNKNOWN_OPCODE = 1
BAD_LENGTH = 2
BUSY = 3
UNMAPPED = 4

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_LEARN = 0x03
REG_PES_DROPS = 0x04
REG_SECTORS = 0x05
REG_LAST_LENGTH = 0x06
REG_RAILS = 0x07

RAILS = "rails"
REVISIONS = (None, RAILS)

MASK32 = 0xFFFFFFFF


# Bit helpers

def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def check_signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{what} {value} does not fit {bits} bits signed")
    return value


# Sample beats

def pack_beat(x0, x1):
    """smp_data of one beat from four positions of each reader."""
    data = 0
    for reader, samples in enumerate((x0, x1)):
        for p in range(4):
            check_signed(samples[p], 6, "sample")
            data |= (samples[p] & 0x3F) << (6 * (4 * reader + p))
    return data


def unpack_beat(data):
    return tuple([signed(field(data, 6 * (4 * reader + p), 6), 6) for p in range(4)]
                 for reader in range(2))


def sample_beats(x0, x1):
    return [pack_beat(x0[n:n + 4], x1[n:n + 4]) for n in range(0, len(x0), 4)]


def samples_from_beats(beats):
    x0, x1 = [], []
    for data in beats:
        reader0, reader1 = unpack_beat(data)
        x0 += reader0
        x1 += reader1
    return x0, x1


# Capture packing

def capture_words(x0, x1):
    """Sample buffer words of a sector; the last part-word is padded with zeros."""
    words = []
    for first in range(0, len(x0), WORD_POSITIONS):
        word = 0
        for j in range(min(WORD_POSITIONS, len(x0) - first)):
            pair = (x0[first + j] & 0x3F) | (x1[first + j] & 0x3F) << 6
            word |= pair << (12 * j)
        words.append(word)
    return words


def word_location(index):
    """(bank, address) of sample buffer word index."""
    return index % SAMPLE_BANKS, index // SAMPLE_BANKS


def buffer_positions(words, length):
    x0, x1 = [], []
    for n in range(length):
        pair = field(words[n // WORD_POSITIONS], 12 * (n % WORD_POSITIONS), 12)
        x0.append(signed(pair, 6))
        x1.append(signed(pair >> 6, 6))
    return x0, x1


# Position model

def learn_step(value, pes, shift):
    error = check_signed(pes * 65536 - value, 33, "learning error")
    return check_signed(value + (error >> shift), 32, "runout")


def learn(runout, pes_beats, shift):
    """Runout table after (wedge, value) PES beats, every beat accepted."""
    table = list(runout)
    for wedge, value in pes_beats:
        table[wedge] = learn_step(table[wedge], value, shift)
    return table


def block_angle(start, step, block):
    return (start + block * step) % (1 << 17)


def offset(runout, angle):
    """Reader offset at a 17-bit angle, interpolated between the bracketing wedges."""
    wedge = angle >> 8
    fraction = angle & 0xFF
    here = runout[wedge] >> 16
    after = runout[(wedge + 1) % WEDGES] >> 16
    return check_signed(here + (((after - here) * fraction + 128) >> 8), 16, "offset")


def runout_words(runout):
    return [(runout[2 * j] & MASK32) | (runout[2 * j + 1] & MASK32) << 32
            for j in range(WEDGES // 2)]


def runout_from_words(words):
    table = []
    for word in words:
        table += [signed(word, 32), signed(word >> 32, 32)]
    return table


# Grid and tap interpolation

def grid_word(taps0, taps1, gain, spare=0):
    """256-bit grid word; spare fills the unused bits between the taps and the gain."""
    taps = len(taps0)
    word = 0
    for reader, coefficients in enumerate((taps0, taps1)):
        for k, value in enumerate(coefficients):
            check_signed(value, 10, "tap")
            word |= (value & 0x3FF) << (10 * (reader * taps + k))
    if not 0 <= gain < 4096:
        raise ValueError(f"gain {gain} does not fit 12 bits unsigned")
    unused = 244 - 20 * taps
    word |= (spare & ((1 << unused) - 1)) << (20 * taps)
    return word | gain << 244


def grid_fields(word, taps=TAPS):
    """(reader 0 taps, reader 1 taps, gain) of a grid word."""
    coefficients = [signed(field(word, 10 * k, 10), 10) for k in range(2 * taps)]
    return coefficients[:taps], coefficients[taps:], field(word, 244, 12)


def grid_coordinate(off, origin, shift):
    """(point, fraction) of an offset."""
    relative = check_signed(off - origin, 17, "grid coordinate")
    position = max(0, min((GRID_POINTS - 1) * 64, relative >> shift))
    return position // 64, position % 64


def blend(low, high, fraction):
    return low + (((high - low) * fraction + 32) >> 6)


def grid_blend(grid, point, fraction, taps=TAPS):
    """Taps and gain blended between grid point and the next one."""
    low = grid_fields(grid[point], taps)
    high = grid_fields(grid[point + 1], taps) if point < GRID_POINTS - 1 else low
    taps0 = [blend(a, b, fraction) for a, b in zip(low[0], high[0])]
    taps1 = [blend(a, b, fraction) for a, b in zip(low[1], high[1])]
    return taps0, taps1, blend(low[2], high[2], fraction)


# Sector descriptor

@dataclass
class Descriptor:
    length: int
    start: int = 0
    step: int = 0
    origin: int = 0
    grid_shift: int = 0
    out_shift: int = 0
    mode: int = CAPTURE
    tag: int = 0

    def words(self):
        return [
            DESCRIPTOR << 28 | self.mode << 24 | self.tag,
            self.length,
            self.start,
            self.step,
            (self.origin & 0xFFFF) | self.grid_shift << 16 | self.out_shift << 24,
        ]

    @classmethod
    def from_words(cls, words):
        header, length, start, step, scaling = words
        return cls(length=field(length, 0, 16),
                   start=field(start, 0, 17),
                   step=field(step, 0, 17),
                   origin=signed(scaling, 16),
                   grid_shift=field(scaling, 16, 4),
                   out_shift=field(scaling, 24, 5),
                   mode=field(header, 24, 1),
                   tag=field(header, 0, 16))

    def valid_length(self):
        return 0 < self.length <= MAX_LENGTH and self.length % BLOCK_POSITIONS == 0


def block_offsets(runout, descriptor):
    blocks = descriptor.length // BLOCK_POSITIONS
    return [offset(runout, block_angle(descriptor.start, descriptor.step, b)) for b in range(blocks)]


def block_taps(grid, runout, descriptor, taps=TAPS):
    """Blended (taps0, taps1, gain) of each 32-position block of the sector."""
    result = []
    for off in block_offsets(runout, descriptor):
        point, fraction = grid_coordinate(off, descriptor.origin, descriptor.grid_shift)
        result.append(grid_blend(grid, point, fraction, taps))
    return result


# Equalizer

def accumulate(x0, x1, n, taps0, taps1):
    """Sum over both readers of tap k times sample n - k; samples before the sector are zero."""
    total = 0
    for k in range(min(len(taps0), n + 1)):
        total += taps0[k] * x0[n - k] + taps1[k] * x1[n - k]
    return check_signed(total, 21, "accumulator")


def round_and_saturate(product, shift):
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return saturate((product + rounding) >> shift, 8)


def products(samples, grid, runout, descriptor, taps=TAPS):
    """acc * gain of every position of the sector, before rounding."""
    x0, x1 = samples
    result = []
    for b, (taps0, taps1, gain) in enumerate(block_taps(grid, runout, descriptor, taps)):
        for n in range(b * BLOCK_POSITIONS, (b + 1) * BLOCK_POSITIONS):
            acc = accumulate(x0, x1, n, taps0, taps1)
            result.append(check_signed(acc * gain, 34, "product"))
    return result


def output_beats(values):
    beats = []
    for m in range(0, len(values), 4):
        beats.append(sum((values[m + p] & 0xFF) << (8 * p) for p in range(4)))
    return beats


def rail_positions(beats):
    """Positions of out_data beats that sit on the 8-bit rails, -128 (0x80) or 127 (0x7f)."""
    return sum(1 for beat in beats for p in range(4) if field(beat, 8 * p, 8) in (0x80, 0x7F))


def equalize(samples, grid, runout, descriptor, taps=TAPS):
    """out_data beats of a sector from its samples (x0, x1), grid words and runout table."""
    values = [round_and_saturate(product, descriptor.out_shift)
              for product in products(samples, grid, runout, descriptor, taps)]
    return output_beats(values)


# Command packets and status words

def grid_write_packet(point, word):
    return [GRID_WRITE << 28 | point] + [field(word, 32 * i, 32) for i in range(8)]


def runout_write_packet(index, even, odd):
    return [RUNOUT_WRITE << 28 | index, even & MASK32, odd & MASK32]


def runout_read_packet(index):
    return [RUNOUT_READ << 28 | index]


def reg_write_packet(address, value):
    return [REG_WRITE << 28 | address, value & MASK32]


def reg_read_packet(address):
    return [REG_READ << 28 | address]


def sector_end_word(tag, aborted=0):
    return SECTOR_END << 28 | aborted << 24 | tag


def read_data_word(opcode, address):
    return READ_DATA << 28 | opcode << 24 | address


def error_word(code, header):
    return ERROR << 28 | code << 24 | (header >> 28) << 20 | (header & 0xFFFF)


def split_packets(words):
    """(header, data words) of each packet in a command stream."""
    packets = []
    index = 0
    while index < len(words):
        header = words[index]
        count = DATA_WORDS.get(header >> 28, 0)
        data = words[index + 1:index + 1 + count]
        if len(data) < count:
            raise ValueError(f"packet 0x{header:08x} is cut short")
        packets.append((header, data))
        index += 1 + count
    return packets


class Block:
    """Transaction-level model: command words in, status words and output beats out.

    A sector runs to completion at its descriptor, so ERROR 3 and aborted sectors never arise
    here; they depend on timing that the testbench checks against the interface rules.
    revision="rails" adds the rail count register RAILS at 0x07 of release 1.7.
    """

    def __init__(self, taps=TAPS, revision=None):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.taps = taps
        self.revision = revision
        self.grid = [None] * GRID_POINTS
        self.runout = [None] * WEDGES
        self.buffer = {}
        self.reset()

    def reset(self):
        """rst_n: every register to its reset value, SRAM contents kept."""
        self.learn = LEARN_RESET
        self.pes_drops = 0
        self.sectors = 0
        self.last_length = 0
        self.last_pes = None
        self.rails = 0

    def run(self, words, beats=()):
        """Status words and per-sector output beats; capture sectors take smp_data beats in order."""
        beats = iter(beats)
        status = []
        outputs = []
        for header, data in split_packets(words):
            opcode = header >> 28
            if opcode == DESCRIPTOR:
                descriptor = Descriptor.from_words([header] + data)
                if not descriptor.valid_length():
                    status.append(error_word(BAD_LENGTH, header))
                    continue
                outputs.append(self.sector(descriptor, beats))
                status.append(sector_end_word(descriptor.tag))
            elif opcode == GRID_WRITE:
                self.grid[field(header, 0, 7)] = sum(value << (32 * i) for i, value in enumerate(data))
            elif opcode == RUNOUT_WRITE:
                index = field(header, 0, 8)
                self.runout[2 * index] = signed(data[0], 32)
                self.runout[2 * index + 1] = signed(data[1], 32)
            elif opcode == RUNOUT_READ:
                index = field(header, 0, 8)
                status.append(read_data_word(opcode, index))
                status += [self.runout[2 * index] & MASK32, self.runout[2 * index + 1] & MASK32]
            elif opcode == REG_WRITE:
                if not self.write_register(field(header, 0, 8), data[0]):
                    status.append(error_word(UNMAPPED, header))
            elif opcode == REG_READ:
                address = field(header, 0, 8)
                value = self.read_register(address)
                if value is None:
                    status.append(error_word(UNMAPPED, header))
                else:
                    status += [read_data_word(opcode, address), value]
            else:
                status.append(error_word(UNKNOWN_OPCODE, header))
        return status, outputs

    def sector(self, descriptor, beats):
        if None in self.grid or None in self.runout:
            raise ValueError("sector started before every grid point and wedge was written")
        words = -(-descriptor.length // WORD_POSITIONS)
        if descriptor.mode == CAPTURE:
            captured = [next(beats) for _ in range(descriptor.length // 4)]
            for index, word in enumerate(capture_words(*samples_from_beats(captured))):
                self.buffer[index] = word
            self.last_length = descriptor.length
        elif any(index not in self.buffer for index in range(words)):
            raise ValueError("replay reads sample buffer words that no capture wrote")
        samples = buffer_positions([self.buffer[index] for index in range(words)], descriptor.length)
        self.sectors = (self.sectors + 1) & 0xFFFF
        beats = equalize(samples, self.grid, self.runout, descriptor, self.taps)
        self.count_rails(beats)
        return beats

    def count_rails(self, beats):
        """RAILS over output beats that transfer, saturating at 0xffff."""
        if self.revision == RAILS:
            self.rails = min(self.rails + rail_positions(beats), 0xFFFF)

    def pes(self, beats):
        """Applies (clk_q cycle, wedge, value) PES beats with the spacing rule."""
        for cycle, wedge, value in beats:
            if not field(self.learn, 8, 1):
                continue
            if self.last_pes is not None and cycle - self.last_pes < PES_SPACING:
                self.pes_drops = min(self.pes_drops + 1, 0xFFFF)
                continue
            self.last_pes = cycle
            self.runout[wedge] = learn_step(self.runout[wedge], value, field(self.learn, 0, 4))

    def read_register(self, address):
        values = {
            REG_ID: 0x52524500 + self.taps,
            REG_CONTROL: 0,
            REG_STATUS: 0,
            REG_LEARN: self.learn,
            REG_PES_DROPS: self.pes_drops,
            REG_SECTORS: self.sectors,
            REG_LAST_LENGTH: self.last_length,
        }
        if self.revision == RAILS:
            values[REG_RAILS] = self.rails
        return values.get(address)

    def write_register(self, address, value):
        if address == REG_CONTROL:
            if field(value, 2, 1):
                self.last_pes = None
        elif address == REG_LEARN:
            self.learn = value & 0x10F
        elif address == REG_PES_DROPS:
            self.pes_drops = value & 0xFFFF
        elif address == REG_SECTORS:
            self.sectors = value & 0xFFFF
        elif address == REG_RAILS and self.revision == RAILS:
            self.rails = value & 0xFFFF
        elif address not in (REG_ID, REG_STATUS, REG_LAST_LENGTH):
            return False
        return True
