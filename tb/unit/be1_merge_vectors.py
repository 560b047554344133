#!/usr/bin/env python3
# Merge unit test vectors

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import alf_model as model

BORDER = model.BORDER

# Lambda, CTRL and content of each bank's frame
# Bank 1 leaves raster regions 8 and 4 (indices 14 and 15) empty with a zero
# lambda, so that two starts give the same total and the tie rule decides.
BANKS = (
    {"lam": 0x0100, "ctrl": 0b111, "seed": 11, "scale": 40, "empty": (), "flat": (9,)},
    {"lam": 0x0000, "ctrl": 0b011, "seed": 23, "scale": 100, "empty": (6, 8, 4), "flat": ()},
)


# Frame for the flush and merge units together, 6 x 5 CTUs in bank 0
FRAME = {"name": "frame", "lam": 0x0080, "ctrl": 0b101, "seed": 5, "width": 6, "height": 5}


def clamp(value):
    return 0 if value < 0 else 1023 if value > 1023 else int(round(value))


def field(size, rng, flat):
    """Original samples of one bordered block."""
    level = rng.uniform(200, 800)
    if flat:
        return [[clamp(level)] * size for _ in range(size)]
    waves = [(rng.uniform(0.05, 0.7), rng.uniform(0.05, 0.7), rng.uniform(0, 6.3),
              rng.uniform(20, 150)) for _ in range(3)]
    grain = rng.uniform(2, 20)
    rows = []
    for y in range(size):
        row = []
        for x in range(size):
            value = level
            for fx, fy, phase, amplitude in waves:
                value += amplitude * math.sin(fx * x + fy * y + phase)
            row.append(clamp(value + rng.gauss(0, grain)))
        rows.append(row)
    return rows


def degrade(source, rng, flat):
    """Blurred and noisy reconstruction of a bordered block."""
    size = len(source)
    centre = rng.uniform(0.4, 0.9)
    side = (1 - centre) / 4
    sigma = 0 if flat else rng.uniform(1, 12)
    rows = []
    for y in range(size):
        row = []
        for x in range(size):
            total = centre * source[y][x]
            for dy, dx in ((-1, 0), (1, 0), (0, -1), (0, 1)):
                yy = min(max(y + dy, 0), size - 1)
                xx = min(max(x + dx, 0), size - 1)
                total += side * source[yy][xx]
            row.append(clamp(total + rng.gauss(0, sigma)))
        rows.append(row)
    return rows


def terms_of_block(size, comp, rng, flat):
    original = field(size + 2 * BORDER, rng, flat)
    recon = degrade(original, rng, flat)
    inner = [row[BORDER:BORDER + size] for row in original[BORDER:BORDER + size]]
    return model.block_terms(recon, inner, comp)


def records_of_bank(setup):
    """Region records built from two weighted blocks per record."""
    rng = random.Random(setup["seed"])
    records = []
    for r in range(model.REGIONS + 2):
        luma = r < model.REGIONS
        if luma and r in setup["empty"]:
            records.append([0] * model.TERMS)
            continue
        size = 64 if luma else 32
        comp = 0 if luma else r - model.REGIONS + 1
        flat = luma and r in setup["flat"]
        record = [0] * model.TERMS
        for _ in range(2):
            terms = terms_of_block(size, comp, rng, flat)
            weight = rng.randint(1, setup["scale"])
            shift = 0 if luma else model.CHROMA_SHIFT
            for _ in range(weight):
                model.add_record(record, terms, shift)
        records.append(record)
    return records


def hex_line(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), "0{}x".format(digits))


def frame_blocks(setup):
    """Block sums of a whole frame, CTUs in raster order, and its records."""
    rng = random.Random(setup["seed"])
    width = setup["width"]
    height = setup["height"]
    records = [[0] * model.TERMS for _ in range(model.REGIONS + 2)]
    blocks = []
    for y in range(height):
        for x in range(width):
            region = model.region_of(x, y, width, height)
            for comp in range(3):
                size = 64 if comp == 0 else 32
                terms = terms_of_block(size, comp, rng, False)
                blocks.append(terms)
                if comp == 0:
                    model.add_record(records[region], terms)
                else:
                    model.add_record(records[model.REGIONS + comp - 1], terms, model.CHROMA_SHIFT)
    return blocks, records


def write_bank(out, bank, setup, records):
    lam = setup["lam"]
    ctrl = setup["ctrl"]

    # Solve every interval, both chroma records and the chosen groups
    solves = []
    costs = [0] * 256
    for i in range(model.REGIONS):
        for j in range(i, model.REGIONS):
            sums = model.group_sums(records, i, j)
            result = model.solve_group(sums, lam)
            costs[16 * i + j] = result["cost"]
            solves.append((sums, result))
    cb = model.solve_group(records[16], lam)
    cr = model.solve_group(records[17], lam)
    solves.append((records[16], cb))
    solves.append((records[17], cr))
    groups, _ = model.merge_search(costs)
    luma = []
    for i, j in groups:
        sums = model.group_sums(records, i, j)
        result = model.solve_group(sums, lam)
        luma.append(result)
        solves.append((sums, result))

    group_of_index = [0] * model.REGIONS
    for number, (i, j) in enumerate(groups):
        for k in range(i, j + 1):
            group_of_index[k] = number
    region_map = 0
    for r in range(model.REGIONS):
        region_map |= group_of_index[model.RASTER_TO_INDEX[r]] << (4 * r)

    sent = luma + [cb, cr]
    cb_on = bool(ctrl & 2) and cb["cost"] < cb["id_cost"]
    cr_on = bool(ctrl & 4) and cr["cost"] < cr["id_cost"]
    clip_outer = any(r["clip_outer"] for r in sent)
    clip_center = any(r["clip_center"] for r in sent)
    pivot_fail = any(r["pivot_fail"] for r in sent)

    with open(os.path.join(out, "be1_records_{}.hex".format(bank)), "w") as f:
        for record in records:
            for word in model.sto_beats(record):
                f.write(hex_line(word, 32) + "\n")

    with open(os.path.join(out, "be1_solves_{}.hex".format(bank)), "w") as f:
        for sums, result in solves:
            for value in sums:
                f.write(hex_line(value, 16) + "\n")
            flags = result["clip_outer"] | result["clip_center"] << 1 | result["pivot_fail"] << 2
            for value in (result["shift"], result["cost"], result["id_cost"], result["beat"], flags):
                f.write(hex_line(value, 16) + "\n")

    # Expected decision, cost table and coefficient writes
    coef_writes = [(16, cb["beat"]), (17, cr["beat"])]
    coef_writes += [(g, r["beat"]) for g, r in enumerate(luma)]
    header = [lam, ctrl, len(solves), len(groups), region_map, int(cb_on), int(cr_on),
              int(clip_outer), int(clip_center), int(pivot_fail)]
    with open(os.path.join(out, "be1_expect_{}.hex".format(bank)), "w") as f:
        for value in header + costs:
            f.write(hex_line(value, 16) + "\n")
        for index, beat in coef_writes:
            f.write(hex_line(index, 16) + "\n")
            f.write(hex_line(beat, 16) + "\n")

    shifts = sorted({result["shift"] for _, result in solves})
    pivots = sum(result["pivot_fail"] for _, result in solves)
    print("be1_merge_vectors: {} {}: {} solves, groups {}, shifts {}, pivot failures {}".format(
        setup.get("name", "bank"), bank, len(solves), groups, shifts, pivots))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for bank, setup in enumerate(BANKS):
        write_bank(args.out, bank, setup, records_of_bank(setup))

    # Write a whole frame for the flush and merge units together
    blocks, records = frame_blocks(FRAME)
    with open(os.path.join(args.out, "be1_frame_blocks.hex"), "w") as f:
        for terms in blocks:
            for word in model.sto_beats(terms):
                f.write(hex_line(word, 32) + "\n")
    write_bank(args.out, "frame", FRAME, records)


if __name__ == "__main__":
    main()
