#!/usr/bin/env python3
"""Detailed-route violations binned by rule, layer, unit and place."""
import collections
import re
import sys

import odb

# Read the routed or global-routed database for macros, straps and pins
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.xMax() / dbu, die.yMax() / dbu

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((inst.getName(), box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))

straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "M9":
                straps.append((wire.xMin() / dbu, wire.xMax() / dbu))

# Parse the report
pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
violations = []
kind = sources = None
with open(sys.argv[2]) as report:
    for line in report:
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("srcs:"):
            sources = line.split()[1:]
        elif line.startswith("bbox"):
            match = pattern.search(line)
            if not match or kind is None:
                sys.exit(f"drt_bins: unparsed line: {line}")
            x0, y0, x1, y1 = map(float, match.groups()[:4])
            violations.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2, sources or []))
            kind = sources = None
if not violations:
    sys.exit("drt_bins: no violation read")
print(f"drt_bins: {len(violations)} violations, {len(macros)} macros, {len(straps)} M9 straps")


def place_of(x, y):
    for name, mx0, my0, mx1, my1 in macros:
        if mx0 - 2.0 <= x <= mx1 + 2.0 and my0 - 2.0 <= y <= my1 + 2.0:
            return "at an SRAM (2 um)"
    if y < 3.0 or x < 3.0 or x > width - 3.0 or y > height - 3.0:
        return "edge (3 um)"
    for sx0, sx1 in straps:
        if sx0 - 0.3 <= x <= sx1 + 0.3:
            return "under an M9 strap"
    return "elsewhere"


def unit_of(sources):
    units = set()
    for source in sources:
        name = source.split(":", 1)[-1].replace("\\", "")
        if name in ("VDD", "VSS"):
            units.add("supply")
        elif "/" in name:
            units.add(name.split("/")[0])
        else:
            units.add("top")
    return "+".join(sorted(units)) or "none"


# Strap share of the area, to compare the strap bin with
strap_width = sum(sx1 - sx0 + 0.6 for sx0, sx1 in straps)
print(f"drt_bins: M9 straps with 0.3 um each side cover {100.0 * strap_width / width:.1f}% of the width")

for title, key in (
    ("rule and layer", lambda v: f"{v[0]} {v[1]}"),
    ("layer", lambda v: v[1]),
    ("place", lambda v: place_of(v[2], v[3])),
    ("unit", lambda v: unit_of(v[4])),
    ("10 um tile", lambda v: f"({int(v[2] // 10) * 10}, {int(v[3] // 10) * 10})"),
):
    counts = collections.Counter(key(v) for v in violations)
    print(f"\nby {title}")
    for name, count in counts.most_common(15):
        print(f"  {count:7d}  {100.0 * count / len(violations):5.1f}%  {name}")
