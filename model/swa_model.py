"""Cycle model of the Petworth-SWA symbol window aligner at its clk-domain ports."""

import math
from fractions import Fraction

PHASES = 32
COEF_ONE = 1024
COEF_BITS = 12


# Coefficients

def reference_tap(taps):
    return (taps - 1) // 2


def round_half_away(value):
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def lagrange_weights(taps, phase):
    """Exact Lagrange weights for the point -phase/32 on the nodes A-k."""
    nodes = [reference_tap(taps) - k for k in range(taps)]
    point = Fraction(-phase, PHASES)
    weights = []
    for k in range(taps):
        weight = Fraction(1)
        for j in range(taps):
            if j != k:
                weight *= (point - nodes[j]) / (nodes[k] - nodes[j])
        weights.append(weight)
    return weights


def coefficient_table(taps):
    """c[p][k] in Q1.10, each phase corrected to sum to exactly 1024."""
    table = []
    for phase in range(PHASES):
        row = [round_half_away(COEF_ONE * w) for w in lagrange_weights(taps, phase)]

        # max() keeps the first of equal keys, so ties go to the lowest k
        largest = max(range(taps), key=lambda k: abs(row[k]))
        row[largest] += COEF_ONE - sum(row)

        for value in row:
            if not -(1 << (COEF_BITS - 1)) <= value < (1 << (COEF_BITS - 1)):
                raise ValueError(f"TAPS {taps} phase {phase}: {value} needs more than 12 bits")
        table.append(row)
    return table


# Interpolation

def sat16(value):
    return max(-32768, min(32767, value))


def interpolate(window, phase, taps, table):
    """Four output lanes from a window of TAPS+3 samples, oldest first."""
    row = table[phase]
    lanes = []
    for lane in range(4):
        total = 0
        for k in range(taps):
            total += row[k] * window[taps - 1 + lane - k]
        lanes.append(sat16((total + 512) >> 10))
    return lanes


# Frame, symbol and offset figures

SLOTS = 8
FRAME_CYCLES = 9
LINES = 8
SYMBOL_FRAMES = 2208
EXTENSION_FRAMES = 160
OUTPUT_LATENCY = 10
UPDATE_CYCLES = 12

OFFSET_MIN = 128
OFFSET_RESET = 128

# Words of each line's buffer: 512 in the standard block, 256 in the short-reach derivative
DEPTH = 512
DEPTHS = (512, 256)


def fill_frames(depth=DEPTH):
    """First frame index after lock at which the buffers count as filled."""
    return depth // 2 + 1


def offset_max(depth=DEPTH):
    """Largest accepted offset in 1/32 sample: 4 samples short of the ring, phase 31."""
    return 64 * depth - 97


# ID by release, and the FLAGS bits that the release has. Release 3.0 is a new layout of
# release 2.2's function, so it reads the same ID. The derivative has its own block code in
# ID[31:8] and the revision of its release.
RELEASES = {
    "2.1": (0x5357_4101, 0x1FFFF),
    "2.2": (0x5357_4102, 0x3FFFF),
    "3.0": (0x5357_4102, 0x3FFFF),
}
RELEASE = "3.0"
BLOCK_CODES = {512: 0x535741, 256: 0x535753}
TICK_DROPPED_BIT = 17


# Beat and sample formats

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_beat(data):
    return [to_signed(data >> (16 * lane), 16) for lane in range(4)]


def pack_beat(samples):
    data = 0
    for lane, sample in enumerate(samples):
        data |= (sample & 0xFFFF) << (16 * lane)
    return data


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


class Deframer:
    """Learns the slot pattern and tags every locked beat with its slot and frame."""

    SEARCH, LEARN, LOCKED = range(3)

    def __init__(self):
        self.state = self.SEARCH
        self.previous_valid = 0
        self.slot = 0
        self.frame = -1
        self.slot_map = [0] * SLOTS
        self.learned = []

    @property
    def locked(self):
        return self.state == self.LOCKED

    def step(self, in_valid, in_line):
        """Returns the slot of this cycle once locked, else None."""
        previous_valid = self.previous_valid
        self.previous_valid = in_valid

        if self.state == self.SEARCH:
            if in_valid and not previous_valid:
                self.state = self.LEARN
                self.learned = [in_line]
            return None

        if self.state == self.LEARN:
            if len(self.learned) < SLOTS:
                if in_valid and in_line not in self.learned:
                    self.learned.append(in_line)
                else:
                    self.state = self.SEARCH
            elif in_valid:
                self.state = self.SEARCH
            else:
                self.state = self.LOCKED
                self.slot_map = list(self.learned)
                self.slot = FRAME_CYCLES - 1
            return None

        self.slot = (self.slot + 1) % FRAME_CYCLES
        if self.slot == 0:
            self.frame += 1
        return self.slot


class LineBuffer:
    """One line's DEPTHx32 memory, two samples a word, older sample in the low half."""

    def __init__(self, depth=DEPTH):
        self.depth = depth
        self.words = [(0, 0)] * depth

    def write(self, frame, samples):
        base = 2 * (frame % (self.depth // 2))
        self.words[base] = (samples[0], samples[1])
        self.words[base + 1] = (samples[2], samples[3])

    def read(self, newest):
        word_b = (newest >> 1) % self.depth
        word_a = (word_b - 1) % self.depth
        return self.words[word_a] + self.words[word_b]


def read_position(frame, offset, taps, depth=DEPTH):
    """Position in the line's ring of 2*DEPTH samples of the newest sample that a frame's beat needs."""
    return (4 * frame + 3 - (offset >> 5) + reference_tap(taps)) % (2 * depth)


class Fetch:
    """Keeps each line's newest TAPS samples and assembles the interpolation window."""

    def __init__(self, taps):
        self.taps = taps
        self.history = [[0] * taps for _ in range(LINES)]

    def window(self, line, read_samples, parity):
        combined = self.history[line] + list(read_samples)
        self.history[line] = combined[-self.taps:]
        if parity:
            return combined[-(self.taps + 3):]
        return combined[-(self.taps + 4):-1]


class TimingLoop:
    """Per-line second-order loop, run once per accepted tick over all eight lines."""

    def __init__(self, depth=DEPTH):
        self.offset_max = offset_max(depth)
        self.offset = [OFFSET_RESET] * LINES
        self.integ = [0] * LINES
        self.phase = [0] * LINES
        self.refused = [False] * LINES
        self.pending = [None] * LINES
        self.error_mean = 0
        self.error_count = 0

    def take_error(self, line, error):
        self.pending[line] = error

    def update(self, base, loop_enable, loop_clear, kp_shift, ki_shift, loop_hold=0):
        """Returns the lines whose candidate offset was refused."""
        errors = [e for e in self.pending if e is not None]
        self.error_count = len(errors)
        if errors:
            total = sum(errors)
            magnitude = abs(total) // len(errors)
            self.error_mean = magnitude if total >= 0 else -magnitude
        else:
            self.error_mean = 0

        refused = []
        for line in range(LINES):
            error = self.pending[line]
            integ = self.integ[line]
            phase = self.phase[line]
            held = (loop_hold >> line) & 1
            applied = error is not None and loop_enable and not held
            if applied and self.refused[line]:
                # after a refusal the line moves by its error alone
                integ = 0
                phase = sat24(phase + (error << 8))
            elif applied:
                scaled = error << 8
                integ = sat24(integ + (scaled >> ki_shift))
                phase = sat24(phase + (scaled >> kp_shift) + integ)
            if loop_clear:
                integ = 0
                phase = 0

            candidate = base[line] + (phase >> 8)
            if OFFSET_MIN <= candidate <= self.offset_max:
                self.offset[line] = candidate
                self.integ[line] = integ
                self.phase[line] = phase
                # an update without an applied error keeps the refusal
                if applied:
                    self.refused[line] = False
            else:
                # offset and phase stay, and an applied error empties the integrator
                if applied:
                    self.integ[line] = 0
                self.refused[line] = True
                refused.append(line)

        self.pending = [None] * LINES
        return refused


class Registers:
    """Register bank state that is not owned by another unit."""

    GAIN_RESET = 0x0A04

    def __init__(self, release=RELEASE, depth=DEPTH):
        if release not in RELEASES:
            raise ValueError(f"release must be one of {', '.join(RELEASES)}")
        self.id, self.flags_mask = RELEASES[release]
        self.id = BLOCK_CODES[depth] << 8 | self.id & 0xFF
        self.ctrl = 0
        self.gain = self.GAIN_RESET
        self.base = [OFFSET_RESET] * LINES
        self.loop_hold = 0
        self.flags = 0
        self.tag_errors = 0

    @property
    def loop_enable(self):
        return self.ctrl & 1

    @property
    def loop_clear(self):
        return (self.ctrl >> 1) & 1

    @property
    def kp_shift(self):
        return self.gain & 0xF

    @property
    def ki_shift(self):
        return (self.gain >> 8) & 0xF

    def count_tag_error(self, flag_bit):
        self.flags |= 1 << flag_bit
        self.tag_errors = min(self.tag_errors + 1, 0xFFFF)

    def drop_tick(self):
        self.flags |= (1 << TICK_DROPPED_BIT) & self.flags_mask


class Outputs:
    __slots__ = ("out_valid", "out_line", "out_sym_start", "out_data", "te_ready")

    def __init__(self, out_valid=0, out_line=0, out_sym_start=0, out_data=0, te_ready=0):
        self.out_valid = out_valid
        self.out_line = out_line
        self.out_sym_start = out_sym_start
        self.out_data = out_data
        self.te_ready = te_ready

    def __repr__(self):
        return (f"Outputs(valid={self.out_valid}, line={self.out_line}, "
                f"sym_start={self.out_sym_start}, data={self.out_data:016x}, te_ready={self.te_ready})")


class Aligner:
    """The whole aligner's clk domain, one call of step() per clk cycle after reset."""

    def __init__(self, taps=4, release=RELEASE, depth=DEPTH):
        if taps not in (3, 4, 5):
            raise ValueError("TAPS must be 3, 4 or 5")
        if depth not in DEPTHS:
            raise ValueError(f"depth must be one of {', '.join(str(d) for d in DEPTHS)}")
        self.taps = taps
        self.depth = depth
        self.fill_frames = fill_frames(depth)
        self.table = coefficient_table(taps)
        self.cycle = 0

        self.deframer = Deframer()
        self.buffers = [LineBuffer(depth) for _ in range(LINES)]
        self.fetch = Fetch(taps)
        self.loop = TimingLoop(depth)
        self.registers = Registers(release, depth)

        self.applied_offset = [OFFSET_RESET] * LINES
        self.last_tick = None
        self.tick_pending = False
        self.framed = False
        self.aligned = False
        self.symbol_frame = 0
        self.active = False
        self.scheduled = {}

    # Register access

    def read(self, address):
        address &= 0xFFFF
        registers = self.registers
        if address == 0x0000:
            return registers.id
        if address == 0x0001:
            return registers.ctrl
        if address == 0x0002:
            return registers.gain
        if address == 0x0003:
            filled = 0xFF if self.filled else 0
            active = 0xFF if self.active else 0
            return int(self.deframer.locked) | int(self.framed) << 1 | filled << 8 | active << 16
        if address == 0x0004:
            return registers.flags
        if address == 0x0005:
            return registers.tag_errors
        if address == 0x0006:
            return (self.loop.error_mean & 0xFFFF) | self.loop.error_count << 16
        if address == 0x0007:
            if not self.deframer.locked:
                return 0
            return sum(line << (3 * slot) for slot, line in enumerate(self.deframer.slot_map))
        if address == 0x0008:
            return registers.loop_hold
        line = address & 7
        if 0x0010 <= address < 0x0018:
            return registers.base[line]
        if 0x0018 <= address < 0x0020:
            return self.loop.offset[line] & 0x1FFFF
        if 0x0020 <= address < 0x0028:
            return self.loop.phase[line] & 0xFFFF_FFFF
        if 0x0028 <= address < 0x0030:
            return self.loop.integ[line] & 0xFFFF_FFFF
        return 0

    def write(self, address, data):
        address &= 0xFFFF
        registers = self.registers
        if address == 0x0001:
            registers.ctrl = data & 0x3
        elif address == 0x0002:
            registers.gain = data & 0x0F0F
        elif address == 0x0004:
            registers.flags &= ~data & registers.flags_mask
        elif address == 0x0008:
            registers.loop_hold = data & 0xFF
        elif 0x0010 <= address < 0x0018:
            registers.base[address & 7] = data & 0x7FFF

    # Cycle

    @property
    def filled(self):
        return self.deframer.frame >= self.fill_frames

    @property
    def updating(self):
        return self.last_tick is not None and self.cycle - self.last_tick <= UPDATE_CYCLES

    def step(self, in_valid=0, in_line=0, in_data=0, sym_tick=0, te_valid=0, te_line=0, te_error=0):
        """Takes one cycle's inputs and returns what the block drives in the same cycle."""
        cycle = self.cycle
        outputs = self.scheduled.pop(cycle, None) or Outputs()
        outputs.te_ready = int(not self.updating)
        was_locked = self.deframer.locked

        # timing error transfer
        if te_valid and outputs.te_ready:
            self.loop.take_error(te_line & 7, to_signed(te_error, 16))

        # beat
        slot = self.deframer.step(in_valid & 1, in_line & 7)
        if slot == 0:
            self.start_frame()
        if slot is not None:
            self.take_beat(slot, in_valid & 1, in_line & 7, in_data)

        # A tick in a slot-0 cycle starts the symbol at the next frame, so the frame
        # start above must see the tick state of the previous cycle.
        if sym_tick and was_locked and not self.updating:
            self.accept_tick()
        elif sym_tick and self.updating:
            self.registers.drop_tick()

        self.cycle += 1
        return outputs

    def start_frame(self):
        if self.tick_pending:
            self.tick_pending = False
            self.aligned = True
            self.symbol_frame = 0
        elif self.aligned:
            self.symbol_frame = (self.symbol_frame + 1) % SYMBOL_FRAMES
        else:
            return

        if self.symbol_frame == 0:
            self.active = self.filled
            self.applied_offset = list(self.loop.offset)

    def take_beat(self, slot, in_valid, in_line, in_data):
        registers = self.registers
        if slot == SLOTS:
            if in_valid:
                registers.count_tag_error(16)
            return

        line = self.deframer.slot_map[slot]
        if in_valid and in_line == line:
            samples = unpack_beat(in_data)
        else:
            samples = [0, 0, 0, 0]
            registers.count_tag_error(line)

        frame = self.deframer.frame
        self.buffers[line].write(frame, samples)

        offset = self.applied_offset[line]
        newest = read_position(frame, offset, self.taps, self.depth)
        read_samples = self.buffers[line].read(newest)
        # unwritten words never reach the window, nor the history
        if not self.filled:
            read_samples = (0, 0, 0, 0)
        window = self.fetch.window(line, read_samples, newest & 1)
        lanes = interpolate(window, offset & 31, self.taps, self.table)

        in_window = self.aligned and self.active and self.symbol_frame >= EXTENSION_FRAMES
        if in_window:
            self.scheduled[self.cycle + OUTPUT_LATENCY] = Outputs(
                out_valid=1,
                out_line=line,
                out_sym_start=int(self.symbol_frame == EXTENSION_FRAMES),
                out_data=pack_beat(lanes),
            )

    def accept_tick(self):
        self.last_tick = self.cycle
        self.tick_pending = True
        self.framed = True
        registers = self.registers
        refused = self.loop.update(
            registers.base,
            registers.loop_enable,
            registers.loop_clear,
            registers.kp_shift,
            registers.ki_shift,
            registers.loop_hold,
        )
        for line in refused:
            registers.flags |= 1 << (8 + line)
