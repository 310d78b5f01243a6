#!/usr/bin/env python3
"""Writes the sustained workload for the testbench: register set-up, stimulus, responses and read-back."""

import argparse
import random
from pathlib import Path

from swa_model import (
    DEPTH,
    DEPTHS,
    EXTENSION_FRAMES,
    FRAME_CYCLES,
    LINES,
    OFFSET_MIN,
    OUTPUT_LATENCY,
    SLOTS,
    SYMBOL_FRAMES,
    Aligner,
    fill_frames,
    offset_max,
    pack_beat,
)

SEED = 20240
IDLE_CYCLES = 16
SLOT_ORDER = [3, 0, 6, 1, 7, 2, 5, 4]
CTRL = 0x1
GAIN = 0x0803

# Base delays in 1/32 sample, one per line, for each depth. Line 1 sits at the upper bound,
# so its error is refused at the second tick, and line 3 at the lower bound carries the
# latency figure.
BASE = {
    512: [
        1192,   # 37.25
        32671,  # 1020 + 31/32, the upper bound
        3216,   # 100.5
        128,    # 4.0, the lower bound
        23460,  # 733.125
        16352,  # 511.0
        319,    # 9.96875
        8024,   # 250.75
    ],
    256: [
        1192,   # 37.25
        16287,  # 508 + 31/32, the upper bound
        3216,   # 100.5
        128,    # 4.0, the lower bound
        11730,  # 366.5625
        8160,   # 255.0
        319,    # 9.96875
        4012,   # 125.375
    ],
}

# Names of the workload files
NAMES = {512: "workload", 256: "short_workload"}

# Timing errors in the first symbol: (cycles after the first tick, line, error)
ERRORS = [
    (13, 4, -40),
    (1500, 0, -13),
    (4200, 1, 8),
    (7000, 2, 9),
    (9100, 5, -25),
    (12000, 6, -6),
    (16000, 4, 17),
]

TICK_SLOT = 4
SYMBOL_CYCLES = SYMBOL_FRAMES * FRAME_CYCLES

READBACK = (
    [0x0018 + line for line in range(LINES)]
    + [0x0020 + line for line in range(LINES)]
    + [0x0028 + line for line in range(LINES)]
    + [0x0004, 0x0006, 0x0003, 0x0007, 0x0005]
)


def stimulus(generator, depth):
    """Yields one dict of port values per cycle."""
    # The first tick comes in the frame at which the buffers count as filled
    first_slot_zero = IDLE_CYCLES + FRAME_CYCLES
    first_tick = first_slot_zero + FRAME_CYCLES * fill_frames(depth) + TICK_SLOT
    second_tick = first_tick + SYMBOL_CYCLES

    # end on a whole frame after the second window's last beat has left
    tick_frame = fill_frames(depth) + 1
    last_window_frame = tick_frame + SYMBOL_FRAMES + SYMBOL_FRAMES - 1
    last_output = first_slot_zero + FRAME_CYCLES * last_window_frame + SLOTS - 1 + OUTPUT_LATENCY
    frames = -(-(last_output + 1 - IDLE_CYCLES) // FRAME_CYCLES)
    total = IDLE_CYCLES + FRAME_CYCLES * frames

    errors = {first_tick + delay: (line, error) for delay, line, error in ERRORS}

    for cycle in range(total):
        ports = {}
        if cycle >= IDLE_CYCLES:
            slot = (cycle - IDLE_CYCLES) % FRAME_CYCLES
            if slot < SLOTS:
                samples = [generator.randrange(-32768, 32768) for _ in range(4)]
                ports.update(in_valid=1, in_line=SLOT_ORDER[slot], in_data=pack_beat(samples))
        if cycle in (first_tick, second_tick):
            ports["sym_tick"] = 1
        if cycle in errors:
            line, error = errors[cycle]
            ports.update(te_valid=1, te_line=line, te_error=error & 0xFFFF)
        yield ports


def input_word(ports):
    return (
        ports.get("in_valid", 0) << 100
        | ports.get("in_line", 0) << 96
        | ports.get("in_data", 0) << 32
        | ports.get("sym_tick", 0) << 28
        | ports.get("te_valid", 0) << 24
        | ports.get("te_line", 0) << 20
        | ports.get("te_error", 0)
    )


def output_word(outputs):
    return (
        outputs.out_valid << 84
        | outputs.out_line << 80
        | outputs.out_sym_start << 76
        | outputs.te_ready << 72
        | outputs.out_data
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=5, help="interpolator taps, 3 to 5")
    parser.add_argument("--depth", type=int, choices=DEPTHS, default=DEPTH,
                        help="words of each line's buffer; 256 writes the short-reach derivative's workload")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases",
                        help="folder for the workload files")
    args = parser.parse_args()

    base = BASE[args.depth]
    if not all(OFFSET_MIN <= value <= offset_max(args.depth) for value in base):
        raise ValueError(f"a base delay lies outside the range of depth {args.depth}")
    model = Aligner(args.taps, depth=args.depth)
    writes = [(0x0001, CTRL), (0x0002, GAIN)] + [(0x0010 + line, base[line]) for line in range(LINES)]
    for address, data in writes:
        model.write(address, data)

    inputs = []
    outputs = []
    beats = 0
    starts = 0
    for ports in stimulus(random.Random(SEED), args.depth):
        response = model.step(**ports)
        if ports.get("te_valid") and not response.te_ready:
            raise RuntimeError(f"cycle {len(inputs)}: timing error sent while te_ready is low")
        inputs.append(f"{input_word(ports):026X}\n")
        outputs.append(f"{output_word(response):022X}\n")
        beats += response.out_valid
        starts += response.out_sym_start

    # The standard files predate the comment line and stay as they are
    name = NAMES[args.depth]
    header = ""
    if args.depth != DEPTH:
        header = f"// generated by model/make_cases.py --depth {args.depth} --taps {args.taps}\n"
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / f"{name}.regs").write_text(header + "".join(f"{a:04X} {d:08X}\n" for a, d in writes))
    (args.out / f"{name}.in").write_text(header + "".join(inputs))
    (args.out / f"{name}.out").write_text(header + "".join(outputs))
    (args.out / f"{name}.expect").write_text(header + "".join(f"{a:04X} {model.read(a):08X}\n" for a in READBACK))

    windows = starts // LINES
    window_cycles = windows * (SYMBOL_FRAMES - EXTENSION_FRAMES) * FRAME_CYCLES
    print(f"cycles {len(inputs)}")
    print(f"window beats {beats} in {windows} windows")
    print(f"window cycles {window_cycles}")
    print(f"beats per window cycle {beats / window_cycles:.6f}")
    for address in READBACK:
        print(f"read {address:04X} {model.read(address):08X}")


if __name__ == "__main__":
    main()
