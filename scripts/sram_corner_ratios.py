#!/usr/bin/env python3
# SRAM corner ratios from the ASAP7 Liberty views

import argparse
import gzip
import re
import sys
from pathlib import Path

LIBRARY_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
CORNERS = ("TT", "SS", "FF")
THRESHOLDS = {"LVT": "L", "RVT": "R"}

# Read each table at its fourth index point of seven (input slew 40 ps,
# load at the middle of the cell's own load range).
MIDDLE = 3

# Hold margins at typical are a few ps and change sign across the table,
# so their ratio says nothing about a memory. They are printed only.
ARCS = [
    # (library, cell, pin, related pin, timing type, tables, in the derates)
    ("SEQ", "SDFHx1", "QN", "CLK", "rising_edge", ("cell_rise", "cell_fall"), True),
    ("SEQ", "DFFHQNx1", "QN", "CLK", "rising_edge", ("cell_rise", "cell_fall"), True),
    ("SEQ", "DFFHQNx2", "QN", "CLK", "rising_edge", ("cell_rise", "cell_fall"), True),
    ("SEQ", "SDFHx1", "D", "CLK", "setup_rising", ("rise_constraint", "fall_constraint"), True),
    ("SEQ", "SDFHx1", "D", "CLK", "hold_rising", ("rise_constraint", "fall_constraint"), False),
    ("INVBUF", "BUFx2", "Y", "A", "combinational", ("cell_rise", "cell_fall"), True),
    ("INVBUF", "BUFx4", "Y", "A", "combinational", ("cell_rise", "cell_fall"), True),
    ("INVBUF", "BUFx8", "Y", "A", "combinational", ("cell_rise", "cell_fall"), True),
]

LATE_MARGIN = 1.05
EARLY_MARGIN = 0.95

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|\\|[^\s(){}:;,"\\]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise LibertyError(f"cannot read {gap.strip()[:40]!r}")
        position = match.end()
        token = match.group()
        if token.startswith("/*") or token == "\\":
            continue
        yield token
    if text[position:].strip():
        raise LibertyError("text after the last token")


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    at = 0
    while at < len(stream):
        token = stream[at]
        if token == "}":
            if len(stack) == 1:
                raise LibertyError("unbalanced '}'")
            stack.pop()
            at += 1
            continue
        if token == ";":
            at += 1
            continue
        name = token
        following = stream[at + 1] if at + 1 < len(stream) else None
        if following == ":":
            if at + 2 >= len(stream):
                raise LibertyError(f"attribute {name} has no value")
            stack[-1].attributes[name] = stream[at + 2].strip('"')
            at += 3
            continue
        if following != "(":
            raise LibertyError(f"unexpected {name!r} after {stream[at - 1]!r}")
        close = at + 2
        args = []
        while close < len(stream) and stream[close] != ")":
            if stream[close] != ",":
                args.append(stream[close].strip('"'))
            close += 1
        if close >= len(stream):
            raise LibertyError(f"{name} has no closing ')'")
        if close + 1 < len(stream) and stream[close + 1] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            at = close + 2
        else:
            stack[-1].attributes.setdefault(name, args)
            at = close + 1
    if len(stack) != 1:
        raise LibertyError(f"group {stack[-1].kind} ({' '.join(stack[-1].args)}) not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError("no single library group")
    return libraries[0]


def numbers(text, what):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"{what}: not a list of numbers: {text[:40]!r}")


def table_value(table, templates, what):
    template = templates.get(table.args[0] if table.args else "")
    index = []
    for key in ("index_1", "index_2"):
        source = table.attributes.get(key) or (template.attributes.get(key) if template else None)
        if not source:
            raise LibertyError(f"{what}: no {key}")
        index.append(numbers(" ".join(source), f"{what} {key}"))
    rows = [numbers(row, f"{what} values") for row in table.attributes.get("values", [])]
    if len(rows) != len(index[0]) or any(len(row) != len(index[1]) for row in rows):
        raise LibertyError(f"{what}: values are not {len(index[0])} x {len(index[1])}")
    if len(index[0]) <= MIDDLE or len(index[1]) <= MIDDLE:
        raise LibertyError(f"{what}: table smaller than its middle point")
    return rows[MIDDLE][MIDDLE], index[0][MIDDLE], index[1][MIDDLE]


def find_arc(library, templates, cell_name, pin_name, related, timing_type, table_kind, what):
    cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"{what}: cell not found")
    pins = [pin for pin in cells[0].children("pin") if pin.args == [pin_name]]
    if len(pins) != 1:
        raise LibertyError(f"{what}: pin not found")
    for timing in pins[0].children("timing"):
        attributes = timing.attributes
        if attributes.get("related_pin") != related or attributes.get("timing_type") != timing_type:
            continue
        if "when" in attributes:
            continue
        tables = timing.children(table_kind)
        if len(tables) != 1:
            raise LibertyError(f"{what}: no {table_kind} table")
        return table_value(tables[0], templates, what)
    raise LibertyError(f"{what}: no unconditional {timing_type} arc from {related}")


def library_path(directory, family, threshold, corner):
    stamp = {"SEQ": "220123", "INVBUF": "220122"}[family]
    name = f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_{stamp}.lib"
    for candidate in (directory / name, directory / f"{name}.gz"):
        if candidate.is_file():
            return candidate
    raise LibertyError(f"{name} not found in {directory}")


def read_library(path):
    print(f"reading {path.name}", flush=True)
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: {error}")
    try:
        library = parse(text)
    except LibertyError as error:
        raise LibertyError(f"{path}: {error}")
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    return library, templates


def main():
    parser = argparse.ArgumentParser(description="SS/TT and FF/TT ratios of the ASAP7 flip-flop and buffer arcs")
    parser.add_argument("--lib-dir", type=Path, default=LIBRARY_DIR)
    arguments = parser.parse_args()

    # Read every library once
    libraries = {}
    for threshold in THRESHOLDS:
        for family in sorted({arc[0] for arc in ARCS}):
            for corner in CORNERS:
                path = library_path(arguments.lib_dir, family, threshold, corner)
                libraries[family, threshold, corner] = read_library(path)

    # Measure each arc at every corner
    rows = []
    for threshold, suffix in THRESHOLDS.items():
        for family, cell, pin, related, timing_type, table_kinds, counted in ARCS:
            cell_name = f"{cell}_ASAP7_75t_{suffix}"
            for table_kind in table_kinds:
                values = {}
                for corner in CORNERS:
                    library, templates = libraries[family, threshold, corner]
                    what = f"{corner} {cell_name} {related}->{pin} {timing_type} {table_kind}"
                    values[corner], slew, load = find_arc(library, templates, cell_name, pin, related,
                                                          timing_type, table_kind, what)
                if values["TT"] == 0:
                    raise LibertyError(f"{cell_name} {timing_type} {table_kind}: zero at TT")
                rows.append((cell_name, f"{related}->{pin}", timing_type, table_kind, slew, load, values,
                             values["SS"] / values["TT"], values["FF"] / values["TT"], counted))

    # Print the arcs
    print()
    print(f"Each value is read at point {MIDDLE + 1} of both axes: input slew (ps) / load (fF) for a delay,")
    print("constrained / related pin slew (ps) for a check.")
    header = f"{'cell':<22} {'arc':<8} {'type':<14} {'table':<16} {'index':>12} {'TT ps':>9} {'SS ps':>9} {'FF ps':>9} {'SS/TT':>7} {'FF/TT':>7}"
    print(header)
    print("-" * len(header))
    for cell_name, arc, timing_type, table_kind, slew, load, values, slow, fast, counted in rows:
        mark = "" if counted else "  (printed only)"
        print(f"{cell_name:<22} {arc:<8} {timing_type:<14} {table_kind:<16} {slew:>5g}/{load:<6g} "
              f"{values['TT']:>9.3f} {values['SS']:>9.3f} {values['FF']:>9.3f} {slow:>7.3f} {fast:>7.3f}{mark}")

    # Derive the derates
    counted_rows = [row for row in rows if row[-1]]
    slowest = max(counted_rows, key=lambda row: row[7])
    fastest = min(counted_rows, key=lambda row: row[8])
    late = slowest[7] * LATE_MARGIN
    early = fastest[8] * EARLY_MARGIN
    print()
    print(f"largest SS/TT  {slowest[7]:.3f}  ({slowest[0]} {slowest[2]} {slowest[3]})")
    print(f"smallest FF/TT {fastest[8]:.3f}  ({fastest[0]} {fastest[2]} {fastest[3]})")
    print(f"late derate  = {slowest[7]:.3f} x {LATE_MARGIN} = {late:.3f}")
    print(f"early derate = {fastest[8]:.3f} x {EARLY_MARGIN} = {early:.3f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LibertyError as error:
        print(f"sram_corner_ratios: error: {error}", file=sys.stderr)
        sys.exit(1)
