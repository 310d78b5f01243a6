"""Checks of the reference model against the rules of the specification."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import make_cases  # noqa: E402
from swa_model import Aligner, TimingLoop, coefficient_table, pack_beat, read_position, unpack_beat  # noqa: E402

# figures of the specification, kept apart from the model's own constants
LINES = 8
SLOTS = 8
FRAME_CYCLES = 9
EXTENSION_FRAMES = 160
FILL_FRAMES = 257
OUTPUT_LATENCY = 10
UPDATE_CYCLES = 12
REFERENCE_TAP = {3: 1, 4: 1, 5: 2}

# figures that change with the words of each line's buffer
DEPTHS = [512, 256]
OFFSET_MAX = {512: 32671, 256: 16287}
FILLED_FROM = {512: 257, 256: 129}
ID_VALUE = {512: 0x5357_4102, 256: 0x5357_5302}
CASES = Path(__file__).resolve().parent / "cases"

SLOT_ORDER = [3, 0, 6, 1, 7, 2, 5, 4]
IDLE_CYCLES = 16
ID, CTRL, GAIN, STATUS, FLAGS, ERROR_MEAN = 0x0000, 0x0001, 0x0002, 0x0003, 0x0004, 0x0006
LOOP_HOLD = 0x0008
BASE, OFFSET, PHASE, INTEG = 0x0010, 0x0018, 0x0020, 0x0028


class Bench:
    """Drives the model with back-to-back frames of random samples and records every beat."""

    def __init__(self, taps=4, base=None, ctrl=1, gain=0x0803, seed=1, release="3.0", depth=512):
        self.model = Aligner(taps, release, depth)
        self.model.write(CTRL, ctrl)
        self.model.write(GAIN, gain)
        for line, value in enumerate(base or []):
            self.model.write(BASE + line, value)

        self.random = random.Random(seed)
        self.cycle = 0
        self.samples = {line: [] for line in range(LINES)}
        self.sent = {}
        self.beats = []
        for _ in range(IDLE_CYCLES):
            self.step()

    @property
    def slot(self):
        return (self.cycle - IDLE_CYCLES) % FRAME_CYCLES

    @property
    def frame(self):
        """Frame index after lock, -1 for the learning frame."""
        return (self.cycle - IDLE_CYCLES) // FRAME_CYCLES - 1

    def step(self, **ports):
        if self.cycle >= IDLE_CYCLES and self.slot < SLOTS:
            line = SLOT_ORDER[self.slot]
            values = [self.random.randrange(-32768, 32768) for _ in range(4)]
            if self.frame >= 0:
                self.samples[line] += values
                self.sent[self.cycle] = self.frame
            ports.setdefault("in_valid", 1)
            ports.setdefault("in_line", line)
            ports.setdefault("in_data", pack_beat(values))

        outputs = self.model.step(**ports)
        if outputs.out_valid:
            frame = self.sent[self.cycle - OUTPUT_LATENCY]
            self.beats.append((self.cycle, outputs.out_line, frame, outputs.out_sym_start,
                               unpack_beat(outputs.out_data)))
        self.cycle += 1
        return outputs

    def run_until(self, frame, slot=0):
        while (self.frame, self.slot) != (frame, slot):
            self.step()

    def update(self, errors=()):
        """Sends the errors (a dict or a list of pairs), then a tick, and waits out the update."""
        pairs = errors.items() if isinstance(errors, dict) else errors
        for line, error in pairs:
            assert self.step(te_valid=1, te_line=line, te_error=error & 0xFFFF).te_ready
        self.step(sym_tick=1)
        for _ in range(UPDATE_CYCLES):
            assert not self.step().te_ready
        assert self.step().te_ready

    def offsets(self):
        return [self.model.read(OFFSET + line) for line in range(LINES)]


def expected_beat(bench, line, frame, offset):
    """Output beat of one frame by the formula, straight from the line's input samples."""
    taps = bench.model.taps
    row = coefficient_table(taps)[offset & 31]
    delay = offset >> 5
    x = bench.samples[line]
    beat = []
    for n in range(4 * frame, 4 * frame + 4):
        total = sum(row[k] * x[n - delay + REFERENCE_TAP[taps] - k] for k in range(taps))
        beat.append(max(-32768, min(32767, (total + 512) >> 10)))
    return beat


def windowed_bench(base, taps=4, window_frames=12, depth=512):
    """Fills the buffers, ticks once and runs into the first window."""
    bench = Bench(taps=taps, base=base, depth=depth)
    bench.run_until(FILLED_FROM[depth], 3)
    bench.update()
    bench.run_until(FILLED_FROM[depth] + 1 + EXTENSION_FRAMES + window_frames)
    return bench


# Coefficients

@pytest.mark.parametrize("taps", [3, 4, 5])
def test_coefficients_sum_to_one_and_phase_zero_is_an_impulse(taps):
    table = coefficient_table(taps)
    assert len(table) == 32
    for row in table:
        assert len(row) == taps
        assert sum(row) == 1024
        assert all(-2048 <= value <= 2047 for value in row)
    impulse = [0] * taps
    impulse[REFERENCE_TAP[taps]] = 1024
    assert table[0] == impulse


# Delay and window

@pytest.mark.parametrize("depth", DEPTHS)
def test_phase_zero_gives_an_exact_delay(depth):
    top = OFFSET_MAX[depth] >> 5
    delays = [4, top, 5, 37, 100, depth - 1, 6, top - 1]
    bench = windowed_bench([32 * d for d in delays], depth=depth)
    assert bench.beats
    for _, line, frame, _, beat in bench.beats:
        x = bench.samples[line]
        assert beat == [x[n - delays[line]] for n in range(4 * frame, 4 * frame + 4)]


@pytest.mark.parametrize("depth", DEPTHS)
@pytest.mark.parametrize("taps", [3, 4, 5])
def test_fractional_delays_follow_the_formula(taps, depth):
    base = [OFFSET_MAX[depth], 128 + 31, 1192, 3216, 23460 * depth // 512, 8024, 319, 16352 * depth // 512 + 17]
    bench = windowed_bench(base, taps=taps, window_frames=6, depth=depth)
    assert bench.beats
    for _, line, frame, _, beat in bench.beats:
        assert beat == expected_beat(bench, line, frame, base[line])


@pytest.mark.parametrize("depth", DEPTHS)
def test_both_bounds_accepted_and_one_sample_beyond_refused(depth):
    top = OFFSET_MAX[depth]
    bench = Bench(base=[128, top, 96, top + 32, 127, top + 1, 160, 160], depth=depth)
    bench.run_until(0, 2)
    bench.update()
    assert bench.offsets() == [128, top, 128, 128, 128, 128, 160, 160]
    assert (bench.model.read(FLAGS) >> 8) & 0xFF == 0b0011_1100


def test_offset_only_the_standard_block_accepts_is_refused_by_the_derivative():
    # BASE keeps its 15 bits at either depth, so the value reads back and the update refuses it
    runs = {}
    for depth in DEPTHS:
        bench = Bench(base=[8160] * LINES, depth=depth)
        bench.run_until(0, 2)
        bench.update()
        bench.model.write(BASE + 6, 20000)
        bench.update({6: 32})
        runs[depth] = (bench.model.read(BASE + 6), bench.model.read(OFFSET + 6),
                       bench.model.read(PHASE + 6), bench.model.read(FLAGS))
    assert runs[512][:2] == (20000, 20004)
    assert runs[256] == (20000, 8160, 0, 1 << (8 + 6))


@pytest.mark.parametrize("depth", DEPTHS)
def test_frame_words_and_ring_follow_the_depth(depth):
    bench = Bench(depth=depth)
    bench.run_until(depth // 2 + 3)
    line = SLOT_ORDER[0]
    buffer = bench.model.buffers[line]
    assert len(buffer.words) == depth

    # frame m writes words 2 (m mod DEPTH/2) and the one after it: the last frame written
    # lies over frame 2, and frame 3 is still held
    x = bench.samples[line]
    for frame in (depth // 2 + 2, 3):
        word = 2 * (frame % (depth // 2))
        assert buffer.words[word] == tuple(x[4 * frame:4 * frame + 2])
        assert buffer.words[word + 1] == tuple(x[4 * frame + 2:4 * frame + 4])

    # newest sample e = 4m + 3 - d + A in a ring of 2 DEPTH samples
    assert read_position(300, 32 * 10, 4, depth) == 170
    assert read_position(200, 32 * 10, 4, depth) == 794 % (2 * depth)


@pytest.mark.parametrize("depth", DEPTHS)
def test_buffers_count_as_filled_from_the_depths_frame(depth):
    filled = FILLED_FROM[depth]
    bench = Bench(depth=depth)
    bench.run_until(filled, 0)
    assert bench.model.read(STATUS) == 0x00_00_01
    bench.step()
    assert bench.model.read(STATUS) == 0x00_FF_01

    # a symbol that starts on the last frame before the fill stays silent, the next frame's does not
    beats = {}
    for first in (filled - 1, filled):
        bench = Bench(base=[32 * 6] * LINES, depth=depth)
        bench.run_until(first - 1, 8)
        bench.update()
        bench.run_until(first + EXTENSION_FRAMES + 3)
        beats[first] = len(bench.beats)
    assert beats == {filled - 1: 0, filled: 2 * LINES}


def test_wrap_case_is_refused_not_wrapped():
    # kp_shift 0 and ki_shift 15 put an error of -320 almost whole into the phase term
    bench = Bench(base=[160] * LINES, gain=0x0F00)
    bench.run_until(0, 2)
    bench.update()
    assert bench.offsets() == [160] * LINES

    bench.update({2: -320})
    assert bench.model.read(OFFSET + 2) == 160
    assert bench.model.read(PHASE + 2) == 0
    assert bench.model.read(INTEG + 2) == 0
    assert bench.model.read(FLAGS) == 1 << (8 + 2)


# Timing loop

def test_common_drift_is_corrected_on_every_line():
    base = [4096 + 512 * line for line in range(LINES)]
    bench = Bench(base=base)
    bench.run_until(0, 2)
    moved = []
    for _ in range(4):
        bench.update({line: 32 for line in range(LINES)})
        moved.append([offset - b for offset, b in zip(bench.offsets(), base)])
    for step in moved:
        assert len(set(step)) == 1
    assert 0 < moved[0][0] < moved[1][0] < moved[2][0] < moved[3][0]
    assert bench.model.read(ERROR_MEAN) == 8 << 16 | 32


def test_lone_line_in_service_is_corrected():
    base = [8192] * LINES
    bench = Bench(base=base)
    bench.run_until(0, 2)
    for _ in range(3):
        bench.update({5: -48})
    offsets = bench.offsets()
    assert offsets[5] < 8192
    assert offsets[:5] + offsets[6:] == [8192] * 7
    assert bench.model.read(ERROR_MEAN) == 1 << 16 | (-48 & 0xFFFF)


def test_last_error_wins_and_mean_truncates_toward_zero():
    bench = Bench(base=[8192] * LINES, gain=0x0000)
    bench.run_until(0, 2)
    bench.update([(4, -40), (0, -13), (1, 8), (2, 9), (5, -25), (6, -6), (4, 17)])
    assert bench.model.read(ERROR_MEAN) == 6 << 16 | 0xFFFF
    assert bench.model.read(INTEG + 4) == 17 << 8


@pytest.mark.parametrize("depth", DEPTHS)
def test_line_held_at_its_bound_recovers_at_once(depth):
    top = OFFSET_MAX[depth]
    bench = Bench(base=[top - 40] * LINES, depth=depth)
    bench.run_until(0, 2)
    bench.update()

    for _ in range(6):
        bench.update({3: 100})
    held = bench.model.read(OFFSET + 3)
    assert top - 40 < held <= top
    assert bench.model.read(FLAGS) & (1 << (8 + 3))

    bench.update({3: -100})
    assert bench.model.read(OFFSET + 3) < held


def signed_state(bench, line):
    return tuple(value - (1 << 32) if value >> 31 else value for value in loop_state(bench, line))


def refusals_of(bench, line):
    """Reads and clears the line's overrun flag."""
    flags = bench.model.read(FLAGS)
    bench.model.write(FLAGS, flags)
    return (flags >> (8 + line)) & 1


@pytest.mark.parametrize("depth", DEPTHS)
def test_pull_in_towards_the_top_is_refused_once_and_settles(depth):
    # Reset gains, BASE 671/32 sample below the top, and the tracker reporting the distance to
    # 71/32 sample below it (BASE 32000 and 32600 at 512 words). The overshoot reaches the top
    # at the 48th update, the 49th candidate lies one step beyond it, and the 50th lands on the
    # target.
    top = OFFSET_MAX[depth]
    target = top - 71
    bench = Bench(base=[top - 671] * LINES, gain=0x0A04, depth=depth)
    bench.run_until(0, 2)
    bench.update()

    states = []
    refused = []
    for update in range(1, 81):
        bench.update({3: target - bench.model.read(OFFSET + 3)})
        states.append(signed_state(bench, 3))
        if refusals_of(bench, 3):
            refused.append(update)

    assert states[0] == (top - 633, 9750, 150)
    assert states[47] == (top - 1, 171734, 1590)
    assert refused == [49]
    assert states[48] == (top - 1, 171734, 0)
    # the update after the refusal moves the line by its error alone, onto the target
    assert states[49] == (target, 171734 - 70 * 256, 0)
    assert all(state == states[49] for state in states[49:])


@pytest.mark.parametrize("depth", DEPTHS)
def test_line_driven_to_the_top_by_large_errors_stays_then_reverses_at_once(depth):
    # kp_shift 8, ki_shift 10 and errors of +32767 from BASE 16335 at 512 words, or 128 at 256,
    # where 16335 lies beyond the top. Both take 27 updates to 15550/32 sample above BASE, and
    # the 28th candidate is refused with 221157 in the integrator. Errors of -32768 then point
    # below the range, and the line stays; errors of -8192 point into it, and the line moves
    # down at every update, first by the whole error.
    top = OFFSET_MAX[depth]
    base = 16335 if depth == 512 else 128
    bench = Bench(base=[base] * LINES, gain=0x0A08, depth=depth)
    bench.run_until(0, 2)
    bench.update()

    for _ in range(27):
        bench.update({6: 32767})
        assert not refusals_of(bench, 6)
    held = signed_state(bench, 6)
    assert held[0] == base + 15550 and held[2] == 221157

    bench.update({6: 32767})
    assert refusals_of(bench, 6)
    assert signed_state(bench, 6) == (held[0], held[1], 0)

    for _ in range(3):
        bench.update({6: -32768})
        assert refusals_of(bench, 6)
        assert signed_state(bench, 6) == (held[0], held[1], 0)

    offsets = [held[0]]
    for _ in range(4):
        bench.update({6: -8192})
        assert not refusals_of(bench, 6)
        offsets.append(bench.model.read(OFFSET + 6))
    assert offsets[1] == held[0] - 8192
    assert offsets == sorted(offsets, reverse=True) and len(set(offsets)) == len(offsets)
    assert all(128 <= offset <= top for offset in offsets)


@pytest.mark.parametrize("depth", DEPTHS)
@pytest.mark.parametrize("gain, base, delay", [
    (0x0004, {512: 1989, 256: 1989}, {512: 195, 256: 195}),
    (0x0600, {512: 29693, 256: 13309}, {512: 32647, 256: 16263}),
    (0x0700, {512: 30678, 256: 14294}, {512: 32671, 256: 16287}),
])
def test_pull_in_at_a_gain_of_one_lands_on_a_delay_near_the_bound(depth, gain, base, delay):
    # kp_shift or ki_shift 0: one update from an empty integrator passes the delay by more than
    # the delay's distance to the bound, so the first candidate is refused; the next update
    # moves the line by its error alone, onto the delay.
    top = OFFSET_MAX[depth]
    base, delay = base[depth], delay[depth]
    bench = Bench(base=[base] * LINES, gain=gain, depth=depth)
    bench.run_until(0, 2)
    bench.update()
    assert bench.model.read(OFFSET + 0) == base

    offsets = []
    refused = []
    for update in range(1, 9):
        bench.update({0: delay - bench.model.read(OFFSET + 0)})
        offsets.append(bench.model.read(OFFSET + 0))
        if refusals_of(bench, 0):
            refused.append(update)
    assert refused == [1]
    assert offsets[0] == base
    assert offsets[1:] == [delay] * 7
    assert 128 <= delay <= top


def test_every_gain_lands_on_a_delay_inside_the_range_after_a_refusal():
    # Pull-ins of 100 to 3,000 steps to delays 0 to 200 steps inside either end, at all 256
    # gains, straight on the loop. After any refusal the next update lands on the delay, and
    # the line stays there. Errors to a delay beyond the bound are then refused from the first
    # refusal on, with the offset kept.
    rng = random.Random(43)
    landings = 0
    for depth in DEPTHS:
        top = OFFSET_MAX[depth]
        for kp_shift in range(16):
            for ki_shift in range(16):
                for _ in range(4):
                    inside = rng.randrange(0, 201)
                    distance = rng.randrange(100, 3001)
                    upper = rng.randrange(2)
                    if upper:
                        delay, base, beyond = top - inside, top - inside - distance, top + 1 + inside
                    else:
                        delay, base, beyond = 128 + inside, 128 + inside + distance, 127 - inside
                    loop = TimingLoop(depth)
                    loop.update([base] * LINES, 1, 0, kp_shift, ki_shift)
                    for target in (delay, beyond):
                        first_refused = None
                        for update in range(40):
                            offset = loop.offset[0]
                            assert 128 <= offset <= top
                            loop.take_error(0, target - offset)
                            refused = loop.update([base] * LINES, 1, 0, kp_shift, ki_shift)
                            if refused:
                                assert loop.offset[0] == offset
                            if target == delay:
                                if refused:
                                    assert first_refused is None or update == first_refused + 1 and offset == delay
                                    first_refused = update if first_refused is None else first_refused
                                elif first_refused is not None:
                                    assert (loop.offset[0], loop.integ[0]) == (delay, 0)
                            elif refused:
                                first_refused = update if first_refused is None else first_refused
                            else:
                                assert first_refused is None
                        if target == delay and first_refused is not None:
                            landings += 1
    assert landings >= 200


# pull-ins whose first candidate is refused, at GAIN 0x0004 and 0x0600
REFUSED_FIRST = [
    (0x0004, {512: 1989, 256: 1989}, {512: 195, 256: 195}),
    (0x0600, {512: 29693, 256: 13309}, {512: 32647, 256: 16263}),
]


def errors_before_tick(bench, errors, lead):
    """The tracker's errors, taken one a cycle, the last one lead cycles before the tick."""
    for line, error in errors.items():
        assert bench.step(te_valid=1, te_line=line, te_error=error & 0xFFFF).te_ready
    for _ in range(lead - 1):
        bench.step()
    bench.step(sym_tick=1)
    for _ in range(UPDATE_CYCLES):
        assert not bench.step().te_ready


def errors_after_tick(bench, errors, late):
    """The tracker's errors, offered from late cycles after the tick. The update window holds
    them off, so they count for the next update."""
    bench.step(sym_tick=1)
    for _ in range(late - 1):
        bench.step()
    waited = 0
    for line, error in errors.items():
        while not bench.step(te_valid=1, te_line=line, te_error=error & 0xFFFF).te_ready:
            waited += 1
    assert waited == UPDATE_CYCLES + 1 - late


def pull_in_with_errors_at_every_other_update(bench, line, delay, updates):
    """One error a symbol, alternately 20 to 30 cycles before the tick and 1 to 12 cycles after
    it, where the next symbol's error replaces it. Returns the offset and the overrun flag after
    each update."""
    offsets, refused = [], []
    for update in range(1, updates + 1):
        error = {line: delay - bench.model.read(OFFSET + line)}
        if update % 2:
            errors_before_tick(bench, error, 20 + update % 11)
        else:
            errors_after_tick(bench, error, 1 + update % 12)
        offsets.append(bench.model.read(OFFSET + line))
        refused.append(refusals_of(bench, line))
    return offsets, refused


@pytest.mark.parametrize("depth", DEPTHS)
@pytest.mark.parametrize("gain, base, delay", REFUSED_FIRST)
def test_refused_pull_in_with_errors_at_every_other_update_lands_at_the_next_error(depth, gain, base, delay):
    # The update between two errors re-accepts the offset, and the refusal must outlast it, or
    # the next error goes through the gains again to the same refused candidate.
    base, delay = base[depth], delay[depth]
    bench = Bench(base=[base] * LINES, gain=gain, depth=depth)
    bench.run_until(0, 2)
    bench.update()

    offsets, refused = pull_in_with_errors_at_every_other_update(bench, 0, delay, 9)
    assert refused == [1, 0, 0, 0, 0, 0, 0, 0, 0]
    assert offsets == [base, base] + [delay] * 7
    assert signed_state(bench, 0) == (delay, (delay - base) << 8, 0)


@pytest.mark.parametrize("depth", DEPTHS)
@pytest.mark.parametrize("gain, base, delay", REFUSED_FIRST)
def test_refused_line_held_with_errors_lands_on_its_delay_when_released(depth, gain, base, delay):
    base, delay = base[depth], delay[depth]
    bench = Bench(base=[base] * LINES, gain=gain, depth=depth)
    bench.run_until(0, 2)
    bench.update()
    bench.update({0: delay - base})
    assert refusals_of(bench, 0)
    assert signed_state(bench, 0) == (base, 0, 0)

    # the updates discard the errors of the held line and re-accept its offset
    bench.model.write(LOOP_HOLD, 1)
    for _ in range(3):
        bench.update({0: delay - base})
        assert not refusals_of(bench, 0)
        assert signed_state(bench, 0) == (base, 0, 0)

    bench.model.write(LOOP_HOLD, 0)
    bench.update({0: delay - base})
    assert not refusals_of(bench, 0)
    assert signed_state(bench, 0) == (delay, (delay - base) << 8, 0)
    bench.update({0: 0})
    assert signed_state(bench, 0) == (delay, (delay - base) << 8, 0)


@pytest.mark.parametrize("depth", DEPTHS)
@pytest.mark.parametrize("gain, base, delay", REFUSED_FIRST)
def test_refused_line_lands_on_its_delay_after_an_update_with_the_loop_disabled(depth, gain, base, delay):
    base, delay = base[depth], delay[depth]
    bench = Bench(base=[base] * LINES, gain=gain, depth=depth)
    bench.run_until(0, 2)
    bench.update()
    bench.update({0: delay - base})
    assert refusals_of(bench, 0)

    bench.model.write(CTRL, 0)
    bench.update({0: delay - base})
    assert not refusals_of(bench, 0)
    assert signed_state(bench, 0) == (base, 0, 0)

    bench.model.write(CTRL, 1)
    bench.update({0: delay - base})
    assert not refusals_of(bench, 0)
    assert signed_state(bench, 0) == (delay, (delay - base) << 8, 0)


def test_every_gain_lands_on_its_delay_with_errors_at_every_other_update():
    # A pull-in towards each end at all 256 gains, straight on the loop, with an error at the odd
    # updates only. After a refusal the next error lands on the delay, and the line stays
    # there. Towards a delay beyond the bound, every update with an error is refused from the
    # first refusal on, and no other, with the offset kept.
    rng = random.Random(47)
    landings = 0
    for depth in DEPTHS:
        top = OFFSET_MAX[depth]
        for kp_shift in range(16):
            for ki_shift in range(16):
                for upper in (0, 1):
                    inside = rng.randrange(0, 201)
                    distance = rng.randrange(100, 3001)
                    if upper:
                        delay, base, beyond = top - inside, top - inside - distance, top + 1 + inside
                    else:
                        delay, base, beyond = 128 + inside, 128 + inside + distance, 127 - inside
                    for target in (delay, beyond):
                        loop = TimingLoop(depth)
                        loop.update([base] * LINES, 1, 0, kp_shift, ki_shift)
                        first_refused = None
                        landed = False
                        for update in range(1, 41):
                            offset = loop.offset[0]
                            with_error = update % 2 == 1
                            if with_error:
                                loop.take_error(0, target - offset)
                            refused = bool(loop.update([base] * LINES, 1, 0, kp_shift, ki_shift))
                            assert 128 <= loop.offset[0] <= top
                            if refused:
                                assert loop.offset[0] == offset
                            if target == beyond:
                                if first_refused is not None:
                                    assert refused == with_error
                                elif refused:
                                    first_refused = update
                                continue
                            if refused:
                                assert first_refused is None
                                first_refused = update
                            elif first_refused is not None:
                                landed = landed or with_error
                                if landed:
                                    assert (loop.offset[0], loop.integ[0]) == (delay, 0)
                                else:
                                    assert loop.offset[0] == offset
                        # a refusal at the last error has no error left to land with
                        if target == delay and first_refused is not None and first_refused < 39:
                            assert landed
                            landings += 1
    assert landings >= 400


def test_refused_line_without_an_applied_error_keeps_its_integrator():
    bench = Bench(base=[8192] * LINES)
    bench.run_until(0, 2)
    bench.update()
    bench.update({1: 64, 2: 64, 3: 64})
    before = signed_state(bench, 1)
    assert before[2] != 0
    for line in (1, 2, 3):
        assert signed_state(bench, line) == before
        bench.model.write(BASE + line, 40)

    # line 1 has no error, line 2's error is applied, line 3's arrives with the loop disabled
    bench.update({2: 64})
    assert signed_state(bench, 1) == before
    assert signed_state(bench, 2) == (before[0], before[1], 0)
    bench.model.write(CTRL, 0)
    bench.update({3: 64})
    assert signed_state(bench, 3) == before
    assert bench.model.read(FLAGS) == 0b1110 << 8


def test_te_ready_and_tick_during_update():
    bench = Bench(base=[8192] * LINES)
    bench.run_until(0, 2)
    bench.step(sym_tick=1)
    for _ in range(UPDATE_CYCLES):
        outputs = bench.step(sym_tick=1, te_valid=1, te_line=1, te_error=200)
        assert not outputs.te_ready
    bench.step(te_valid=1, te_line=2, te_error=64)
    bench.step(sym_tick=1)
    assert bench.model.read(ERROR_MEAN) == 1 << 16 | 64


# Loop hold

def loop_state(bench, line):
    model = bench.model
    return model.read(OFFSET + line), model.read(PHASE + line), model.read(INTEG + line)


def test_loop_hold_register_reads_back_its_eight_bits():
    model = Aligner()
    assert model.read(LOOP_HOLD) == 0
    model.write(LOOP_HOLD, 0xFFFF_FFFF)
    assert model.read(LOOP_HOLD) == 0xFF
    model.write(LOOP_HOLD, 0x0000_015A)
    assert model.read(LOOP_HOLD) == 0x5A
    model.write(LOOP_HOLD, 0x0000_0100)
    assert model.read(LOOP_HOLD) == 0
    assert model.read(CTRL) == 0 and model.read(0x0009) == 0


def test_held_line_keeps_its_loop_while_the_others_track():
    errors = {line: 40 - 12 * line for line in range(LINES)}
    base = [8192 + 256 * line for line in range(LINES)]
    free = Bench(base=base)
    held = Bench(base=base)
    for bench in (free, held):
        bench.run_until(0, 2)
        bench.update(errors)
    before = loop_state(held, 5)
    assert before[1] != 0

    held.model.write(LOOP_HOLD, 1 << 5)
    for _ in range(3):
        free.update(errors)
        held.update(errors)
        assert loop_state(held, 5) == before
        for line in range(LINES):
            if line != 5:
                assert loop_state(held, line) == loop_state(free, line)

        # the held line's error is taken and counted as usual
        assert held.model.read(ERROR_MEAN) == free.model.read(ERROR_MEAN) == 8 << 16 | 0xFFFE

    # an error taken while held is cleared by the update, not used after the release
    held.update({5: 96})
    assert loop_state(held, 5) == before
    held.model.write(LOOP_HOLD, 0)
    held.update()
    assert loop_state(held, 5) == before
    held.update({5: 96})
    assert loop_state(held, 5)[1] != before[1]


def test_hold_is_read_at_the_update_not_when_the_error_arrives():
    bench = Bench(base=[8192] * LINES)
    bench.run_until(0, 2)
    bench.update()
    bench.model.write(LOOP_HOLD, 1 << 3)
    assert bench.step(te_valid=1, te_line=3, te_error=64).te_ready
    bench.model.write(LOOP_HOLD, 0)
    bench.update()
    # kp_shift 3, ki_shift 8: integ 16384 >> 8 = 64, phase 16384 >> 3 plus 64
    assert loop_state(bench, 3) == (8192 + 8, 2112, 64)


def test_hold_does_not_stop_loop_clear():
    bench = Bench(base=[8192] * LINES)
    bench.run_until(0, 2)
    bench.update({2: 64, 6: -64})
    assert loop_state(bench, 2) != (8192, 0, 0)
    bench.model.write(LOOP_HOLD, 1 << 2 | 1 << 6)
    bench.model.write(CTRL, 3)
    bench.update({2: 64})
    assert loop_state(bench, 2) == (8192, 0, 0)
    assert loop_state(bench, 6) == (8192, 0, 0)
    assert bench.model.read(FLAGS) == 0


def test_held_line_with_an_out_of_range_candidate_is_refused():
    # the kept phase term (-8) puts BASE 130 at 122 and is refused, while the loop
    # without the hold would move the phase term to +12 and reach 142
    results = []
    for hold in (0, 1 << 4):
        bench = Bench(base=[8192] * LINES, gain=0x0000)
        bench.run_until(0, 2)
        bench.update({4: -4})
        kept = loop_state(bench, 4)
        assert kept == (8184, -2048 & 0xFFFF_FFFF, -1024 & 0xFFFF_FFFF)
        bench.model.write(LOOP_HOLD, hold)
        bench.model.write(BASE + 4, 130)
        bench.update({4: 12})
        results.append((kept, loop_state(bench, 4), bench.model.read(FLAGS)))

    kept, free_state, free_flags = results[0]
    assert free_state == (142, 3072, 2048) and free_flags == 0
    kept, held_state, held_flags = results[1]
    assert held_state == kept
    assert held_flags == 1 << (8 + 4)


def test_hold_zero_written_changes_nothing():
    base = [128 + 4000 * line for line in range(LINES)]
    runs = []
    for write_hold in (False, True):
        bench = Bench(base=base)
        if write_hold:
            bench.model.write(LOOP_HOLD, 0)
        bench.run_until(FILL_FRAMES, 4)
        bench.update({line: 8 * line - 20 for line in range(LINES)})
        bench.run_until(FILL_FRAMES + 1 + EXTENSION_FRAMES + 3)
        runs.append((bench.beats, [loop_state(bench, line) for line in range(LINES)]))
    assert runs[0] == runs[1]
    assert runs[0][0]


# Symbols

@pytest.mark.parametrize("tick_slot", range(FRAME_CYCLES))
def test_tick_inside_a_frame_starts_every_line_on_the_same_frame(tick_slot):
    bench = Bench(base=[128 + 4000 * line for line in range(LINES)])
    bench.run_until(FILL_FRAMES, tick_slot)
    bench.update()
    bench.run_until(FILL_FRAMES + 4 + EXTENSION_FRAMES)

    first = FILL_FRAMES + 1 + EXTENSION_FRAMES
    starts = [(line, frame) for _, line, frame, start, _ in bench.beats if start]
    assert sorted(starts) == [(line, first) for line in range(LINES)]
    assert [frame for _, _, frame, _, _ in bench.beats] == [first] * LINES + [first + 1] * LINES
    assert bench.model.read(STATUS) == 0xFF_FF_03


def test_offset_change_inside_the_extension_is_invisible():
    class LateOffsets(Aligner):
        """Applies new offsets at frame 1 of the symbol, as late as the RTL may."""

        def start_frame(self):
            super().start_frame()
            if self.symbol_frame == 0:
                self.held_offset = self.applied_offset
                self.applied_offset = self.previous_offset
            if self.symbol_frame == 1:
                self.applied_offset = self.held_offset
            self.previous_offset = list(self.applied_offset)

    base = [128, 32671, 1192, 3216, 23460, 8024, 319, 16352]
    results = []
    for model_class in (Aligner, LateOffsets):
        bench = Bench(base=base)
        bench.model.__class__ = model_class
        bench.model.previous_offset = list(bench.model.applied_offset)
        bench.run_until(FILL_FRAMES, 5)
        bench.update()
        bench.run_until(FILL_FRAMES + 100)
        bench.update({line: 24 * (line - 4) for line in range(LINES)})
        bench.run_until(FILL_FRAMES + 101 + EXTENSION_FRAMES + 4)
        results.append(bench.beats)

    assert results[0] == results[1]
    assert len(results[0]) == 3 * LINES


def test_tag_error_writes_zeros_and_is_counted():
    bench = Bench(base=[32 * 10] * LINES)
    bench.run_until(FILL_FRAMES, 3)
    bench.update()

    # a wrong tag two frames ahead of the window, so its zeros reach the first output beats
    window = FILL_FRAMES + 1 + EXTENSION_FRAMES
    bench.run_until(window - 2, 2)
    bench.step(in_line=SLOT_ORDER[5])
    bench.samples[SLOT_ORDER[2]][4 * (window - 2):4 * (window - 1)] = [0] * 4
    bench.run_until(window - 2, 8)
    bench.step(in_valid=1)
    bench.run_until(window + 3)

    assert bench.model.read(FLAGS) == 1 << 16 | 1 << SLOT_ORDER[2]
    assert bench.model.read(0x0005) == 2
    assert len(bench.beats) == 2 * LINES
    for _, line, frame, _, beat in bench.beats:
        assert beat == bench.samples[line][4 * frame - 10:4 * frame - 6]
    halves = [half for _, line, _, _, beat in bench.beats if line == SLOT_ORDER[2]
              for half in (beat[:2], beat[2:])]
    assert [0, 0] in halves


# Releases

TICK_DROPPED = 1 << 17


def ticks_in_window(release, late):
    """A tick in T and another in T+late, with the outputs of every cycle."""
    bench = Bench(base=[8192] * LINES, release=release)
    bench.run_until(0, 2)
    trace = [bench.step(sym_tick=1)]
    for cycle in range(1, 2 * UPDATE_CYCLES):
        trace.append(bench.step(sym_tick=int(cycle == late)))
    return bench, [outputs.te_ready for outputs in trace]


@pytest.mark.parametrize("depth", DEPTHS)
def test_id_by_depth(depth):
    assert Aligner(depth=depth).read(ID) == ID_VALUE[depth]


def test_depth_must_be_one_the_block_is_built_with():
    with pytest.raises(ValueError):
        Aligner(depth=1024)


def test_id_by_release():
    assert Aligner().read(ID) == 0x5357_4102
    assert Aligner(release="2.1").read(ID) == 0x5357_4101
    assert Aligner(release="2.2").read(ID) == 0x5357_4102
    assert Aligner(release="3.0").read(ID) == 0x5357_4102
    with pytest.raises(ValueError):
        Aligner(release="2.3")


@pytest.mark.parametrize("late", range(1, UPDATE_CYCLES + 2))
def test_tick_in_the_update_window_is_dropped(late):
    bench, te_ready = ticks_in_window("2.2", late)
    dropped = late <= UPDATE_CYCLES
    assert bench.model.read(FLAGS) == (TICK_DROPPED if dropped else 0)

    # a dropped tick leaves the window as it was, the tick in T+13 starts a new one
    busy = set(range(1, UPDATE_CYCLES + 1))
    if not dropped:
        busy |= set(range(late + 1, late + UPDATE_CYCLES + 1))
    assert te_ready == [int(cycle not in busy) for cycle in range(len(te_ready))]


@pytest.mark.parametrize("late", [1, 6, UPDATE_CYCLES])
def test_release_2_1_has_no_tick_dropped(late):
    bench, _ = ticks_in_window("2.1", late)
    assert bench.model.read(FLAGS) == 0
    bench.model.write(FLAGS, 0xFFFF_FFFF)
    assert bench.model.read(FLAGS) == 0


def test_tick_dropped_cleared_by_a_write_of_one_only():
    bench, _ = ticks_in_window("2.2", 4)
    bench.model.write(FLAGS, 1 << 3 | 1 << 16)
    assert bench.model.read(FLAGS) == TICK_DROPPED
    bench.model.write(FLAGS, 0xFFFC_0000)
    assert bench.model.read(FLAGS) == TICK_DROPPED
    bench.model.write(FLAGS, 0)
    assert bench.model.read(FLAGS) == TICK_DROPPED
    bench.model.write(FLAGS, TICK_DROPPED)
    assert bench.model.read(FLAGS) == 0


def test_ticks_before_lock_are_not_dropped():
    # ticks in the learning frame, the one in slot 8 that locks among them
    bench = Bench(release="2.2")
    bench.step(sym_tick=1)
    bench.run_until(-1, 3)
    for _ in range(FRAME_CYCLES - 3):
        bench.step(sym_tick=1)
    assert bench.model.read(STATUS) & 0b11 == 0b01
    assert bench.model.read(FLAGS) == 0


def test_dropped_ticks_change_nothing_but_the_flag():
    runs = {}
    for release in ("2.1", "2.2"):
        bench = Bench(base=[128 + 4000 * line for line in range(LINES)], release=release)
        bench.run_until(FILL_FRAMES, 4)
        ready = []
        for late in range(1, UPDATE_CYCLES + 1):
            bench.step(te_valid=1, te_line=late % LINES, te_error=8 * late - 40)
            ready.append(bench.step(sym_tick=1).te_ready)
            for cycle in range(1, UPDATE_CYCLES + 1):
                ready.append(bench.step(sym_tick=int(cycle == late)).te_ready)
        bench.run_until(bench.frame + 2 + EXTENSION_FRAMES + 3)
        registers = [bench.model.read(address) for address in range(0x0030) if address not in (ID, FLAGS)]
        runs[release] = (bench.beats, ready, registers, bench.model.read(FLAGS))

    assert runs["2.1"][:3] == runs["2.2"][:3]
    assert runs["2.1"][0]
    assert runs["2.1"][3] == 0
    assert runs["2.2"][3] == TICK_DROPPED


# Workload files

def read_words(path):
    return [int(text, 16) for text in path.read_text().splitlines() if text and not text.startswith("//")]


def replay(name, depth):
    """Plays a workload through a model of the given depth and counts the cycles whose outputs differ."""
    model = Aligner(5, depth=depth)
    for text in (CASES / f"{name}.regs").read_text().splitlines():
        if text and not text.startswith("//"):
            address, data = (int(field, 16) for field in text.split())
            model.write(address, data)
    mismatches = 0
    for stimulus, response in zip(read_words(CASES / f"{name}.in"), read_words(CASES / f"{name}.out")):
        outputs = model.step(
            in_valid=stimulus >> 100 & 1,
            in_line=stimulus >> 96 & 7,
            in_data=stimulus >> 32 & (1 << 64) - 1,
            sym_tick=stimulus >> 28 & 1,
            te_valid=stimulus >> 24 & 1,
            te_line=stimulus >> 20 & 7,
            te_error=stimulus & 0xFFFF,
        )
        seen = (outputs.out_valid << 84 | outputs.out_line << 80 | outputs.out_sym_start << 76
                | outputs.te_ready << 72 | outputs.out_data)
        mismatches += seen != response
    return mismatches


@pytest.mark.parametrize("name, depth", [("workload", 512), ("short_workload", 256)])
def test_workload_files_agree_with_the_model_at_their_depth(name, depth):
    assert replay(name, depth) == 0


def test_short_workload_fails_on_the_standard_depth():
    # its line 1 sits at 508 31/32 samples, which the standard block accepts after the error
    assert replay("short_workload", 512) > 0


def test_short_workload_is_written_by_the_generator(tmp_path, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["make_cases.py", "--depth", "256", "--out", str(tmp_path)])
    make_cases.main()
    for suffix in ("regs", "in", "out", "expect"):
        written = (tmp_path / f"short_workload.{suffix}").read_text()
        assert written == (CASES / f"short_workload.{suffix}").read_text()
        assert written.startswith("// generated by model/make_cases.py --depth 256")
