"""Least clock insertion delay that the outline allows, at the slow corner.

openroad -python -exit scripts/latency_floor.py PLACED.odb [CLOCK]

A balanced tree brings every register to the arrival of the farthest, so the least mean insertion delay
is that of the farthest register: the route from the clock pin to it, repeated at the best distance on
the tree's trunk layers (Metal4 vertical, Metal5 horizontal, as the clock estimate takes them), then the
stages that every gated register has below the trunk: the clock gate, the root of its subtree and a leaf.
The repeated-wire delay per mm comes from scripts/repeater_distance.py (the kit's slow Liberty and the
platform's layer values, capacitance x1.12). Stage delays below the trunk are read from the same Liberty:
  gate   sg13g2_slgcp_1 CLK->GCLK driving a sg13g2_buf_16 input and 50 um of wire
  root   sg13g2_buf_16 driving eight sg13g2_buf_8 inputs over 200 um of wire
  leaf   sg13g2_buf_8 driving eight register clock pins over 100 um of wire
each at the trunk's steady input transition. Registers are the instances with a CLK pin on the clock's
network below the pin (gates followed), SRAMs aside.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import repeater_distance as rd  # noqa: E402

LEAF_REGISTERS = 8


def trace_registers(block, clock):
    bterm = block.findBTerm(clock)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"no clock port {clock}")
    registers, seen, stack = [], set(), [bterm.getNet()]
    while stack:
        net = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal() and not iterm.getSigType() == "CLOCK" and iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            pin = iterm.getMTerm().getName()
            outputs = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
            if pin == "CLK" and not master.getName().startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
                registers.append(inst)
            elif outputs and pin in ("A", "CLK"):
                stack.extend(t.getNet() for t in outputs)
    return bterm, registers


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    clock = sys.argv[2] if len(sys.argv) > 2 else "clk"
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    bterm, registers = trace_registers(block, clock)
    if not registers:
        sys.exit(f"no registers found on {clock}")
    ok, px, py = bterm.getFirstPinLocation()
    if not ok:
        sys.exit(f"{clock} has no placed pin")
    kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    text = open(kit + "/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib").read()
    rc = rd.layer_rc(flow + "/platforms/ihp-sg13g2/setRC.tcl")
    limit = 2.5074
    per_mm = {}
    slews = {}
    for layer in ("Metal4", "Metal5"):
        r, c = rc[layer]
        best = None
        for name in ("sg13g2_buf_8", "sg13g2_buf_16"):
            out = rd.derive(rd.Buffer(text, name), r, c * rd.SLOW_CAP_SCALE, limit)
            if out and (best is None or out["per_mm"] < best[1]):
                best = (name, out["per_mm"], out["slew_at_optimum"], out["optimum"])
        if best is None:
            sys.exit(f"no repeated-wire delay for {layer}")
        per_mm[layer] = best
        slews[layer] = best[2]
    distances = []
    for inst in registers:
        x, y = inst.getLocation()
        distances.append((abs(x - px) / dbu, abs(y - py) / dbu, inst.getName()))
    far = max(distances, key=lambda d: d[0] + d[1])
    mean_dx = sum(d[0] for d in distances) / len(distances)
    mean_dy = sum(d[1] for d in distances) / len(distances)

    def route(dx, dy):
        return dy / 1000.0 * per_mm["Metal4"][1] + dx / 1000.0 * per_mm["Metal5"][1]

    r4, c4 = rc["Metal4"]
    c4 *= rd.SLOW_CAP_SCALE
    slew_in = max(slews.values())
    buf16 = rd.Buffer(text, "sg13g2_buf_16")
    buf8 = rd.Buffer(text, "sg13g2_buf_8")
    gate = rd.Buffer.__new__(rd.Buffer)
    block_text = rd.cell_block(text, "sg13g2_slgcp_1")
    gate.delay = [rd.table(block_text, "cell_rise"), rd.table(block_text, "cell_fall")]
    gate.trans = [rd.table(block_text, "rise_transition"), rd.table(block_text, "fall_transition")]
    register_cin = 0.0026139  # sg13g2_dfrbp_1 CLK, slow Liberty

    def stage(cell, length, load_cin, count, slew):
        load = c4 * length + load_cin * count
        d = sum(rd.lookup(t, slew, load) for t in cell.delay) / 2
        s = sum(rd.lookup(t, slew, load) for t in cell.trans) / 2
        return d + r4 * length * (c4 * length / 2 + load_cin * count), s

    t_gate, s1 = stage(gate, 50, buf16.cin, 1, slew_in)
    t_root, s2 = stage(buf16, 200, buf8.cin, 8, s1)
    t_leaf, s3 = stage(buf8, 100, register_cin, LEAF_REGISTERS, s2)
    below = t_gate + t_root + t_leaf
    floor = route(far[0], far[1]) + below
    print(f"clock {clock}: pin at ({px / dbu:.1f}, {py / dbu:.1f}) um, {len(registers)} registers")
    for layer, (name, d, s, opt) in per_mm.items():
        print(f"  {layer}: {d:.3f} ns/mm with {name} every {opt} um (steady transition {s:.3f} ns)")
    print(f"  farthest register {far[2]}: {far[0]:.0f} um across, {far[1]:.0f} um down, "
          f"route {route(far[0], far[1]):.3f} ns")
    print(f"  mean register distance: {mean_dx:.0f} um across, {mean_dy:.0f} um down, "
          f"route {route(mean_dx, mean_dy):.3f} ns")
    print(f"  below the trunk: gate {t_gate:.3f} + subtree root {t_root:.3f} + leaf {t_leaf:.3f} = {below:.3f} ns")
    print(f"least insertion delay (balanced tree, farthest register): {floor:.3f} ns")
    print(f"that plus 30%: {floor * 1.3:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
