"""Cells added after scan insertion, by cause, with the long-wire buffers by the bus they serve.

openroad -python -exit scripts/added_cells.py START.odb FINAL.odb
"""
import collections
import re
import sys

import odb

CAUSES = (
    ("long wires", ("wire", "max_length")),
    ("fanout limit", ("fanout",)),
    ("slew and capacitance", ("load_slew", "max_cap", "split")),
    ("timing repair", ("rebuffer", "clone")),
    ("hold", ("hold",)),
    ("ports", ("input", "output")),
    ("clock tree", ("clkbuf", "clkload", "clock_", "axi_root_delay", "delaybuf")),
    ("antenna diodes", ("ANTENNA",)),
    ("SRAM pin buffers", ("sram_pin_drive",)),
)
REPAIR = tuple(prefix for cause, prefixes in CAUSES if cause not in ("clock tree", "antenna diodes", "SRAM pin buffers") for prefix in prefixes)


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"cannot read {path}")
    return db.getChip().getBlock()


def area(master):
    return master.getWidth() * master.getHeight() / 1e6


def cause(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    for label, prefixes in CAUSES:
        if name.startswith(prefixes):
            return label
    return None


def drives_macro(inst):
    output = inst.getFirstOutput()
    net = output.getNet() if output else None
    return net is not None and any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms())


def source_bus(inst):
    # walk back through repair buffers to the net that the design itself drives
    seen = set()
    while inst is not None and inst.getName().startswith(REPAIR) and inst.getName() not in seen:
        seen.add(inst.getName())
        net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
        if net is None:
            return "unconnected"
        driver = net.getFirstOutput()
        if driver is None:
            return re.sub(r"\[\d+\]$", "", net.getName())
        inst = driver.getInst()
    if inst is None:
        return "port"
    output = inst.getFirstOutput()
    net = output.getNet() if output else None
    return re.sub(r"\\?\[\d+\\?\]", "", net.getName()) if net else "unconnected"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start, final = load(sys.argv[1]), load(sys.argv[2])
    original = {inst.getName(): inst.getMaster().getName() for inst in start.getInsts()}
    counts, areas, buses = collections.Counter(), collections.Counter(), collections.Counter()
    resized, resized_area, unknown = 0, 0.0, collections.Counter()
    at_macros = collections.Counter()
    for inst in final.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER" or master.getName().startswith("sg13g2_fill"):
            continue
        name = inst.getName()
        if name in original:
            if original[name] != master.getName():
                resized += 1
                resized_area += area(master)
            continue
        label = cause(inst)
        if label is None:
            unknown[re.sub(r"\d+", "#", name)[:40]] += 1
            label = "other"
        counts[label] += 1
        areas[label] += area(master)
        if label in ("hold", "SRAM pin buffers") and drives_macro(inst):
            at_macros[label] += 1
        if label == "long wires":
            buses[source_bus(inst)] += 1
    start_area = sum(area(i.getMaster()) for i in start.getInsts()
                     if not i.getMaster().isBlock() and i.getMaster().getType() != "CORE_SPACER")
    print(f"scan-inserted cells: {len(original)} instances, {start_area:,.0f} um2 (macros included in the count)")
    print(f"{'cause':24s} {'cells':>7s} {'area um2':>10s}")
    for label in [c for c, _ in CAUSES] + ["tie cells", "other"]:
        if counts[label]:
            print(f"{label:24s} {counts[label]:7d} {areas[label]:10.0f}")
    print(f"{'total added':24s} {sum(counts.values()):7d} {sum(areas.values()):10.0f}")
    for label in ("hold", "SRAM pin buffers"):
        print(f"{label} driving an SRAM pin: {at_macros[label]}")
    print(f"resized original cells: {resized} (their area now {resized_area:,.0f} um2)")
    print("long-wire buffers by the bus they serve (top 15):")
    for bus, number in buses.most_common(15):
        print(f"  {bus:50s} {number:5d}")
    if unknown:
        print("added cells of no known cause (top 10):")
        for name, number in unknown.most_common(10):
            print(f"  {name:50s} {number:5d}")


main()
