import os
import re
import subprocess
import sys
import time

TOP = "busselton_mer"
MACROS = ("2048x64", "1024x64", "1024x16", "256x16")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# Icarus cannot model these specify paths, and warns once for each, which says nothing about the design
IGNORED_WARNING = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")


class SimulationError(Exception):
    pass


def cell_models(folder):
    """The kit's cell and SRAM models, with 100 ps on every register and SRAM output.

    The zero-delay models race: a flop behind a clock gate or a tree buffer sees its clock a few delta
    cycles late and takes the value that the driving flop has just loaded. Run-time copies give Q and
    A_DOUT a delay so that every flop takes the old value.
    """
    os.makedirs(folder, exist_ok=True)
    cells = os.path.join(KIT, "sg13g2_stdcell", "verilog")
    memories = os.path.join(KIT, "sg13g2_sram", "verilog")

    text = open(os.path.join(cells, "sg13g2_stdcell.v")).read()
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", text)
    if count == 0:
        raise SimulationError("no register output found in the kit's cell models")
    cell_copy = os.path.join(folder, "sg13g2_stdcell_q_delay.v")
    open(cell_copy, "w").write(text)

    text = open(os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")).read()
    text, count = re.subn(r"assign A_DOUT\s*=\s*dr_r;", "assign #0.1 A_DOUT = dr_r;", text)
    if count != 1:
        raise SimulationError("the SRAM core model has no 'assign A_DOUT = dr_r'")
    memory_copy = os.path.join(folder, "sram_core_q_delay.v")
    open(memory_copy, "w").write("`timescale 1ns/10ps\n" + text)

    models = [cell_copy, os.path.join(cells, "sg13g2_udp.v"), memory_copy]
    models += [os.path.join(memories, f"RM_IHPSG13_1P_{size}_c2_bm_bist.v") for size in MACROS]
    return models


def top_ports(netlist):
    """{name: (direction, width)} of the top module, and the names whose bits are separate ports."""
    ports = {}
    split = set()
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;")
    with open(netlist) as lines:
        for line in lines:
            if re.match(rf"^\s*module\s+{TOP}\b", line):
                inside = True
            elif inside and re.match(r"^\s*endmodule", line):
                break
            elif inside and (match := declaration.match(line)):
                direction, _, high, low, name = match.groups()
                bit = re.fullmatch(r"(\w+)\[(\d+)\]", name.lstrip("\\"))
                if bit:
                    name, index = bit.group(1), int(bit.group(2))
                    split.add(name)
                    ports[name] = (direction, max(ports.get(name, (direction, 0))[1], index + 1))
                else:
                    ports[name.lstrip("\\")] = (direction, int(high) - int(low) + 1 if high else 1)
    if not ports:
        raise SimulationError(f"{netlist} has no module {TOP}")
    return ports, split


def port_wrapper(netlist, path):
    """A module busselton_mer_ports with the RTL's vector ports around the netlist's top."""
    ports, split = top_ports(netlist)
    header = []
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 or name in split else ""
        header.append(f"  {direction} wire {vector}{name}")
        if name in split:
            connections += [f"    .\\{name}[{bit}] ({name}[{bit}])" for bit in range(width)]
        else:
            connections.append(f"    .{name}({name})")
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write(f"module {TOP}_ports (\n" + ",\n".join(header) + "\n);\n\n")
        out.write(f"  {TOP} core (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    return ports


def build(sources, top, output, log):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", output] + sources
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [m for m in (result.stdout + result.stderr).splitlines() if not IGNORED_WARNING.search(m)]
    open(log, "w").write(" ".join(command) + "\n" + "\n".join(messages) + "\n")
    if result.returncode != 0 or not os.path.exists(output):
        print("\n".join(messages[-20:]))
        raise SimulationError(f"iverilog failed, see {log}")
    return time.time() - started


def simulate(image, log, timeout, plusargs=()):
    started = time.time()
    try:
        result = subprocess.run(["vvp", "-n", image, *plusargs], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        open(log, "wb").write(output)
        raise SimulationError(f"simulation passed its {timeout} s limit, see {log}")
    open(log, "w").write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SimulationError(f"vvp ended with code {result.returncode}, see {log}")
    return result.stdout.splitlines(), time.time() - started


def finish(failures, passed):
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(passed)
