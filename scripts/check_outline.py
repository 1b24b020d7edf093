"""Holds the reduced outline of busselton_mer to the base outline it was cut from.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/check_outline.py --design build/busselton_mer_reduced/7_legal.odb \
        --base build/busselton_mer/7_global_place.odb
"""

import argparse
import json
import os
import sys

import odb

failures = []
kinds = {}


def fail(message, kind=None):
    failures.append(message)
    kinds[kind] = kinds.get(kind, 0) + 1
    if kind is None or kinds[kind] <= 10:
        print(f"FAIL: {message}")


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        sys.exit(f"FAIL: {path} holds no design")
    return db.getChip().getBlock()


def box_um(block, box):
    dbu = block.getDbUnitsPerMicron()
    return tuple(round(v / dbu, 3) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def signal_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box_um(block, box)))
        pins[bterm.getName().replace("\\", "")] = sorted(shapes)
    return pins


def check_size(block, base, utilization):
    # starting area: the base's scan-inserted, stitched cells and the macros, before any repair buffer
    dbu = base.getDbUnitsPerMicron()
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in base.getInsts()) / (dbu * dbu)
    core = box_um(block, block.getCoreArea())
    base_core = box_um(base, base.getCoreArea())
    die = box_um(block, block.getDieArea())
    base_die = box_um(base, base.getDieArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    base_height = base_core[3] - base_core[1]
    start = area / (width * height)
    base_start = area / ((base_core[2] - base_core[0]) * base_height)
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {width:.2f} x {height:.2f} um, "
          f"starting utilization {100 * start:.2f}% (base {100 * base_start:.2f}%)")
    if abs(start - utilization) > 0.001:
        fail(f"starting utilization {100 * start:.2f}% is not {100 * utilization:.0f}%")
    if abs(height - base_height) > 1e-3:
        fail(f"core height {height:.2f} um is not the base's {base_height:.2f} um")
    for label, index in (("west", 0), ("south", 1), ("north", 3)):
        if abs(die[index] - base_die[index]) > 1e-3 or abs(core[index] - base_core[index]) > 1e-3:
            fail(f"the {label} die or core edge moved from the base's")
    return die


def check_pins(block, base, die):
    pins = signal_pins(block)
    base_pins = signal_pins(base)
    if not base_pins:
        fail("the base has no signal ports")
    for name in sorted(set(base_pins) - set(pins)):
        fail(f"port {name} of the base is missing")
    for name in sorted(set(pins) - set(base_pins)):
        fail(f"port {name} is not in the base")
    kept = 0
    for name in sorted(set(pins) & set(base_pins)):
        if not pins[name]:
            fail(f"port {name} has no pin", "missing")
        elif pins[name] != base_pins[name]:
            fail(f"port {name} is at {pins[name]}, the base's is at {base_pins[name]}", "moved")
        else:
            kept += 1

    # north and south pins within the western two thirds, none on the east edge
    limit = die[0] + 2 * (die[2] - die[0]) / 3
    counts = {"west": 0, "north": 0, "south": 0, "east": 0}
    for name, shapes in sorted(pins.items()):
        for layer, (lx, ly, ux, uy) in shapes:
            if ux >= die[2] - 1e-3:
                counts["east"] += 1
                fail(f"port {name} on {layer} reaches the east edge at {ux:.2f} um", "east")
            elif lx < die[0] - 1e-3 or ly < die[1] - 1e-3 or uy > die[3] + 1e-3:
                fail(f"port {name} on {layer} lies outside the die", "outside")
            elif abs(lx - die[0]) < 1e-3:
                counts["west"] += 1
            elif abs(uy - die[3]) < 1e-3 or abs(ly - die[1]) < 1e-3:
                counts["north" if abs(uy - die[3]) < 1e-3 else "south"] += 1
                if ux > limit:
                    fail(f"port {name} reaches {ux:.2f} um, beyond the western two thirds ({limit:.2f} um)", "far")
            else:
                fail(f"port {name} on {layer} is on no die edge", "inside")
    print(f"pins: {counts['west']} west, {counts['north']} north, {counts['south']} south, {counts['east']} east; "
          f"{kept} of {len(base_pins)} at the base's coordinates; north and south limit {limit:.2f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="placed .odb of the reduced outline")
    parser.add_argument("--base", required=True, help="the base outline's .odb after scan stitching")
    parser.add_argument("--settings", default="flow/floorplan.json")
    args = parser.parse_args()

    utilization = json.load(open(args.settings))["utilization"]["reduced"]
    block = load(args.design)
    base = load(args.base)

    die = check_size(block, base, utilization)
    check_pins(block, base, die)

    if failures:
        for kind, count in sorted((k, c) for k, c in kinds.items() if k and c > 10):
            print(f"FAIL: {count} ports in all ({kind}), the first 10 shown")
        print(f"outline check failed: {len(failures)} problem(s)")
        sys.exit(1)
    print("outline check passed")


main()
