#!/usr/bin/env python3
"""Repeater distance and repeated-wire delay for each routing layer at the slow corner.

A stage is one buffer driving a wire of length L into the next buffer's input. The buffer's delay and
output transition are read from the kit's slow Liberty tables (bilinear in input transition and load,
the mean of the rise and fall arcs); the wire adds its Elmore delay r*L*(c*L/2 + Cin), and its own
slew, ln(9) times that delay, is added in quadrature to the driver's output transition. The input
transition of each stage is that of the stage before, iterated to its steady value.

For each layer and buffer the script gives:
  - the length that makes the delay per millimetre least (the delay-optimal repeater distance),
  - the delay per millimetre there (the repeated-wire delay used by the clock plan's latency floor),
  - the longest length whose delay per millimetre stays within 5% of the least (the minimum is flat,
    and a longer distance saves buffers for little delay),
  - the length at which the transition at the next input reaches the Liberty limit less the flow's
    10% slew margin.
The repeater distance is the smaller of the last two.

Wire values are the platform's layer resistance and capacitance (the file the flow reads for its
estimates), with the capacitance scaled by 1.12 as the flow's slow corner does.

Usage: repeater_distance.py [--liberty FILE] [--rc FILE] [--check] [--distance WIRE BUFFER]
--check exits 1 when a layer's figures cannot be derived (missing table, no minimum in range).
"""
import argparse
import math
import os
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
BUFFERS = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
SLOW_CAP_SCALE = 1.12
SLEW_MARGIN = 0.10
FLAT = 0.05


def cell_block(text, name):
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
    if not start:
        raise SystemExit(f"cell {name} not found in the Liberty")
    depth, i = 1, start.end()
    while depth:
        c = text[i]
        depth += (c == "{") - (c == "}")
        i += 1
    return text[start.end():i]


def table(block, kind):
    m = re.search(kind + r'\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                  r'\s*values\s*\((.*?)\);', block, re.S)
    if not m:
        raise SystemExit(f"table {kind} not found")
    i1 = [float(v) for v in m.group(1).split(",")]
    i2 = [float(v) for v in m.group(2).split(",")]
    rows = [[float(v) for v in r.split(",")] for r in re.findall(r'"([^"]+)"', m.group(3))]
    if len(rows) != len(i1) or any(len(r) != len(i2) for r in rows):
        raise SystemExit(f"table {kind} malformed")
    return i1, i2, rows


def lookup(tab, x, y):
    i1, i2, rows = tab

    def bracket(axis, v):
        for k in range(len(axis) - 2):
            if v < axis[k + 1]:
                return k
        return len(axis) - 2
    a, b = bracket(i1, x), bracket(i2, y)
    tx = (x - i1[a]) / (i1[a + 1] - i1[a])
    ty = (y - i2[b]) / (i2[b + 1] - i2[b])
    v00, v01 = rows[a][b], rows[a][b + 1]
    v10, v11 = rows[a + 1][b], rows[a + 1][b + 1]
    return (v00 * (1 - tx) * (1 - ty) + v01 * (1 - tx) * ty + v10 * tx * (1 - ty) + v11 * tx * ty)


class Buffer:
    def __init__(self, text, name):
        block = cell_block(text, name)
        self.name = name
        self.delay = [table(block, "cell_rise"), table(block, "cell_fall")]
        self.trans = [table(block, "rise_transition"), table(block, "fall_transition")]
        m = re.search(r'pin\s*\(\s*"?A"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.]+)', block, re.S)
        self.cin = float(m.group(1))
        m = re.search(r'pin\s*\(\s*"?A"?\s*\)\s*\{[^}]*?max_transition\s*:\s*([0-9.]+)', block, re.S)
        self.max_transition = float(m.group(1)) if m else None

    def stage(self, length_um, r, c, slew_in):
        load = c * length_um + self.cin
        d = sum(lookup(t, slew_in, load) for t in self.delay) / 2
        s = sum(lookup(t, slew_in, load) for t in self.trans) / 2
        wire = r * length_um * (c * length_um / 2 + self.cin)
        return d + wire, math.hypot(s, math.log(9) * wire)

    def steady(self, length_um, r, c):
        slew = 0.1
        for _ in range(50):
            delay, new = self.stage(length_um, r, c, slew)
            if abs(new - slew) < 1e-6:
                break
            slew = new
        return delay, slew


def layer_rc(rc_file):
    values = {}
    for line in open(rc_file):
        m = re.match(r'\s*set_layer_rc\s+(?:-corner\s+\S+\s+)?-layer\s+(\S+)\s+-resistance\s+(\S+)\s+'
                     r'-capacitance\s+(\S+)', line)
        if m:
            values[m.group(1)] = (float(m.group(2)), float(m.group(3)))
        m = re.match(r'\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)', line)
        if m:
            values[m.group(1) + " estimate"] = (float(m.group(2)), float(m.group(3)))
    return values


def derive(buf, r, c, limit):
    best = None
    slew_length = None
    for length in range(20, 6001, 10):
        delay, slew = buf.steady(length, r, c)
        per_mm = delay / length * 1000.0
        if best is None or per_mm < best[1]:
            best = (length, per_mm, slew)
        if slew_length is None and slew > limit * (1 - SLEW_MARGIN):
            slew_length = length - 10
    if best is None or best[0] >= 6000:
        return None
    # the minimum is flat: the longest length whose delay per millimetre stays within FLAT of the least
    flat_length = best[0]
    for length in range(best[0], 6001, 10):
        delay, slew = buf.steady(length, r, c)
        if delay / length * 1000.0 > best[1] * (1 + FLAT):
            break
        flat_length = length
    distance = min(flat_length, slew_length) if slew_length else flat_length
    return {"optimum": best[0], "per_mm": best[1], "slew_at_optimum": best[2], "flat_length": flat_length,
            "slew_length": slew_length, "distance": distance}


CLOCK_SLEW_BAR = 0.150
CLOCK_WIRE = "Metal4"
CLOCK_BUFFER = "sg13g2_buf_16"


def clock_distance(typical_text, rc):
    """The clock trunk's repeater distance: the longest wire on Metal4 (the trunk layer with the higher
    resistance) between two sg13g2_buf_16 whose steady transition at typical, where sign-off judges clock
    slew (150 ps), stays within two thirds of that bar, the margin that the flow keeps on the SRAM pins'
    limits for the growth from estimates to routed wires. Typical Liberty, nominal capacitance."""
    if CLOCK_WIRE not in rc:
        return None
    r, c = rc[CLOCK_WIRE]
    buf = Buffer(typical_text, CLOCK_BUFFER)
    best = None
    for length in range(100, 3001, 10):
        delay, slew = buf.steady(length, r, c)
        if slew > CLOCK_SLEW_BAR * 2 / 3:
            break
        best = length
    return best


def main():
    kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    ap = argparse.ArgumentParser()
    ap.add_argument("--liberty", default=kit + "/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    ap.add_argument("--rc", default=flow + "/platforms/ihp-sg13g2/setRC.tcl")
    ap.add_argument("--check", action="store_true")
    ap.add_argument("--clock-distance", action="store_true",
                    help="print only the clock trunk's repeater distance in um (see clock_distance)")
    ap.add_argument("--typical", default=kit + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    ap.add_argument("--distance", nargs=2, metavar=("WIRE", "BUFFER"),
                    help="print only the repeater distance in um for one wire (layer name) and buffer")
    args = ap.parse_args()
    text = open(args.liberty).read()
    rc = layer_rc(args.rc)
    if args.clock_distance:
        length = clock_distance(open(args.typical).read(), rc)
        if length is None:
            print("no clock repeater distance", file=sys.stderr)
            return 1
        print(length)
        return 0
    if args.distance:
        key, name = args.distance
        if key not in rc:
            print(f"no wire values for {key}", file=sys.stderr)
            return 1
        r, c = rc[key]
        limit = float(re.search(r'default_max_transition\s*:\s*([0-9.]+)', text).group(1))
        out = derive(Buffer(text, name), r, c * SLOW_CAP_SCALE, limit)
        if out is None:
            print(f"no repeater distance for {key} {name}", file=sys.stderr)
            return 1
        print(out["distance"])
        return 0
    rows = [k for k in LAYERS + ["signal estimate", "clock estimate"]]
    missing = [k for k in rows if k not in rc]
    if missing:
        print("missing wire values: " + ", ".join(missing))
        return 1
    limit = float(re.search(r'default_max_transition\s*:\s*([0-9.]+)', text).group(1))
    print(f"slow corner, capacitance x{SLOW_CAP_SCALE}, transition limit {limit} ns less {SLEW_MARGIN:.0%}")
    print(f"{'wire':16s} {'buffer':14s} {'r kohm/um':>10s} {'c fF/um':>8s} {'optimum um':>10s} "
          f"{'ns/mm':>6s} {'slew ns':>7s} {'+5% um':>7s} {'slew-limit um':>13s} {'distance um':>11s}")
    failed = False
    for key in rows:
        r, c = rc[key]
        c *= SLOW_CAP_SCALE
        for name in BUFFERS:
            out = derive(Buffer(text, name), r, c, limit)
            if out is None:
                print(f"{key:16s} {name:14s} no minimum in range")
                failed = True
                continue
            sl = out["slew_length"] if out["slew_length"] else "> 6000"
            print(f"{key:16s} {name:14s} {r:10.3e} {c * 1000:8.4f} {out['optimum']:10d} "
                  f"{out['per_mm']:6.3f} {out['slew_at_optimum']:7.3f} {out['flat_length']:7d} {str(sl):>13s} {out['distance']:11d}")
    return 1 if (failed and args.check) else 0


if __name__ == "__main__":
    sys.exit(main())
