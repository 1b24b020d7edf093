"""Holds a placed busselton_mer to its floorplan targets.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py --design build/busselton_mer/9_place.odb \
        --start build/busselton_mer/3_floorplan.odb [--outline base]
The design may also be a DEF, read against the kit's LEFs.
"""

import argparse
import json
import math
import os
import re
import sys

import odb

SIGNAL_LAYERS_KEY = "signal"
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def path_name(name):
    return name.replace("\\", "").replace(".", "/")


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        odb.read_lef(db, os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
        odb.read_lef(db, os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
        for size in ("2048x64", "1024x64", "1024x16", "256x16"):
            odb.read_lef(db, os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef"))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_of(master, dbu):
    return master.getWidth() * master.getHeight() / (dbu * dbu)


def check_outline(block, start, settings, outline):
    dbu = block.getDbUnitsPerMicron()
    start_dbu = start.getDbUnitsPerMicron()
    cells = sum(area_of(i.getMaster(), start_dbu) for i in start.getInsts() if not i.getMaster().isBlock())
    macros = sum(area_of(i.getMaster(), start_dbu) for i in start.getInsts() if i.getMaster().isBlock())
    core = box_um(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    utilization = (cells + macros) / (width * height)
    target = settings["utilization"][outline]
    print(f"core {width:.2f} x {height:.2f} um, starting utilization {utilization:.4f} (target {target})")
    if abs(utilization - target) > 0.005:
        fail(f"starting utilization {utilization:.4f} is not {target}")
    base_area = (cells + macros) / settings["utilization"]["base"]
    base_height = math.ceil(math.sqrt(base_area * settings["aspect"]) / ROW_HEIGHT) * ROW_HEIGHT
    if abs(height - base_height) > 0.01:
        fail(f"core height {height:.2f} um is not the base outline's {base_height:.2f} um")
    if outline == "base" and abs(height / width - settings["aspect"]) > 0.02:
        fail(f"core aspect {height / width:.3f} is not {settings['aspect']}")


def check_macros(block, settings):
    core = box_um(block, block.getCoreArea())
    halo = settings["halo_um"]
    macros = {path_name(i.getName()): i for i in block.getInsts() if i.getMaster().isBlock()}
    listed = [m for row in settings["rows"] for m in row["macros"]] + settings["slot_macros"]["macros"]
    for name in sorted(set(macros) - set(listed)):
        fail(f"macro {name} is not in the floorplan")
    for name in listed:
        if name not in macros:
            fail(f"macro {name} is missing")
    if failures:
        return macros

    boxes = {name: box_um(block, inst.getBBox()) for name, inst in macros.items()}
    for name, inst in macros.items():
        lx, ly, ux, uy = boxes[name]
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
        if lx < core[0] - 1e-6 or ly < core[1] - 1e-6 or ux > core[2] + 1e-6 or uy > core[3] + 1e-6:
            fail(f"macro {name} leaves the core")
        for value in (lx, ly):
            if abs(value / MANUFACTURING_GRID - round(value / MANUFACTURING_GRID)) > 1e-6:
                fail(f"macro {name} is off the manufacturing grid")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail(f"macros {first} and {second} overlap")

    # rows from north to south, columns from west to east, the array flush with the east core edge
    rows = settings["rows"]
    bottoms = []
    for number, row in enumerate(rows, start=1):
        members = row["macros"]
        for name in members:
            if macros[name].getOrient() != row["orient"]:
                fail(f"macro {name} in row {number} is {macros[name].getOrient()}, not {row['orient']}")
        base = boxes[members[0]][1]
        top = boxes[members[0]][3]
        if any(abs(boxes[m][1] - base) > 1e-3 for m in members) and any(abs(boxes[m][3] - top) > ROW_HEIGHT for m in members):
            fail(f"row {number} is aligned on neither edge")
        bottoms.append(base)
        for west, east in zip(members, members[1:]):
            if boxes[west][2] > boxes[east][0]:
                fail(f"row {number}: {west} is not west of {east}")
        if len(members) == 3 and abs(boxes[members[-1]][2] - core[2]) > 1e-3:
            fail(f"row {number} is not flush with the east core edge")
    for column in range(3):
        edges = {round(boxes[row["macros"][column]][0], 3) for row in rows if len(row["macros"]) > column}
        if len(edges) > 1:
            fail(f"column {column + 1} is not aligned: {sorted(edges)}")
    tops = [max(boxes[m][3] for m in row["macros"]) for row in rows]
    for number in range(1, len(rows)):
        if bottoms[number] >= bottoms[number - 1]:
            fail(f"row {number + 1} is not south of row {number}")

    # channels face the pin edges, and back-to-back pairs sit a narrow blocked gap apart
    lowest = [min(boxes[m][1] for m in row["macros"]) for row in rows]
    channel_1 = lowest[0] - tops[1]
    pair_1 = lowest[1] - tops[2]
    channel_2 = lowest[2] - tops[3]
    pair_2 = lowest[3] - tops[4]
    channel_3 = lowest[4] - core[1]
    print(f"channels {channel_1:.1f}, {channel_2:.1f}, {channel_3:.1f} um, pair gaps {pair_1:.2f}, {pair_2:.2f} um")
    for label, width, least in (("channel 1", channel_1, 2 * halo), ("channel 2", channel_2, 2 * halo),
                                ("channel 3", channel_3, halo)):
        if width < least:
            fail(f"{label} is {width:.1f} um, under {least:.1f} um")
    for label, gap in (("rows 2 and 3", pair_1), ("rows 4 and 5", pair_2)):
        if gap < 0 or gap > settings["pair_gap_um"] + ROW_HEIGHT:
            fail(f"the gap between {label} is {gap:.2f} um, not about {settings['pair_gap_um']} um")
    expected = ["R0", "MX", "R0", "MX", "R0"]
    if [row["orient"] for row in rows] != expected:
        fail(f"row orientations {[row['orient'] for row in rows]} do not face the channels")

    # no logic band north of the array
    if core[3] - tops[0] > halo + ROW_HEIGHT:
        fail(f"row 1 ends {core[3] - tops[0]:.1f} um below the core edge, more than the halo")

    # the small macros in row 2's open column, top edges level with the row's
    slot = settings["slot_macros"]
    row = rows[slot["row"]]
    west = boxes[row["macros"][-1]][2]
    for name in slot["macros"]:
        if macros[name].getOrient() != slot["orient"]:
            fail(f"macro {name} is {macros[name].getOrient()}, not {slot['orient']}")
        if boxes[name][0] < west or boxes[name][1] < lowest[slot["row"]] - 1e-3 or abs(boxes[name][3] - tops[slot["row"]]) > ROW_HEIGHT:
            fail(f"macro {name} is not in the open column of row {slot['row'] + 1} with its top edge level")
    return macros


def check_keepouts(block, settings, macros):
    halo = settings["halo_um"]
    zones = []
    for inst in macros.values():
        lx, ly, ux, uy = box_um(block, inst.getBBox())
        zones.append((lx - halo, ly - halo, ux + halo, uy + halo))
    crowded = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        lx, ly, ux, uy = box_um(block, inst.getBBox())
        for zone in zones:
            if lx < zone[2] - 1e-6 and zone[0] < ux - 1e-6 and ly < zone[3] - 1e-6 and zone[1] < uy - 1e-6:
                crowded += 1
                if crowded <= 5:
                    fail(f"cell {inst.getName()} lies inside a macro keep-out")
                break
    if crowded > 5:
        fail(f"{crowded} cells lie inside macro keep-outs in all")


def pin_boxes(block, bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append((box.getTechLayer().getName(), box_um(block, box)))
    return boxes


def port_bits(block, names):
    found = []
    for name in names:
        group = []
        for bterm in block.getBTerms():
            port = bterm.getName().replace("\\", "")
            match = re.fullmatch(re.escape(name) + r"(\[(\d+)\])?", port)
            if match:
                group.append((int(match.group(2) or 0), bterm))
        if not group:
            fail(f"no port {name}")
        found += [bterm for _, bterm in sorted(group, key=lambda entry: -entry[0])]
    return found


def check_pins(block, settings):
    die = box_um(block, block.getDieArea())
    pins = settings["pins"]
    signal_layers = set(settings["layers"][SIGNAL_LAYERS_KEY])
    middle = (die[1] + die[3]) / 2

    def side(box):
        lx, ly, ux, uy = box
        if abs(lx - die[0]) < 1e-6:
            return "west"
        if abs(ux - die[2]) < 1e-6:
            return "east"
        if abs(uy - die[3]) < 1e-6:
            return "north"
        if abs(ly - die[1]) < 1e-6:
            return "south"
        return "inside"

    placed = {}
    for bterm in block.getBTerms():
        name = bterm.getName().replace("\\", "")
        shapes = pin_boxes(block, bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            for layer, _ in shapes:
                if layer != "TopMetal1":
                    fail(f"supply pin {name} has a shape on {layer}")
            if not shapes:
                fail(f"supply net {name} has no pin")
            continue
        if len(shapes) != 1:
            fail(f"port {name} has {len(shapes)} pin shapes")
            continue
        layer, box = shapes[0]
        if layer not in signal_layers:
            fail(f"port {name} is on {layer}")
        placed[name] = (side(box), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    groups = {
        "west_north": ("west", lambda x, y: y > middle, lambda a, b: a[2] > b[2]),
        "west_south": ("west", lambda x, y: y < middle, lambda a, b: a[2] > b[2]),
        "north": ("north", lambda x, y: x - die[0] <= pins["bound_um"], lambda a, b: a[1] < b[1]),
        "south": ("south", lambda x, y: x - die[0] <= pins["bound_um"], lambda a, b: a[1] < b[1]),
    }
    claimed = set()
    for group, (edge, where, ordered) in groups.items():
        bits = [b.getName().replace("\\", "") for b in port_bits(block, pins[group])]
        previous = None
        for name in bits:
            claimed.add(name)
            if name not in placed:
                fail(f"port {name} has no pin")
                continue
            found = placed[name]
            if found[0] != edge:
                fail(f"port {name} is on the {found[0]} edge, not the {edge}")
            elif not where(found[1], found[2]):
                fail(f"port {name} at ({found[1]:.2f}, {found[2]:.2f}) is outside its stretch of the {edge} edge")
            if previous and not ordered(placed[previous], found):
                fail(f"port {name} is out of order after {previous}")
            previous = name
    for name in sorted(set(placed) - claimed):
        fail(f"port {name} is in no pin group (the east edge has none)")


def check_layers(block, settings):
    grid_layers = set(settings["layers"]["grid"]) | {"Metal1"}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if layer not in grid_layers:
                    fail(f"supply net {net.getName()} has a strap on {layer}")
                    break
    # every macro carries Metal5 straps of both supplies
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    for inst in macros:
        lx, ly, ux, uy = inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()
        for net_name in ("VDD", "VSS"):
            net = block.findNet(net_name)
            crossing = 0
            if net is not None:
                for swire in net.getSWires():
                    for box in swire.getWires():
                        if box.isVia() or box.getTechLayer().getName() != "Metal5":
                            continue
                        if box.yMin() >= ly and box.yMax() <= uy and box.xMin() < ux and box.xMax() > lx:
                            crossing += 1
            if crossing == 0:
                fail(f"no Metal5 {net_name} strap crosses {path_name(inst.getName())}")


def check_interface_order(settings):
    path = "doc/interface.rst"
    if not os.path.exists(path):
        print("note: doc/interface.rst is absent, pin order taken from the flow settings alone")
        return
    tables = {}
    title = None
    for line in open(path):
        heading = re.match(r"\.\. list-table::\s*(.*)", line)
        if heading:
            title = heading.group(1).lower()
            tables[title] = []
            continue
        entry = re.match(r"\s+\* - ([a-z_]+)\s*$", line)
        if entry and title is not None:
            tables[title].append(entry.group(1))
    for group, words in (("west_north", ("west edge", "north end")), ("west_south", ("west edge", "south end"))):
        matches = [names for title, names in tables.items() if all(w in title for w in words)]
        if not matches:
            fail(f"doc/interface.rst has no table for the {' '.join(words)} pins")
        elif [n for n in matches[0] if n != "port"] != settings["pins"][group]:
            fail(f"pin order {settings['pins'][group]} differs from doc/interface.rst {matches[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="placed .odb or .def")
    parser.add_argument("--start", required=True, help="floorplan .odb with the scan-inserted cells")
    parser.add_argument("--outline", default=os.environ.get("OUTLINE", "base"), choices=("base", "reduced"))
    parser.add_argument("--settings", default="flow/floorplan.json")
    args = parser.parse_args()

    settings = json.load(open(args.settings))
    block = load(args.design)
    start = load(args.start)

    check_outline(block, start, settings, args.outline)
    macros = check_macros(block, settings)
    if len(macros) == sum(len(r["macros"]) for r in settings["rows"]) + len(settings["slot_macros"]["macros"]):
        check_keepouts(block, settings, macros)
    check_pins(block, settings)
    check_layers(block, settings)
    check_interface_order(settings)

    if failures:
        print(f"floorplan check failed: {len(failures)} problem(s)")
        sys.exit(1)
    print("floorplan check passed")


main()
