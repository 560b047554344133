#!/usr/bin/env python3
# Solver unit test vectors

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import alf_model as model

WORDS_PER_CASE = 58
GROUP_LIMIT = (1 << model.GROUP_BITS) - 1


def bordered_block(rng, size, style):
    """Bordered reconstruction and inner original of one small block."""
    side = size + 2 * model.BORDER
    level = rng.randrange(0, 1024)
    if style == "stripes":
        lines = [rng.randrange(0, 1024) for _ in range(side)]
        rec = [[lines[y]] * side for y in range(side)]
    elif style == "saturated":
        rec = [[1023] * side for _ in range(side)]
    elif style == "noise":
        rec = [[rng.randrange(0, 1024) for _ in range(side)] for _ in range(side)]
    elif style == "near_stripes":
        lines = [rng.randrange(100, 900) for _ in range(side)]
        rec = [[lines[y] + (rng.random() < 0.02) for _ in range(side)] for y in range(side)]
    else:
        slope_x = rng.uniform(-8, 8)
        slope_y = rng.uniform(-8, 8)
        grain = rng.uniform(0.5, 60)
        rec = [[min(1023, max(0, int(level + slope_x * (x - side / 2) + slope_y * (y - side / 2)
                                     + rng.gauss(0, grain))))
                for x in range(side)] for y in range(side)]
    gain = rng.uniform(0.6, 1.4)
    noise = rng.uniform(0, 40)
    org = []
    for y in range(size):
        line = []
        for x in range(size):
            centre = rec[y + model.BORDER][x + model.BORDER]
            value = centre * gain + rng.gauss(0, noise)
            if style == "sharpen":
                value = 2 * centre - rec[y + model.BORDER][x + model.BORDER - 1] + rng.gauss(0, 2)
            line.append(min(1023, max(0, int(value))))
        org.append(line)
    return rec, org


def scale_to(sums, bits, rng, jitter):
    """Scale a set of sums so that the largest has the given bit length."""
    top = max(sums)
    if top == 0:
        return list(sums)
    target = (1 << bits) - 1
    factor = max(1, target // top)
    scaled = [s * factor for s in sums]
    if jitter:
        scaled = [max(0, s + rng.randrange(-jitter, jitter + 1)) for s in scaled]
    scaled = [min(s, target, GROUP_LIMIT) for s in scaled]
    return scaled


def natural_group(rng, style):
    sums = [0] * model.TERMS
    for _ in range(rng.randrange(1, 4)):
        rec, org = bordered_block(rng, 8, style)
        terms = model.block_terms(rec, org)
        sums = [a + b for a, b in zip(sums, terms)]
    return sums


def random_group(rng):
    """Arbitrary 46-bit sums, diagonal first, which drive the saturations."""
    bits = rng.randrange(1, 47)
    sums = [rng.randrange(0, 1 << bits) for _ in range(model.TERMS)]
    if rng.random() < 0.7:
        for i in range(model.TAPS):
            t = model.TERM_OF[(i, i)]
            sums[t] = min(GROUP_LIMIT, sums[t] * rng.randrange(1, 64) + rng.randrange(0, 1 << bits))
    return sums


def product_group(rng, rank, diagonal_bits):
    """Sums of B B^T and B o for a random 9 x rank matrix B, plus a small
    diagonal, which gives well-conditioned to nearly singular groups."""
    columns = [[rng.randrange(-2046, 2047) for _ in range(model.TAPS)] for _ in range(rank)]
    target = [rng.randrange(-1023, 1024) for _ in range(rank)]
    sums = []
    for i, j in model.TERM_PAIRS:
        value = sum(column[i] * column[j] for column in columns)
        if i == j:
            value += rng.randrange(0, 1 << diagonal_bits)
        sums.append(abs(value) if i == j else value)
    sums += [sum(column[i] * o for column, o in zip(columns, target)) for i in range(model.TAPS)]
    low = min(sums)
    return [s - low if n >= 45 else (s if s >= 0 else -s) for n, s in enumerate(sums)] if low < 0 else sums


def wild_group(rng):
    """A small, well-formed E beside large cross sums, so that the solution,
    the cost factors and the cost run into their limits."""
    matrix = scale_to(natural_group(rng, "smooth"), rng.randrange(1, 40), rng, 0)
    cross_bits = rng.randrange(20, 47)
    cross = [rng.randrange(0, 1 << cross_bits) for _ in range(model.TAPS)]
    return matrix[:45] + cross


def factored_group(rng):
    """E = L D L^T from chosen factors with large l, and y = E t, so that the
    pivots pass while l, f and g come near their limits."""
    taps = model.TAPS
    spread = rng.choice((4, 64, 300, 1000, 3000))
    lower = [[0.0] * taps for _ in range(taps)]
    for i in range(taps):
        lower[i][i] = 1.0
        for k in range(i):
            lower[i][k] = rng.uniform(0, spread) if rng.random() < 0.3 else rng.uniform(0, 2)
    diagonal = [2.0 ** rng.uniform(0, 3) for _ in range(taps)]
    matrix = [[sum(lower[i][k] * diagonal[k] * lower[j][k] for k in range(taps))
               for j in range(taps)] for i in range(taps)]
    weights = [rng.uniform(-1.0, 1.0) for _ in range(taps)]
    cross = [max(0.0, sum(matrix[i][j] * weights[j] for j in range(taps))) for i in range(taps)]
    values = [matrix[i][j] for i, j in model.TERM_PAIRS] + cross
    top = max(values)
    scale = (2.0 ** rng.uniform(30, 46)) / top
    return [min(GROUP_LIMIT, int(value * scale)) for value in values]


def make_cases(count, seed):
    rng = random.Random(seed)
    cases = []

    # Make the structured groups first
    zero = [0] * model.TERMS
    cases.append(("zero", zero, 0x0100))
    cases.append(("zero", zero, 0xFFFF))
    full = [GROUP_LIMIT] * model.TERMS
    cases.append(("full", full, 0x0100))
    for style in ("stripes", "saturated", "near_stripes", "sharpen", "smooth", "noise"):
        for bits in range(20, 47):
            for lam in (0, 0xFFFF, rng.randrange(0, 1 << 16)):
                sums = scale_to(natural_group(rng, style), bits, rng, 0)
                cases.append((style, sums, lam))
    for bits in range(1, 47):
        sums = scale_to(natural_group(rng, "smooth"), bits, rng, 3)
        cases.append(("shift", sums, rng.randrange(0, 1 << 16)))

    # Fill up with random groups
    styles = ("smooth", "smooth", "noise", "sharpen", "near_stripes", "random", "random",
              "product", "product", "wild", "wild", "factored", "factored")
    while len(cases) < count:
        style = rng.choice(styles)
        lam = rng.choice((0, 0xFFFF, rng.randrange(0, 1 << 16)))
        if style == "random":
            sums = random_group(rng)
        elif style == "wild":
            sums = wild_group(rng)
        elif style == "factored":
            sums = factored_group(rng)
        elif style == "product":
            sums = product_group(rng, rng.randrange(1, 12), rng.randrange(0, 30))
            sums = scale_to(sums, rng.randrange(8, 47), rng, 0)
        else:
            bits = rng.randrange(24, 47)
            sums = scale_to(natural_group(rng, style), bits, rng, rng.choice((0, 0, 7, 1000)))
        cases.append((style, sums, lam))
    return cases[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    cases = make_cases(args.count, args.seed)
    limit = (1 << 47) - 1
    tally = {}
    shifts = set()
    with open(args.out, "w") as out:
        for number, (style, sums, lam) in enumerate(cases):
            result = model.solve_group(sums, lam)
            trace = model.solve_trace(sums, lam)
            shifts.add(result["shift"])
            counts = tally.setdefault(style, [0] * 6)
            counts[0] += 1
            counts[1] += result["pivot_fail"]
            counts[2] += result["clip_outer"]
            counts[3] += result["clip_center"]
            if not result["pivot_fail"]:
                counts[4] += any(abs(v) >= limit for v in trace["z"] + trace["u"] + trace["x"])
                counts[5] += any(abs(v) >= limit for v in trace["f"] + trace["g"])
            flags = result["clip_outer"] | result["clip_center"] << 1 | result["pivot_fail"] << 2
            words = list(sums)
            words.append(result["shift"] | lam << 8 | flags << 24)
            words.append(result["cost"] & ((1 << 64) - 1))
            words.append(result["id_cost"] & ((1 << 64) - 1))
            words.append(result["beat"])
            assert len(words) == WORDS_PER_CASE
            out.write(f"// case {number} {style}\n")
            for word in words:
                out.write(f"{word:016x}\n")
            if (number + 1) % 1000 == 0:
                print(f"vectors: {number + 1} cases written")
    print(f"vectors: {len(cases)} cases, shifts {min(shifts)} to {max(shifts)}")
    print("vectors: style, cases, pivot_fail, clip_outer, clip_center, solved with z, u or x saturated, "
          "solved with f or g saturated")
    for style, counts in tally.items():
        print(f"vectors: {style} " + " ".join(str(c) for c in counts))
    with open(args.out + ".count", "w") as out:
        out.write(f"{len(cases):08x}\n")


if __name__ == "__main__":
    main()
