"""Standard-cell density by floorplan region.

openroad -python -exit scripts/density_regions.py DATABASE.odb

Regions, found from the placed macros: the west stripe (core west edge to the macro array's west edge
less the halo), each channel (the bands between macro rows that face each other, and the band below the last
row, across the array's width), and the rest of the array (column gaps, the band beside the slot macros, halos). A cell counts in
the region that holds its centre. Density is cell area over the region's area less the macros in it;
filler, tap and end cells are left out. The last column gives the cells that repair added after scan
insertion (named by the flow's prefixes), so the whitespace can be read against the buffers that need it.
"""
import sys

import odb

HALO_UM = 20.0
ADDED = ("wire", "max_length", "fanout", "load_slew", "max_cap", "split", "rebuffer", "clone", "hold",
         "input", "output", "clkbuf", "clkload", "clock_", "axi_root_delay", "delaybuf", "ANTENNA",
         "sram_pin_drive")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    if not macros:
        sys.exit("no macros placed")
    boxes = [m.getBBox() for m in macros]
    array_x0 = min(b.xMin() for b in boxes) / dbu
    halo = HALO_UM
    # macro rows by their vertical extent, north to south
    rows = []
    for b in sorted(boxes, key=lambda b: -b.yMax()):
        y0, y1 = b.yMin() / dbu, b.yMax() / dbu
        for row in rows:
            if y0 < row[1] and y1 > row[0]:
                row[0], row[1] = min(row[0], y0), max(row[1], y1)
                break
        else:
            rows.append([y0, y1])
    rows.sort(key=lambda r: -r[1])
    cx0, cy0, cx1, cy1 = core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu
    regions = [("west stripe", (cx0, cy0, array_x0 - halo, cy1))]
    # channels: gaps between consecutive rows wider than two halos
    number = 0
    for upper, lower in zip(rows, rows[1:]):
        if upper[0] - lower[1] > 2 * halo + 1:
            number += 1
            regions.append((f"channel {number}", (array_x0 - halo, lower[1] + halo, cx1, upper[0] - halo)))
    # the band below the last row, when wide enough, is the last channel
    if rows[-1][0] - cy0 > 2 * halo + 1:
        number += 1
        regions.append((f"channel {number}", (array_x0 - halo, cy0, cx1, rows[-1][0] - halo)))
    regions.append(("rest of the array", None))

    def region_of(x, y):
        for name, box in regions[:-1]:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return name
        return regions[-1][0]

    def overlap(box, b):
        w = min(box[2], b.xMax() / dbu) - max(box[0], b.xMin() / dbu)
        h = min(box[3], b.yMax() / dbu) - max(box[1], b.yMin() / dbu)
        return max(w, 0) * max(h, 0)

    stats = {name: [0.0, 0, 0] for name, _ in regions}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "ENDCAP", "CORE_WELLTAP") \
                or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        b = inst.getBBox()
        name = region_of((b.xMin() + b.xMax()) / 2 / dbu, (b.yMin() + b.yMax()) / 2 / dbu)
        stats[name][0] += master.getWidth() * master.getHeight() / dbu / dbu
        stats[name][1] += 1
        if inst.getName().startswith(ADDED):
            stats[name][2] += 1
    core_area = (cx1 - cx0) * (cy1 - cy0)
    macro_area = sum((b.xMax() - b.xMin()) * (b.yMax() - b.yMin()) for b in boxes) / dbu / dbu
    print(f"{sys.argv[1]}: core {cx1 - cx0:.1f} x {cy1 - cy0:.1f} um, macro array from x = {array_x0:.1f} um, "
          f"{len(rows)} macro rows")
    print(f"{'region':20s} {'area um2':>12s} {'cells':>7s} {'cell area':>10s} {'density':>8s} {'added cells':>11s}")
    known = 0.0
    for name, box in regions:
        if box is None:
            continue
        area = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, b) for b in boxes)
        known += area
        cell_area, cells, added = stats[name]
        print(f"{name:20s} {area:12.0f} {cells:7d} {cell_area:10.0f} {cell_area / area:8.1%} {added:11d}")
    rest = core_area - macro_area - known
    cell_area, cells, added = stats[regions[-1][0]]
    print(f"{'rest of the array':20s} {rest:12.0f} {cells:7d} {cell_area:10.0f} {cell_area / rest:8.1%} {added:11d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
