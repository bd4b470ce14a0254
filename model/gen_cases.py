#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py  Writes the reference vectors in tests/cases
# ------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import balsa_me_model as model

SEED = 20251

# ------------------------------------------------------------------
# Window contents
# ------------------------------------------------------------------

def random_columns(rng):
    return [[[rng.randrange(256) for _ in range(16)] for _ in range(48)] for _ in range(5)]


def periodic_columns(rng):
    column = [[rng.randrange(256) for _ in range(16)] for _ in range(48)]
    return [column for _ in range(5)]


def constant_columns(value):
    return [[[value] * 16 for _ in range(48)] for _ in range(5)]


def checker_columns():
    return [[[255 if (k + w) % 2 else 0 for k in range(16)] for w in range(48)] for _ in range(5)]


def cut_block(columns, dx, dy):
    rows = [model.window_row(columns, w) for w in range(48)]
    return [rows[r + dy + 16][dx + 32:dx + 48] for r in range(16)]


def add_noise(rng, block, amount):
    return [[min(255, max(0, p + rng.randint(-amount, amount))) for p in row] for row in block]


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def build():
    rng = random.Random(SEED)

    # windows 0: four random slots
    w0 = [random_columns(rng) for _ in range(4)]

    # windows 1: periodic slots 0 and 1, slots 2 and 3 equal
    shared = random_columns(rng)
    w1 = [periodic_columns(rng), periodic_columns(rng), shared, shared]

    # windows 2: extremes
    w2 = [constant_columns(0), constant_columns(255), checker_columns(), random_columns(rng)]

    windows = [w0, w1, w2]

    blocks = [
        add_noise(rng, cut_block(w0[2], 7, -5), 2),
        [[rng.randrange(256) for _ in range(16)] for _ in range(16)],
        cut_block(w1[0], 21, 2),
        cut_block(w1[1], 0, -16),
        cut_block(w1[3], -20, 9),
        [[255] * 16 for _ in range(16)],
        [[0] * 16 for _ in range(16)],
    ]

    # (windows, block, request, pred_x, pred_y, lambda)
    variants = [
        (0, 0, 0xF, 5, -3, 4),
        (0, 0, 0xF, 0, 0, 0),
        (0, 0, 0xF, -512, -512, 255),
        (0, 0, 0x5, 511, 511, 255),
        (0, 0, 0xB, -30, 14, 16),
        (0, 1, 0xF, -512, -512, 255),
        (0, 1, 0xF, -512, 511, 255),
        (0, 1, 0xF, 511, -512, 255),
        (0, 1, 0xF, 511, 511, 255),
        (0, 1, 0xF, -512, -512, 0),
        (0, 1, 0xE, -512, 511, 0),
        (0, 1, 0x7, 511, -512, 0),
        (0, 1, 0xC, 511, 511, 0),
        (1, 2, 0x1, 0, 0, 0),
        (1, 2, 0x1, 21, 2, 2),
        (1, 2, 0x1, 13, 2, 2),
        (1, 3, 0x2, 511, -16, 1),
        (1, 3, 0x2, 0, 0, 0),
        (1, 3, 0x2, 24, -16, 3),
        (1, 4, 0xF, 0, 0, 0),
        (1, 4, 0xC, -20, 9, 2),
        (1, 4, 0x8, 0, 0, 0),
        (1, 4, 0xC, 3, 3, 1),
        (2, 5, 0x1, 0, 0, 0),
        (2, 5, 0xF, 0, 0, 0),
        (2, 5, 0x3, 3, 4, 1),
        (2, 5, 0x1, 511, -512, 255),
        (2, 6, 0x4, -7, 5, 9),
        (2, 6, 0xD, 0, 0, 0),
    ]
    return windows, blocks, variants


def word128(pixels):
    value = 0
    for k, p in enumerate(pixels):
        value |= p << (8 * k)
    return "%032x" % value


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    windows, blocks, variants = build()

    with open(os.path.join(out, "windows.hex"), "w") as f:
        for case in windows:
            for slot in case:
                for column in slot:
                    for row in column:
                        f.write(word128(row) + "\n")

    with open(os.path.join(out, "blocks.hex"), "w") as f:
        for block in blocks:
            for row in block:
                f.write(word128(row) + "\n")

    tables = {}
    with open(os.path.join(out, "variants.hex"), "w") as fv, \
         open(os.path.join(out, "expect.hex"), "w") as fe:
        for index, (w, b, request, pred_x, pred_y, lam) in enumerate(variants):
            tag = 0xA0 + index
            word = model.pack_descriptor(tag, 0, request, pred_x, pred_y, lam)
            word |= w << 48
            word |= b << 56
            fv.write("%016x\n" % word)

            bests = {}
            for slot in range(4):
                if not (request >> slot) & 1:
                    continue
                key = (w, b, slot)
                if key not in tables:
                    tables[key] = model.sad_table(blocks[b], windows[w][slot])
                bests[slot] = model.best_in_slot(tables[key], pred_x, pred_y, lam)
            result = model.select(tag, bests, request)
            fe.write("%016x\n" % result)
            for slot in range(4):
                if slot in bests:
                    cost, order, sad, dx, dy = bests[slot]
                    packed = (1 << 63) | (cost << 28) | (order << 16) | sad
                else:
                    packed = 0
                fe.write("%016x\n" % packed)

    with open(os.path.join(out, "counts.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n" % (len(windows), len(blocks), len(variants)))


if __name__ == "__main__":
    main()
