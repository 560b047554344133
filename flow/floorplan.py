# Macro and pin placement

import argparse
import re
import sys

import odb

# Interfaces in their order along the south edge, from west to east, as
# fractions of the die width
SOUTH = [
    ("smp_", 0.03, 0.19),
    ("sto_", 0.24, 0.52),
    ("sti_", 0.54, 0.82),
    ("flt_", 0.85, 0.98),
]

# Clock and reset of the core, between the sample input and the statistics
# output, where the window former and the array meet
SOUTH_SINGLE = [("clk", 0.215), ("rst_n", 0.225)]

# West edge groups, from south to north, as fractions of the die height
WEST = [
    ("scan_", 0.42, 0.60),
    ("test_mode", 0.61, 0.61),
    ("cfg_", 0.63, 0.65),
    ("reg_", 0.67, 0.97),
]

# Handshake signals go ahead of the data in each interface
SUFFIX_ORDER = ["valid", "tvalid", "ready", "tready", "req", "we", "ack",
                "en", "addr", "data", "tdata", "wdata", "rdata", "in", "out",
                "last", "tlast"]

# Sizes in microns
EAST_CHANNEL = 8.0
PAIR_CHANNEL = 20.0
MACRO_GAP = 4.0
LINE_BUFFER_HEIGHT = 0.16


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("tcl")
    return parser.parse_args()


def log(message):
    print(f"floorplan.py: {message}", flush=True)


def port_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    base = match.group(1)
    bit = int(match.group(2)) if match.group(2) else 0
    suffix = base.split("_")[-1]
    rank = SUFFIX_ORDER.index(suffix) if suffix in SUFFIX_ORDER else len(SUFFIX_ORDER)
    return (rank, base, bit)


def track_positions(block, layer_name, vertical):
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == layer_name:
            return sorted(grid.getGridX() if vertical else grid.getGridY())
    sys.exit(f"floorplan.py: no tracks on {layer_name}")


def spread(names, start, end, layers, tracks, used):
    # Give each pin the free track nearest its even share of the span
    placed = []
    step = (end - start) / max(len(names), 1)
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        target = start + (index + 0.5) * step
        candidates = [t for t in tracks[layer] if t not in used[layer]]
        position = min(candidates, key=lambda t: abs(t - target))
        used[layer].add(position)
        placed.append((name, layer, position))
    return placed


def main():
    arguments = parse_arguments()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    die = block.getDieArea()
    core = block.getCoreArea()
    die_width = die.xMax() - die.xMin()
    die_height = die.yMax() - die.yMin()
    log(f"die {die_width / dbu:.2f} x {die_height / dbu:.2f} um, "
        f"core {core.xMin() / dbu:.2f} {core.yMin() / dbu:.2f} "
        f"{core.xMax() / dbu:.2f} {core.yMax() / dbu:.2f} um")

    lines = [
        "# Macro and pin placement written by flow/floorplan.py",
        "",
        "# Place a macro by the lower-left corner of its outline and fix it",
        "proc place_sram {name x y orientation} {",
        "  set inst [[ord::get_db_block] findInst $name]",
        "  $inst setOrient $orientation",
        "  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]",
        "  $inst setPlacementStatus FIRM",
        "}",
        "",
    ]

    # Find the macros by master
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.setdefault(master.getName(), []).append(inst)
    for name in macros:
        macros[name].sort(key=lambda inst: inst.getName())
        log(f"{name}: {', '.join(inst.getName() for inst in macros[name])}")

    def size(master_name):
        master = db.findMaster(master_name)
        return master.getWidth(), master.getHeight()

    def snap(value, pitch, offset=0.0):
        step = int(round(pitch * dbu))
        base = int(round(offset * dbu))
        return base + ((value - base) // step) * step

    def place(inst, x, y, orientation):
        # Keep every macro edge on the site grid, so that the row segments
        # beside it stay aligned, and put its M4 pins on tracks by a y on
        # 2.16 um
        x = core.xMin() + snap(x - core.xMin(), 0.054)
        y = core.yMin() + snap(y - core.yMin(), 0.27)
        y = snap(y, 2.16)
        lines.append(f"place_sram {{{inst.getName()}}} {x / dbu:.3f} {y / dbu:.3f} {orientation}")

    east_channel = int(EAST_CHANNEL * dbu)
    gap = int(MACRO_GAP * dbu)

    # Place the cost and working memories on the east edge, pins facing west
    lines.append("# Cost and working memories, east edge, pins west")
    east_width = 0
    top = core.yMax()
    for master_name in ["fakeram_256x64", "fakeregfile_64x64"]:
        for inst in macros.get(master_name, []):
            width, height = size(master_name)
            top -= height
            place(inst, core.xMax() - width, top, "R0")
            top -= gap
            east_width = max(east_width, width)
    lines.append("")

    # Place the region SRAMs upright along the north edge in two pairs, one
    # pair a bank, each pair's pins facing each other across a channel. The
    # router finds no access point on some pins of a turned 256x128 macro
    # (DRT-0073), so these macros stay upright.
    lines.append("# Region SRAMs, two facing pairs on the north edge")
    regions = macros.get("fakeram_256x128", [])
    width, height = size("fakeram_256x128")
    pair_channel = int(PAIR_CHANNEL * dbu)
    right = core.xMax() - east_width - east_channel
    y = core.yMax() - height
    for pair in reversed(range((len(regions) + 1) // 2)):
        members = regions[2 * pair:2 * pair + 2]
        for index, inst in reversed(list(enumerate(members))):
            right -= width
            place(inst, right, y, "MY" if index == 0 else "R0")
            right -= pair_channel if index == 1 else gap
    lines.append("")

    # Place the line buffer on the west edge near the sample input, mirrored
    # so that its pins face east
    lines.append("# Line buffer, west edge, pins east")
    for inst in macros.get("fakeregfile_128x64", []):
        y = core.yMin() + int(LINE_BUFFER_HEIGHT * (core.yMax() - core.yMin()))
        place(inst, core.xMin(), y, "MY")
    lines.append("")

    # Find the ports by prefix
    ports = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")]
    tracks = {layer: track_positions(block, layer, layer in ("M5", "M7"))
              for layer in ("M4", "M5", "M6", "M7")}
    used = {layer: set() for layer in tracks}
    placed_south = []
    placed_west = []
    claimed = set()

    def group(prefix):
        names = [name for name in ports if name.startswith(prefix) and name not in claimed]
        claimed.update(names)
        return sorted(names, key=port_key)

    for name, fraction in SOUTH_SINGLE:
        placed_south += spread(group(name), die.xMin() + fraction * die_width,
                               die.xMin() + fraction * die_width, ["M5"], tracks, used)
    for prefix, start, end in SOUTH:
        names = group(prefix)
        log(f"south {prefix}: {len(names)} pins")
        placed_south += spread(names, die.xMin() + start * die_width,
                               die.xMin() + end * die_width, ["M5", "M7"], tracks, used)
    for prefix, start, end in WEST:
        names = group(prefix)
        log(f"west {prefix}: {len(names)} pins")
        placed_west += spread(names, die.yMin() + start * die_height,
                              die.yMin() + end * die_height, ["M4", "M6"], tracks, used)

    left_over = [name for name in ports if name not in claimed]
    if left_over:
        log(f"{len(left_over)} ports left to the pin placer, such as {' '.join(left_over[:4])}")

    lines.append("# South edge pins, vertical layers")
    for name, layer, x in placed_south:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{x / dbu:.3f} {die.yMin() / dbu:.3f}}} -force_to_die_boundary")
    lines.append("")
    lines.append("# West edge pins, horizontal layers")
    for name, layer, y in placed_west:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{die.xMin() / dbu:.3f} {y / dbu:.3f}}} -force_to_die_boundary")

    # Rewrite the file only when it changes, so that make reruns no stage needlessly
    text = "\n".join(lines) + "\n"
    try:
        with open(arguments.tcl) as existing:
            if existing.read() == text:
                log(f"{arguments.tcl} is unchanged")
                return
    except FileNotFoundError:
        pass
    with open(arguments.tcl, "w") as output:
        output.write(text)
    log(f"wrote {len(placed_south) + len(placed_west)} pins and "
        f"{sum(len(v) for v in macros.values())} macros to {arguments.tcl}")


main()
