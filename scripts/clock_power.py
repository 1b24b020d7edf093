"""Clock power by part of the tree, from sign-off's power analysis of the workload run.

openroad -python -exit scripts/clock_power.py FINAL.odb INSTANCES.tsv FINAL.spef [ACTIVITY.tcl]

INSTANCES.tsv is sign-off's power/instances.tsv (each instance's power at typical on the workload run).
FINAL.spef is the flow's nominal extraction of the same database, which gives each clock net's wire
capacitance; pin capacitances come from the kit's typical Liberty (cells and SRAMs).

Parts:
  tree above the gates  buffers of the clock trees that no clock gate drives, directly or through buffers
  gated subtrees        the clock gates and the buffers below them
  register clock pins   the share of the tree cells' switching power that charges register clock pins
  SRAM clock pins       the share that charges the SRAMs' clock pins
The switching power of a tree cell is its output net's, split by capacitance: the register and SRAM
clock pins take their share, and the wire and the other pins stay with the cell's part. Registers' and
SRAMs' own internal power is not clock power in sign-off's grouping and is left out.

ACTIVITY.tcl, sign-off's activity of the same workload run (transitions per second and duty of each pin),
adds for each group of registers without a clock gate the most and the mean changes of a register output
per slot (11 clk cycles, one bin). A register loads at least as often as its output changes, so a group
that changes at most once per slot is a candidate for a gate, to be confirmed by its enable in the RTL.
"""
import collections
import csv
import sys

import odb

CLOCK_PORTS = ("clk", "s_axi_aclk")
SUPPLY_V = 1.20
CLOCK_HZ = {"clk": 1e9 / 11.186, "s_axi_aclk": 1e9 / 22.372}


def read_instances(path):
    with open(path) as f:
        rows = list(csv.reader(f, delimiter="\t"))
    if not rows:
        sys.exit(f"{path} is empty")
    header = [h.strip().lower() for h in rows[0]]

    def column(*names):
        for n in names:
            for i, h in enumerate(header):
                if h == n or h.startswith(n):
                    return i
        sys.exit(f"{path}: no column {names[0]} in {header}")
    ci = column("instance", "name")
    cint = column("internal")
    csw = column("switching")
    clk = column("leakage")
    power = {}
    for row in rows[1:]:
        if not row or row[0].startswith("#"):
            continue
        try:
            power[row[ci].replace("\\", "")] = (float(row[cint]), float(row[csw]), float(row[clk]))
        except (ValueError, IndexError):
            sys.exit(f"{path}: unreadable line {row}")
    return power


def read_spef_totals(path):
    """Each net's total capacitance in the SPEF (its wire, coupling included), in pF."""
    names, totals, unit = {}, {}, None
    in_map = False
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                value, u = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[u.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith(("*D_NET", "*PORTS")) and " " in line:
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()[:3]
                totals[names.get(key, key).replace("\\", "")] = float(total)
    if unit is None or not totals:
        sys.exit(f"{path}: no capacitance unit or no nets")
    return {k: v * unit for k, v in totals.items()}


class PinCaps:
    """Input pin capacitance (pF) from the kit's typical Liberty."""

    def __init__(self):
        import os
        import re
        self.re = re
        kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
        self.texts = [open(kit + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib").read()]
        for size in ("2048x64", "1024x64", "1024x16", "256x16"):
            self.texts.append(open(f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib").read())
        self.cache = {}

    def get(self, cell, pin):
        key = (cell, pin)
        if key not in self.cache:
            re = self.re
            value = None
            for text in self.texts:
                m = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
                if not m:
                    continue
                p = re.compile(r'pin\s*\(\s*"?%s"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*"?([0-9.]+)' % re.escape(pin), re.S)
                found = p.search(text, m.end())
                if found:
                    value = float(found.group(1))
                break
            if value is None:
                sys.exit(f"no capacitance for {cell}/{pin} in the typical Liberty")
            self.cache[key] = value
        return self.cache[key]


def net_loads(net, pin_caps, wire_caps):
    registers = srams = others = 0.0
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        c = pin_caps.get(master.getName(), iterm.getMTerm().getName())
        if master.isBlock():
            srams += c
        elif master.getName().startswith(("sg13g2_buf_", "sg13g2_inv_")) or "lgcp" in master.getName():
            others += c
        else:
            registers += c
    name = net.getName().replace("\\", "")
    if name not in wire_caps:
        sys.exit(f"clock net {name} is not in the extraction")
    return wire_caps[name], registers, srams, others


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    power = read_instances(sys.argv[2])
    wire_caps = read_spef_totals(sys.argv[3])
    pin_caps = PinCaps()
    scale = 1.0
    # tree cells below each clock port, with whether a gate lies above them
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])  # internal, switching, leakage, cells
    pins = collections.defaultdict(float)
    missing = []
    gate_cells = []
    duty = {}
    registers = {"gated": collections.Counter(), "ungated": collections.Counter()}
    ungated_names = collections.Counter()
    ungated_insts = {}
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"no clock port {port}")
        stack = [(bterm.getNet(), False)]
        seen = set()
        while stack:
            net, gated = stack.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                is_gate = "lgcp" in master
                is_buffer = master.startswith(("sg13g2_buf_", "sg13g2_inv_"))
                if not (is_gate or is_buffer) and not inst.getMaster().isBlock() \
                        and iterm.getMTerm().getName() == "CLK":
                    registers["gated" if gated else "ungated"][port] += 1
                    if not gated:
                        import re
                        group = re.sub(r"(\\?\[\d+\\?\])+.*$|\$.*$", "", inst.getName())
                        ungated_names[group] += 1
                        ungated_insts.setdefault(group, []).append((inst.getName().replace("\\", ""), port))
                    continue
                if not (is_gate or is_buffer) or (is_gate and iterm.getMTerm().getName() != "CLK"):
                    continue
                out = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
                if not out:
                    continue
                below = gated or is_gate
                part = "gated subtrees" if below else "tree above the gates"
                if is_gate:
                    gate_cells.append(inst.getName())
                name = inst.getName().replace("\\", "")
                if name not in power:
                    missing.append(name)
                    continue
                internal, switching, leakage = power[name]
                wire, registers_c, srams, others = net_loads(out[0].getNet(), pin_caps, wire_caps)
                total = wire + registers_c + srams + others
                share_r = registers_c / total if total else 0.0
                share_s = srams / total if total else 0.0
                if is_gate:
                    c = wire + registers_c + srams + others
                    duty[name] = switching / (c * 1e-12 * SUPPLY_V ** 2 * CLOCK_HZ[port]) if c else 0.0
                p = parts[part]
                p[0] += internal
                p[1] += switching * (1 - share_r - share_s)
                p[2] += leakage
                p[3] += 1
                pins["register clock pins"] += switching * share_r
                pins["SRAM clock pins"] += switching * share_s
                stack.append((out[0].getNet(), below))
    if missing:
        sys.exit(f"{len(missing)} clock tree cells have no power figure, e.g. {missing[:3]}")
    unit = 1e3 * scale  # W -> mW
    total = 0.0
    print(f"{'part':24s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
    for name in ("tree above the gates", "gated subtrees"):
        internal, switching, leakage, cells = parts[name]
        t = internal + switching + leakage
        total += t
        print(f"{name:24s} {cells:6d} {internal * unit:9.3f} {switching * unit:9.3f} {leakage * unit:8.4f} {t * unit:9.3f}")
    for name in ("register clock pins", "SRAM clock pins"):
        total += pins[name]
        print(f"{name:24s} {'':6s} {'':9s} {pins[name] * unit:9.3f} {'':8s} {pins[name] * unit:9.3f}")
    print(f"{'clock trees in all':24s} {'':6s} {'':9s} {'':9s} {'':8s} {total * unit:9.3f}")
    print(f"clock gates: {len(gate_cells)}")
    for port in CLOCK_PORTS:
        g, u = registers["gated"][port], registers["ungated"][port]
        if g + u:
            print(f"{port}: {g + u} register clock pins, {g} under a clock gate ({g / (g + u):.1%}), {u} not")
    if duty:
        values = sorted(duty.values())
        print(f"clock gate enable activity (share of clock cycles passed, from each gate's switching power and "
              f"its output net's load): least {values[0]:.4f}, median {values[len(values) // 2]:.4f}, "
              f"greatest {values[-1]:.4f}")
        for name, d in sorted(duty.items(), key=lambda x: -x[1]):
            print(f"  gate {name:60s} {d:.4f}")
    activity = {}
    if len(sys.argv) == 5:
        import re
        pattern = re.compile(r'^set "::so::activity\((.*)\.Q\)" \{(\S+) (\S+)\}')
        with open(sys.argv[4]) as f:
            for line in f:
                m = pattern.match(line)
                if m:
                    activity[m.group(1).replace("\\", "")] = float(m.group(2))
        if not activity:
            sys.exit(f"{sys.argv[4]}: no register output activity read")
    slot_hz = CLOCK_HZ["clk"] / 11
    print("registers without a clock gate, by name" + (
        " (output changes per slot on the workload run: most, mean)" if activity else "") + ":")
    for name, count in sorted(ungated_names.items()):
        if activity:
            rates = []
            for inst_name, port in ungated_insts[name]:
                key = inst_name
                if key not in activity:
                    sys.exit(f"no output activity for {inst_name}")
                rates.append(activity[key] / slot_hz)
            print(f"  {count:4d} {name:40s} {max(rates):7.3f} {sum(rates) / len(rates):7.3f}")
        else:
            print(f"  {count:4d} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
