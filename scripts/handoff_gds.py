# GDS outline against the abstract

import re
import sys

import klayout.db as kdb

if len(sys.argv) != 3:
    sys.exit("usage: handoff_gds.py LAYOUT.gds ABSTRACT.lef")
gds, lef = sys.argv[1], sys.argv[2]

# Outline of the abstract
with open(lef) as source:
    text = source.read()
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
size = macro and re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2), re.M)
origin = macro and re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", macro.group(2), re.M)
if not size:
    sys.exit(f"handoff-check: {lef} has no macro with a SIZE FAIL")
name = macro.group(1)
width, height = float(size.group(1)), float(size.group(2))
x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)

# Top cell of the layout
print(f"handoff-check: reading {gds}", flush=True)
layout = kdb.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox() if len(tops) == 1 else None
failures = 0


def check(condition, message):
    global failures
    print(f"  {'ok  ' if condition else 'FAIL'} {message}", flush=True)
    failures += not condition


check(tops == [name], f"top cell {', '.join(tops)} against the abstract's {name}")
if box:
    lef_box = kdb.DBox(x0, y0, x0 + width, y0 + height)
    check(box == lef_box, f"top cell extent {box} against the abstract's {lef_box}")
print(f"handoff-check: gds {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
