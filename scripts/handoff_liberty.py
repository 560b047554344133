# Late and early timing views anchored to the flat boundary timing

import argparse
import bisect
import csv
import os
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAYS = {"rising_edge", "combinational"}
CLOCK_TREE = {"min_clock_tree_path", "max_clock_tree_path"}


def fail(message):
    sys.exit(f"handoff_liberty: {message}")


def read_figures(path):
    figures = {}
    loads = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            key = (row["port"], row["check"], row["related"], row["edge"])
            figures[key] = float(row["ps"])
            if row["load_ff"]:
                loads[row["port"]] = float(row["load_ff"])
    return figures, loads


def numbers(line):
    match = re.search(r'\("([^"]*)"\)', line)
    if not match:
        fail(f"no values in: {line.strip()}")
    return [float(value) for value in match.group(1).split(",")]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return values[i] + (values[i + 1] - values[i]) * (x - axis[i]) / (axis[i + 1] - axis[i])


def groups(lines):
    """Yield (start, end) of every timing() group, with its pin."""
    pin = None
    i = 0
    while i < len(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', lines[i])
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", lines[i]):
            depth = 0
            for j in range(i, len(lines)):
                depth += lines[j].count("{") - lines[j].count("}")
                if depth == 0:
                    break
            yield pin, i, j
            i = j
        i += 1


def attribute(lines, name):
    for line in lines:
        match = re.match(rf'\s*{name}\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            return match.group(1)
    return None


def capacitance(lines, pin):
    for i, line in enumerate(lines):
        if re.match(rf'\s*pin\("{re.escape(pin)}"\)', line):
            for following in lines[i + 1:i + 4]:
                match = re.match(r"\s*capacitance\s*:\s*([-\d.]+)\s*;", following)
                if match:
                    return float(match.group(1))
    fail(f"{pin} has no capacitance")


def shifted(group, table, offset):
    """The group's delay table of one edge, every value moved by offset."""
    out = []
    inside = False
    for line in group:
        if re.match(rf"\s*{table}\(", line):
            inside = True
        if inside and re.match(r"\s*values\(", line):
            values = ",".join(f"{value + offset:.5f}" for value in numbers(line))
            line = re.sub(r'\("[^"]*"\)', f'("{values}")', line)
            inside = False
        out.append(line)
    return out


def table_at(group, table, load):
    axis = None
    inside = False
    for line in group:
        if re.match(rf"\s*{table}\(", line):
            inside = True
        elif inside and re.match(r"\s*index_1\(", line):
            axis = numbers(line)
        elif inside and re.match(r"\s*values\(", line):
            values = numbers(line)
            return interpolate(axis or [0.0], values, load)
    fail(f"no {table} table")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="write_timing_model output")
    parser.add_argument("figures", help="flat boundary timing, tab separated")
    parser.add_argument("late", help="view for the late (max) analysis")
    parser.add_argument("early", help="view for the early (min) analysis")
    args = parser.parse_args()

    figures, loads = read_figures(args.figures)
    with open(args.raw) as source:
        lines = source.read().split("\n")

    used = set()
    corrections = []
    late_lines = []
    early_lines = []
    last = 0
    for pin, start, end in groups(lines):
        group = lines[start:end + 1]
        kind = attribute(group, "timing_type")
        related = attribute(group, "related_pin")
        late_lines.extend(lines[last:start])
        early_lines.extend(lines[last:start])
        last = end + 1
        if kind in CLOCK_TREE:
            late_lines.extend(group)
            early_lines.extend(group)
            continue

        # Replace each check by the flat margin, OCV included
        if kind in CHECKS:
            check = CHECKS[kind]
            for edge in ("rise", "fall"):
                key = (pin, check, related, edge)
                if key not in figures:
                    fail(f"{pin} has a {check} arc on {related} ({edge}) that the flat timing lacks")
                used.add(key)
                raw = table_at(group, f"{edge}_constraint", 0.0)
                corrections.append((check, figures[key] - raw))
                group = shifted(group, f"{edge}_constraint", figures[key] - raw)
            late_lines.extend(group)
            early_lines.extend(group)
            continue

        # Move the delay table onto the flat late arrival at the port's load
        # in one view and onto the early arrival in the other. The pin's own
        # capacitance counts in the load, as a timer adds it. A feedthrough
        # that the mode leaves untimed for hold has no early figure and keeps
        # its late delay in both views.
        if kind in DELAYS:
            if pin not in loads:
                fail(f"{pin} has no load in the flat timing")
            load = loads[pin] + capacitance(lines, pin)
            late = group
            early = group
            for edge in ("rise", "fall"):
                late_key = (pin, "late", related, edge)
                early_key = (pin, "early", related, edge)
                if late_key not in figures:
                    fail(f"{pin} has a {kind} arc from {related} ({edge}) without a flat late figure")
                if early_key not in figures:
                    if kind != "combinational":
                        fail(f"{pin} has a {kind} arc from {related} ({edge}) without a flat early figure")
                    print(f"handoff_liberty: {related} to {pin} ({edge}) is untimed for hold, its early delay is the late one")
                    early_key = late_key
                used.update((late_key, early_key))
                raw = table_at(group, f"cell_{edge}", load)
                corrections.append(("late", figures[late_key] - raw))
                corrections.append(("early", figures[early_key] - raw))
                late = shifted(late, f"cell_{edge}", figures[late_key] - raw)
                early = shifted(early, f"cell_{edge}", figures[early_key] - raw)
            late_lines.extend(late)
            early_lines.extend(early)
            continue

        fail(f"{pin} has a {kind} arc, which has no flat figure")
    late_lines.extend(lines[last:])
    early_lines.extend(lines[last:])

    missing = sorted(set(figures) - used)
    if missing:
        fail(f"{len(missing)} flat figures have no arc in the view, first {missing[0]}")

    # Name each library after its file
    for path, view in ((args.late, late_lines), (args.early, early_lines)):
        name = os.path.basename(path).removesuffix(".lib")
        if not re.match(r"library\s*\(", view[0]):
            fail(f"{args.raw} does not begin with its library name")
        view[0] = f"library ({name}) {{"
        with open(path, "w") as target:
            target.write("\n".join(view))

    # Report the largest change per check
    for check in ("setup", "hold", "late", "early"):
        moved = [offset for kind, offset in corrections if kind == check]
        if moved:
            print(f"handoff_liberty: {check:5s} {len(moved):4d} values moved by {min(moved):+8.2f} to {max(moved):+8.2f} ps")
    print(f"handoff_liberty: wrote {args.late} and {args.early}")


if __name__ == "__main__":
    main()
