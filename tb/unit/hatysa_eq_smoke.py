#!/usr/bin/env python3
"""Stimulus and expected taps for the top-level smoke test, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import hatysa_model as hm  # noqa: E402


def to_bits(value, width):
    return value & ((1 << width) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=4)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    image = hm.config_image(start=1, shift=6, step=2, integration=1, mask=0x0010)

    # Beats of a start block and the integration blocks, with a few gaps
    stimulus = []
    beats = []
    for _ in range(1 + args.blocks):
        for position in range(hm.BLOCK_BEATS):
            if rng.random() < 0.05:
                for _ in range(rng.randint(1, 3)):
                    stimulus.append(None)
            x0 = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
            x1 = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
            s = (rng.randint(-8192, 8191), rng.randint(-8192, 8191))
            beat = (position == 0, x0, x1, s)
            stimulus.append(len(beats))
            beats.append(beat)

    model = hm.HatysaModel(memory_seed=args.seed)
    model.copy_image(0, image)
    cycle_of_beat = {}
    for cycle, entry in enumerate(stimulus, start=100):
        if entry is None:
            continue
        first, x0, x1, s = beats[entry]
        cycle_of_beat[cycle] = entry
        model.beat(cycle, first, x0, x1, s)

    os.makedirs(args.out, exist_ok=True)
    # One line per cycle: valid, first, x0, x1 and s, zero for a gap
    with open(os.path.join(args.out, "stimulus.hex"), "w") as out:
        for entry in stimulus:
            word = 0
            if entry is not None:
                first, x0, x1, s = beats[entry]
                word = (1 << 97 | int(first) << 96
                        | to_bits(x0[0], 12) << 84 | to_bits(x0[1], 12) << 72
                        | to_bits(x1[0], 12) << 60 | to_bits(x1[1], 12) << 48
                        | to_bits(s[0], 16) << 32 | to_bits(s[1], 16) << 16)
            out.write("%025x\n" % word)

    with open(os.path.join(args.out, "expected.hex"), "w") as out:
        for tap in model.taps:
            beat_index = cycle_of_beat[tap.cycle - hm.TAP_LATENCY]
            word = (beat_index << 65 | int(tap.first) << 64
                    | to_bits(tap.tap0[0], 16) << 48 | to_bits(tap.tap0[1], 16) << 32
                    | to_bits(tap.tap1[0], 16) << 16 | to_bits(tap.tap1[1], 16))
            out.write("%021x\n" % word)

    with open(os.path.join(args.out, "setup.hex"), "w") as out:
        out.write("%08x\n" % image)
        out.write("%08x\n" % model.status())
        out.write("%08x\n" % len(stimulus))
        out.write("%08x\n" % len(model.taps))


if __name__ == "__main__":
    main()
