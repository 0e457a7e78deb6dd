#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py    Channel testbench vectors from the reference model
# ============================================================================

"""Writes the kernel tables and the channel stimulus and expected results
that the unit testbenches read with $readmemh."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import gmel_model as model  # noqa: E402

COLUMNS = model.COLUMNS


def write_kernels(orientations, path):
    """One hex digit per weight, orientation k, row i, column j."""
    with open(path, "w") as out:
        for table in model.kernels(orientations):
            for row in table:
                for weight in row:
                    out.write(f"{weight & 0xF:x}\n")


# ----------------------------------------------------------------------------
# Channel stimulus
# ----------------------------------------------------------------------------

def scene(rng, line, pixels, defects):
    """Raw pixels of one line: noisy background with a few line defects."""
    raw = []
    for x in range(pixels):
        level = 900 + (x * 7) % 200 + rng.gauss(0, 4 + (x % 5))
        for shape, start, first, last, height in defects:
            if not first <= line <= last:
                continue
            if shape == "across" and abs(x - start) <= 0:
                level += height
            elif shape == "along" and start <= x < start + 40 and line == first:
                level += height
            elif shape == "slant" and x == start + (line - first):
                level += height
            elif shape == "back" and x == start - (line - first):
                level += height
        raw.append(min(max(int(round(level)), 0), 4095))
    return raw


def write_channel(orientations, seed, folder):
    rng = random.Random(seed)
    chip = model.Chip(orientations, debug_depth=64)
    chip.set_registers(run=1, learn=2, shift=4, cfar_k=72, min_resp=40)

    gains = []
    for x in range(COLUMNS):
        gain = rng.randint(430, 620)
        offset = rng.randint(0, 40)
        chip.set_gain(0, x, gain, offset)
        chip.set_gain(1, x, gain, offset)
        gains.append(gain << 6 | offset)

    defects = [
        ("across", 200, 0, 40, 300),
        ("slant", 400, 6, 30, 260),
        ("back", 700, 8, 30, 240),
        ("along", 850, 13, 13, 280),
        ("across", 5, 0, 40, 250),
        ("across", 1020, 0, 40, 250),
    ]

    line_words = []
    pixel_words = []
    expect_lines = []
    expect_cols = []
    number = 100
    count = 26
    for index in range(count):
        # short lines, a restart and a shift change along the run
        pixels = COLUMNS
        if index in (9, 15):
            pixels = 1000 if index == 9 else 777
        if index == 18:
            chip.request_restart()
        if index == 12:
            chip.set_registers(shift=2)
        if index == 20:
            chip.set_registers(shift=6)
        shift = model.effective_shift(chip.registers.shift)

        raw = scene(rng, index, pixels, defects)
        result = chip.feed_line(number, raw, raw)
        line_words.append(int(result.restart) << 24 | int(result.learned) << 23
                          | shift << 20 | result.dither << 14 | number)
        for x in range(COLUMNS):
            pad = x >= pixels
            pixel_words.append(int(pad) << 12 | (0 if pad else raw[x]))

        centre = result.centre
        if centre is not None:
            expect_lines.append(int(centre.qualified) << 14 | centre.number)
            for x in range(COLUMNS):
                expect_cols.append(int(centre.hits[0][x]) << 14 | centre.orient[0][x] << 11
                                   | centre.resp[0][x])
        number += 2 if index % 5 == 3 else 1

    def dump(name, words, digits):
        with open(os.path.join(folder, name), "w") as out:
            for word in words:
                out.write(f"{word:0{digits}x}\n")

    dump("gain.hex", gains, 4)
    dump("lines.hex", line_words, 7)
    dump("pixels.hex", pixel_words, 4)
    dump("expect_lines.hex", expect_lines, 4)
    dump("expect_cols.hex", expect_cols, 4)
    dump("counts.hex", [count, len(expect_lines)], 4)
    hits = sum(word >> 14 & 1 for word in expect_cols)
    qualified = sum(word >> 14 & 1 for word in expect_lines)
    print(f"gen_vectors: {count} lines, {len(expect_lines)} centre lines "
          f"({qualified} qualified), {hits} hit columns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=("kernels", "channel"))
    parser.add_argument("-n", "--orientations", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.what == "kernels":
        write_kernels(args.orientations, args.out)
    else:
        os.makedirs(args.out, exist_ok=True)
        write_channel(args.orientations, args.seed, args.out)


if __name__ == "__main__":
    main()
