# Floorplan and scan checks

import re
import sys

import odb

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 4.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02

SOUTH_PREFIXES = ["smp_", "sto_", "sti_", "flt_"]
SOUTH_OTHERS = ["clk", "rst_n"]
WEST_PREFIXES = ["reg_", "scan_", "cfg_", "test_mode"]
SOUTH_LAYERS = {"M5", "M7"}
WEST_LAYERS = {"M4", "M6"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}

ORIENTATIONS = {
    "fakeram_256x128": {"MY", "R0"},
    "fakeregfile_128x64": {"MY"},
    "fakeram_256x64": {"R0"},
    "fakeregfile_64x64": {"R0"},
}

failures = []


def check(condition, message):
    print(f"  {'ok  ' if condition else 'FAIL'} {message}", flush=True)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py PLACED.odb flow/config.mk")
    odb_path, config_path = sys.argv[1], sys.argv[2]
    settings = read_settings(config_path)
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f"check_floorplan: {odb_path}", flush=True)

    # Die outline
    print("Outline")
    width = die.dx() / dbu
    height = die.dy() / dbu
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE and width > height,
          f"die {width:.2f} x {height:.2f} um is {width / height:.3f}:1 with the long side south")

    # Utilization of the core by cells, taps and macros
    core_area = core.dx() * core.dy()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"):
            cell_area += master.getWidth() * master.getHeight()
    utilization = 100.0 * cell_area / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}% within {UTILIZATION_TOLERANCE:.0f} points of {UTILIZATION:.0f}%")

    # Macro orientation and keep-outs
    print("Macros")
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 7, f"{len(macros)} macros, 7 expected")
    for inst in macros:
        master_name = inst.getMaster().getName()
        expected = ORIENTATIONS.get(master_name)
        check(inst.getOrient() in expected,
              f"{inst.getName()} ({master_name}) is {inst.getOrient()}, {' or '.join(sorted(expected))} expected")
    def inside_keep_out(box):
        return any(box.xMin() < macro.getBBox().xMax() + halo_x and
                   macro.getBBox().xMin() - halo_x < box.xMax() and
                   box.yMin() < macro.getBBox().yMax() + halo_y and
                   macro.getBBox().yMin() - halo_y < box.yMax() for macro in macros)

    # Judge the rows, which carry the keep-outs, and the cells once legalized
    rows = [row for row in block.getRows() if inside_keep_out(row.getBBox())]
    check(not rows, f"no row within {halo_x / dbu:.1f} x {halo_y / dbu:.1f} um of a macro"
          + (f" ({len(rows)} found, such as {rows[0].getName()})" if rows else ""))
    site = block.getRows()[0].getSite()
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legalized = all((inst.getLocation()[0] - core.xMin()) % site.getWidth() == 0 and
                    (inst.getLocation()[1] - core.yMin()) % site.getHeight() == 0 for inst in cells)
    if legalized:
        intruders = [inst.getName() for inst in cells if inside_keep_out(inst.getBBox())]
        check(not intruders, "no legalized cell within the keep-outs"
              + (f" ({len(intruders)} found, such as {intruders[0]})" if intruders else ""))
    else:
        print("  cells are not legalized yet, so the keep-outs are judged by the rows only")

    # Pin sides, layers and order
    print("Pins")
    south_positions = {prefix: [] for prefix in SOUTH_PREFIXES}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            check(False, f"{name} is not placed")
            continue
        shape = pins[0].getBoxes()[0]
        layer = shape.getTechLayer().getName()
        south = any(name.startswith(prefix) for prefix in SOUTH_PREFIXES) or name in SOUTH_OTHERS
        west = any(name.startswith(prefix) for prefix in WEST_PREFIXES)
        if south:
            if shape.yMin() != die.yMin() or layer not in SOUTH_LAYERS:
                check(False, f"{name} is on {layer} at y {shape.yMin() / dbu:.2f}, not on the south edge on M5 or M7")
            for prefix in SOUTH_PREFIXES:
                if name.startswith(prefix):
                    south_positions[prefix].append(shape.xMin())
        elif west:
            if shape.xMin() != die.xMin() or layer not in WEST_LAYERS:
                check(False, f"{name} is on {layer} at x {shape.xMin() / dbu:.2f}, not on the west edge on M4 or M6")
        else:
            check(False, f"{name} belongs to no interface of the floorplan")
    spans = [(prefix, min(xs), max(xs)) for prefix, xs in south_positions.items() if xs]
    in_order = all(spans[i][2] < spans[i + 1][1] for i in range(len(spans) - 1))
    check(len(spans) == len(SOUTH_PREFIXES) and in_order,
          "south interfaces in the order " + ", ".join(prefix for prefix, _, _ in spans))
    check(not [f for f in failures if "edge" in f or "no interface" in f or "not placed" in f],
          "every port on the side of its interface")

    # Routing and supply layers
    print("Layers")
    check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS and settings.get("MAX_ROUTING_LAYER") == "M7",
          f"signal routing from {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    strap_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                # Fill patches are the landing pads of via stacks, not straps
                if not box.isVia() and "DRCFILL" not in str(box.getWireShapeType()):
                    strap_layers.add(box.getTechLayer().getName())
    check(strap_layers and strap_layers <= SUPPLY_LAYERS and "M9" in strap_layers,
          f"supply wires on {' '.join(sorted(strap_layers))}, rails on M1 and M2 and straps on M9, M8 allowed")

    # Scan flip-flops
    print("Scan")
    scan_enable = block.findBTerm("scan_en")
    scan_flops = 0
    plain_flops = []
    unreached = []
    for inst in block.getInsts():
        master_name = inst.getMaster().getName()
        if master_name.startswith("SDF"):
            scan_flops += 1
            enable = inst.findITerm("SE").getNet()
            if not reaches(enable, scan_enable):
                unreached.append(inst.getName())
        elif re.match(r"^(DFF|DHL|DLL|ASYNC)", master_name):
            plain_flops.append(inst.getName())
    check(scan_flops > 0 and not plain_flops,
          f"{scan_flops} scan flip-flops and {len(plain_flops)} others"
          + (f", such as {plain_flops[0]}" if plain_flops else ""))
    check(not unreached, f"every SE pin driven from scan_en ({len(unreached)} not)")

    if failures:
        print(f"check_floorplan: FAILED, {len(failures)} findings")
        sys.exit(1)
    print("check_floorplan: PASSED")


def reaches(net, port):
    # Follow buffers back from the net until a port drives it
    for _ in range(64):
        if net is None or port is None:
            return False
        if any(bterm.getName() == port.getName() for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


main()
