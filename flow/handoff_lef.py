import argparse
import collections
import re
import sys

import odb

OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"


def area_entries(entries):
    return sum(area for area, _ in entries)


# gate and diffusion area of the cells on each signal port, and the port net's own wire by layer
def antenna_lines(block):
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        gate = 0.0
        diffusion = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.hasDefaultAntennaModel():
                gate += area_entries(mterm.getDefaultAntennaModel().getGateArea())
            diffusion += area_entries(mterm.getDiffArea())
        metal = collections.Counter()
        wire = net.getWire()
        if wire:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                segment = odb.dbWirePathShape()
                while paths.getNextShape(segment):
                    shape = segment.shape
                    if not shape.isVia():
                        metal[shape.getTechLayer().getName()] += shape.getDX() * shape.getDY() / (dbu * dbu)
        lines = [f"    ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer} ;" for layer in sorted(metal)]
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        if gate > 0:
            lines += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {gate:.4f} ;"]
        found[bterm.getName().replace("\\", "")] = lines
    return found


# every TopMetal1 shape must be a supply pin, since that layer gets no obstruction
def check_supply_layer(block):
    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            pins += [box for box in bpin.getBoxes() if box.getTechLayer().getName() == SUPPLY_LAYER]
    problems = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != SUPPLY_LAYER:
                    continue
                if not any(pin.xMin() <= box.xMin() and pin.yMin() <= box.yMin() and box.xMax() <= pin.xMax()
                           and box.yMax() <= pin.yMax() for pin in pins):
                    problems.append(f"{net.getName()} has a {SUPPLY_LAYER} shape outside its pins at "
                                    f"({box.xMin()}, {box.yMin()})")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Trim the tool's abstract and add the ports' antenna areas")
    parser.add_argument("--database", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    problems = check_supply_layer(block)
    antennas = antenna_lines(block)

    lines = []
    pin = None
    obstruction = False
    obstructed = []
    keep = True
    for line in open(args.abstract).read().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["OBS"]:
            obstruction = True
        elif obstruction and words[:1] == ["END"]:
            obstruction = False
            keep = True
        if obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
            keep = layer != SUPPLY_LAYER
            if keep:
                obstructed.append(layer)
                if layer not in OBSTRUCTED:
                    problems.append(f"the abstract obstructs {layer}")
        if keep:
            lines.append(line)
        if pin and words[:2] == ["USE", "SIGNAL"]:
            if pin not in antennas:
                problems.append(f"pin {pin} is not a port of the database")
            lines += antennas.pop(pin, [])

    if sorted(obstructed) != sorted(OBSTRUCTED):
        problems.append(f"obstructions on {' '.join(obstructed)}, not on {' '.join(OBSTRUCTED)}")
    for name in sorted(antennas):
        problems.append(f"port {name} has no signal pin in the abstract")
    if not re.search(r"^\s*USE (POWER|GROUND) ;", "\n".join(lines), re.MULTILINE):
        problems.append("the abstract has no supply pin")
    for problem in problems:
        print(f"ERROR: {problem}")
    if problems:
        sys.exit(1)
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
