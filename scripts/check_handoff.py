import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

import odb

DESIGN = "busselton_mer"
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = ("func", "shift")
MACRO_SIZES = ("2048x64", "1024x64", "1024x16", "256x16")
OBSTRUCTED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
# The sign-off helper times each port from one register's derated clock arrival, the hand-off SDC from the
# mean arrival, so port slack may differ by the 5% derate on that arrival and the register's offset from the
# mean, together under 8% of the arrival.
PORT_SLACK_TOLERANCE = 0.08

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
failures = []
lines = []


def fail(message):
    failures.append(message)
    lines.append(f"FAIL {message}")
    print(f"FAIL {message}", flush=True)


def report(message):
    lines.append(message)
    print(message, flush=True)


def box_um(box, dbu):
    return tuple(round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def port_name(name):
    return name.replace("\\", "")


def run_sta(script, log, timeout):
    with open(log, "w") as record:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=record,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, f"timed out after {timeout} s"
    text = open(log).read()
    if result.returncode != 0:
        return text, f"OpenSTA stopped with code {result.returncode}"
    return text, None


def warnings_in(text):
    return [line for line in text.splitlines() if re.search(r"warning|error", line, re.IGNORECASE)]


def figures(text):
    found = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["FIGURE"]:
            found[tuple(words[1:-1])] = words[-1]
    return found


def check_files(views):
    for label, path in views.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"files: no {label} at {path}")


def check_gds(path, block):
    code = ("import sys, klayout.db as db\n"
            "layout = db.Layout()\nlayout.read(sys.argv[1])\n"
            "box = layout.top_cell().dbbox()\n"
            "print(' '.join(cell.name for cell in layout.top_cells()), box.left, box.bottom, box.right, box.top)\n")
    python = os.environ.get("PYTHON_EXE", "python3")
    result = subprocess.run([python, "-c", code, path], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        fail(f"gds: {path} could not be read: {result.stderr.strip()[-300:]}")
        return
    words = result.stdout.split()
    die = box_um(block.getDieArea(), block.getDbUnitsPerMicron())
    seen = tuple(round(float(value), 3) for value in words[-4:])
    if words[:-4] != [DESIGN]:
        fail(f"gds: top cells {words[:-4]}, not {DESIGN} alone")
    elif seen != die:
        fail(f"gds: top cell extent {seen} is not the die {die}")
    else:
        report(f"PASS gds: one top cell {DESIGN}, extent {seen[2]} x {seen[3]} um, the die")


def check_lef(path, block):
    dbu = block.getDbUnitsPerMicron()
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    library = odb.read_lef(db, path)
    master = db.findMaster(DESIGN)
    if library is None or master is None:
        fail(f"lef: {path} did not read back into OpenROAD with a macro {DESIGN}")
        return
    lef_dbu = db.getTech().getDbUnitsPerMicron()
    problems = []
    if master.getType() != "BLOCK":
        problems.append(f"class {master.getType()}, not BLOCK")
    die = block.getDieArea()
    size = (master.getWidth() / lef_dbu, master.getHeight() / lef_dbu)
    if size != ((die.xMax() - die.xMin()) / dbu, (die.yMax() - die.yMin()) / dbu):
        problems.append(f"size {size[0]} x {size[1]} um is not the die's")

    pins = {}
    for mterm in master.getMTerms():
        boxes = sorted((box.getTechLayer().getName(), box_um(box, lef_dbu))
                       for mpin in mterm.getMPins() for box in mpin.getGeometry())
        pins[port_name(mterm.getName())] = (mterm, boxes)
    supply = 0
    for bterm in block.getBTerms():
        name = port_name(bterm.getName())
        boxes = sorted((box.getTechLayer().getName(), box_um(box, dbu))
                       for bpin in bterm.getBPins() for box in bpin.getBoxes())
        if name not in pins:
            problems.append(f"port {name} has no pin")
            continue
        mterm, lef_boxes = pins.pop(name)
        if mterm.getIoType() != bterm.getIoType() or mterm.getSigType() != bterm.getSigType():
            problems.append(f"pin {name} is {mterm.getIoType()} {mterm.getSigType()}, "
                            f"the port {bterm.getIoType()} {bterm.getSigType()}")
        if lef_boxes != boxes:
            problems.append(f"pin {name} shapes {lef_boxes[:2]} differ from the database's {boxes[:2]}")
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply += len(lef_boxes)
            if {layer for layer, _ in lef_boxes} != {SUPPLY_LAYER}:
                problems.append(f"supply pin {name} is not on {SUPPLY_LAYER} alone")
            continue
        net = bterm.getNet()
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        model = mterm.getDefaultAntennaModel() if mterm.hasDefaultAntennaModel() else None
        gate = sum(area for area, _ in model.getGateArea()) if model else 0.0
        diffusion = sum(area for area, _ in mterm.getDiffArea())
        if sinks and gate <= 0:
            problems.append(f"input {name} has no antenna gate area")
        if drivers and diffusion <= 0:
            problems.append(f"output {name} has no antenna diffusion area")
    for name in sorted(pins):
        problems.append(f"pin {name} is not a port of the database")

    layers = {box.getTechLayer().getName() for box in master.getObstructions()}
    if layers != OBSTRUCTED:
        problems.append(f"obstructions on {sorted(layers)}, not on {sorted(OBSTRUCTED)}")
    for problem in problems[:20]:
        fail(f"lef: {problem}")
    if not problems:
        report(f"PASS lef: reads back into OpenROAD, {size[0]} x {size[1]} um, {len(list(master.getMTerms()))} pins "
               f"as in the database, {supply} {SUPPLY_LAYER} supply shapes, obstructions on Metal1 to Metal5, "
               "antenna areas on every connected signal pin")


def check_pin_table(path, lef_path):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    odb.read_lef(db, lef_path)
    master = db.findMaster(DESIGN)
    if master is None:
        fail("pins: the LEF has no macro to compare the pin table with")
        return
    dbu = db.getTech().getDbUnitsPerMicron()
    centres = {}
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                centres[port_name(mterm.getName())] = (box.getTechLayer().getName(),
                                                      f"{(box.xMin() + box.xMax()) / 2 / dbu:.3f}",
                                                      f"{(box.yMin() + box.yMax()) / 2 / dbu:.3f}")
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    problems = []
    for row in rows:
        if centres.get(row["pin"]) != (row["layer"], row["x_um"], row["y_um"]):
            problems.append(f"{row['pin']} is at {row['layer']} ({row['x_um']}, {row['y_um']}) in the table, "
                            f"{centres.get(row['pin'])} in the LEF")
    signal = [name for name, (layer, _, _) in centres.items() if layer != SUPPLY_LAYER]
    if len(rows) != len(signal):
        problems.append(f"the table has {len(rows)} pins, the LEF {len(signal)} signal pins")
    for problem in problems[:10]:
        fail(f"pins: {problem}")
    if not problems:
        edges = {edge: sum(row["edge"] == edge for row in rows) for edge in ("west", "north", "south", "east")}
        report(f"PASS pins: table matches the LEF, {', '.join(f'{count} {edge}' for edge, count in edges.items())}")


def netlist_ports(path):
    text = open(path).read(400000)
    header = text[:text.find("\n wire ")]
    return re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", header, re.MULTILINE)


def check_netlists(plain, supplied, block):
    ports = {port_name(bterm.getName()): bterm for bterm in block.getBTerms()}
    signal = {name for name, bterm in ports.items() if bterm.getSigType() not in ("POWER", "GROUND")}
    for path, expected in ((plain, signal), (supplied, set(ports))):
        found = set()
        for direction, width, name in netlist_ports(path):
            if width:
                high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                found |= {f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)}
            else:
                found.add(name)
        if found != expected:
            fail(f"netlist: {os.path.basename(path)} ports differ from the database's: "
                 f"{sorted(found ^ expected)[:6]}")
        else:
            report(f"PASS netlist: {os.path.basename(path)} has the database's {len(found)} ports")
    return sorted(((direction, width, name) for direction, width, name in netlist_ports(plain)), key=lambda p: p[2])


def instances(path):
    body = open(path).read()
    body = body[body.find("\n wire "):]
    found = {}
    for master, name, connections in re.findall(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", body, re.MULTILINE | re.DOTALL):
        found[name.strip()] = (master, dict((pin.strip(), net.strip())
                                            for pin, net in re.findall(r"\.(\\\S+ |\w+)\s*\(([^()]*)\)", connections)))
    return found


# the supply netlist is the plain one with every cell's supply pins on VDD and VSS
def check_supply_netlist(plain, supplied, block):
    label = f"netlist: {os.path.basename(supplied)}"
    supplies = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        supplies[master.getName()] = {port_name(mterm.getName()): "VDD" if mterm.getSigType() == "POWER" else "VSS"
                                      for mterm in master.getMTerms() if mterm.getSigType() in ("POWER", "GROUND")}
    signal = instances(plain)
    powered = instances(supplied)
    expected = sum(not inst.getMaster().getName().startswith("sg13g2_fill_") for inst in block.getInsts())
    problems = []
    if len(signal) != expected or len(powered) != expected:
        problems.append(f"{len(powered)} instances, the plain netlist {len(signal)}, the database {expected} "
                        "without the fill")
    for name, (master, pins) in powered.items():
        pins = {port_name(pin): net for pin, net in pins.items()}
        wanted = supplies.get(master, {})
        if [pin for pin, net in wanted.items() if pins.pop(pin, None) != net]:
            problems.append(f"{name} ({master}) has a supply pin off its net")
        plain_master, plain_pins = signal.get(name, (None, {}))
        if plain_master != master or {port_name(pin): net for pin, net in plain_pins.items()} != pins:
            problems.append(f"{name} ({master}) is connected otherwise than in the plain netlist")
    for problem in problems[:5]:
        fail(f"{label} {problem}")
    if not problems:
        report(f"PASS {label}: the plain netlist's {expected} instances (all but the fill), each cell's supply pins "
               "on VDD and VSS")


def library_reads(corner):
    cells, macros = CORNERS[corner]
    reads = [f"read_liberty {kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib"]
    reads += [f"read_liberty {kit}/sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_{macros}.lib" for size in MACRO_SIZES]
    return "\n".join(reads)


PORT_FIGURES = """
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts "PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  puts "FIGURE worst $check [format %.3f [get_property $path slack]]"
}
"""


def port_slacks(lines):
    found = {}
    for line in lines:
        words = line.split()
        if len(words) == 3:
            found[words[0]] = words[1:]
    return found


def sdc_job(args, work, mode, corner):
    name = f"{args.level}_{mode}_{corner}"
    script = os.path.join(work, f"check_{mode}_{corner}.tcl")
    with open(script, "w") as file:
        file.write(library_reads(corner) + "\n")
        file.write(f"read_verilog {args.handoff}/{args.level}.v\nlink_design {DESIGN}\n")
        file.write(f"read_sdc {args.handoff}/{name}.sdc\nread_spef {args.handoff}/{args.level}_{corner}.spef\n")
        file.write("check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay "
                   "-multiple_clock -loops -generated_clocks\n")
        file.write(PORT_FIGURES)
    text, problem = run_sta(script, os.path.join(work, f"check_{mode}_{corner}.log"), args.timeout)
    return mode, corner, text, problem


def check_sdc(mode, corner, text, problem, args, arrivals):
    label = f"sdc {mode} {corner}"
    if problem:
        fail(f"{label}: {problem}")
        return
    warnings = warnings_in(text)
    for warning in warnings[:5]:
        fail(f"{label}: {warning.strip()}")
    found = figures(text)
    reference = os.path.join(args.handoff, "work", f"ports_{mode}_{corner}.txt")
    expected = port_slacks(open(reference)) if os.path.exists(reference) else {}
    seen = port_slacks(line[len("PORT "):] for line in text.splitlines() if line.startswith("PORT "))
    if not expected or set(seen) != set(expected):
        fail(f"{label}: the port slack of the project's constraints in {reference} does not cover the same ports")
        return
    tolerance = PORT_SLACK_TOLERANCE * max(arrivals.get((mode, corner), [0.0]))
    worst = 0.0
    differing = []
    for port, values in expected.items():
        for check, value, other in zip(("setup", "hold"), values, seen[port]):
            try:
                difference = 0.0 if value == other else abs(float(value) - float(other))
            except ValueError:
                difference = float("inf")
            worst = max(worst, difference)
            if difference > tolerance + 0.0005:
                differing.append(f"{port} {check} {other} against {value}")
    for difference in differing[:5]:
        fail(f"{label}: port slack differs from the project's constraints by more than {tolerance:.3f} ns: "
             f"{difference} ns")
    if not warnings and not differing:
        report(f"PASS {label}: no warning on the final netlist and its extraction, worst setup "
               f"{found.get(('worst', 'setup'))} hold {found.get(('worst', 'hold'))} ns, slack at {len(seen)} ports "
               f"within {worst:.3f} ns of the project's constraints")


def sdc_arrivals(args):
    arrivals = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.handoff, f"{args.level}_{mode}_{corner}.sdc")
            if os.path.exists(path):
                note = re.search(r"with its extraction \(([^)]*)\)", open(path).read())
                if note:
                    arrivals[(mode, corner)] = [float(value) for value in re.findall(r"([0-9.]+) ns", note.group(1))]
    return arrivals


LIBERTY_FIGURES = """
set cell [get_lib_cells */busselton_mer]
set inputs {}
set outputs {}
foreach arcset [$cell timing_arc_sets] {
  set from [$arcset from]
  if {$from eq "NULL"} continue
  set role [$arcset role]
  if {$role eq "setup"} { dict lappend inputs [$from name] [[$arcset to] name] }
  if {$role eq "Reg Clk to Q"} { dict lappend outputs [$from name] [[$arcset to] name] }
}
set_propagated_clock [all_clocks]
dict for {clock ports} $inputs { set_input_delay 0 -clock $clock [get_ports $ports] }
dict for {clock ports} $outputs { set_output_delay 0 -clock $clock [get_ports $ports] }
foreach clock [lsort -unique [concat [dict keys $inputs] [dict keys $outputs]]] {
  set period [get_property [get_clocks $clock] period]
  if {[dict exists $inputs $clock]} {
    set ports [get_ports [dict get $inputs $clock]]
    set setup [get_property [lindex [find_timing_paths -from $ports -path_delay max -sort_by_slack] 0] slack]
    puts "FIGURE setup $clock [format %.3f [expr {$period - $setup}]]"
    set hold [get_property [lindex [find_timing_paths -from $ports -path_delay min -sort_by_slack] 0] slack]
    puts "FIGURE hold $clock [format %.3f [expr {-$hold}]]"
    puts "FIGURE inputs $clock [llength [lsort -unique [dict get $inputs $clock]]]"
  }
  if {[dict exists $outputs $clock]} {
    set path [lindex [find_timing_paths -to [get_ports [dict get $outputs $clock]] -path_delay max -sort_by_slack] 0]
    puts "FIGURE clock_to_output $clock [format %.3f [get_property [lindex [get_property $path points] end] arrival]]"
    puts "FIGURE outputs $clock [llength [lsort -unique [dict get $outputs $clock]]]"
  }
}
"""


def liberty_job(args, work, corner, wrapper, clocks):
    script = os.path.join(work, f"check_liberty_{corner}.tcl")
    with open(script, "w") as file:
        file.write(f"read_liberty {args.handoff}/{args.level}_{corner}.lib\n")
        file.write(f"read_verilog {wrapper}\nlink_design handoff_wrapper\n")
        for clock, period in clocks.items():
            file.write(f"create_clock -name {clock} -period {period} [get_ports {clock}]\n")
        file.write(LIBERTY_FIGURES)
    text, problem = run_sta(script, os.path.join(work, f"check_liberty_{corner}.log"), args.timeout)
    return corner, text, problem


def write_wrapper(path, ports):
    lines = ["module handoff_wrapper (" + ", ".join(name for _, _, name in ports) + ");"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    lines.append(f"  {DESIGN} u_block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def expected_timed_ports(block):
    text = open("constraints/func.sdc").read()
    clocks = dict(re.findall(r"create_clock -name (\w+) -period ([0-9.]+)", text))
    constant = set(re.findall(r"set_case_analysis \d \[get_ports (\w+)\]", text))
    inputs, outputs = set(), set()
    for bterm in block.getBTerms():
        name = port_name(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND") or name in clocks or name in constant:
            continue
        iterms = list(bterm.getNet().getITerms())
        if bterm.getIoType() == "INPUT" and any(iterm.isInputSignal() for iterm in iterms):
            inputs.add(name)
        if bterm.getIoType() == "OUTPUT" and not any(iterm.getInst().getMaster().getName() in TIE_CELLS
                                                      for iterm in iterms):
            outputs.add(name)
    return clocks, inputs, outputs


def check_liberty(results, clocks, inputs, outputs):
    values = {}
    for corner, text, problem in results:
        label = f"liberty {corner}"
        count = len(failures)
        if problem:
            fail(f"{label}: {problem}")
            continue
        for warning in warnings_in(text)[:5]:
            fail(f"{label}: {warning.strip()}")
        found = figures(text)
        counted_inputs = sum(int(found.get(("inputs", clock), 0)) for clock in clocks)
        counted_outputs = sum(int(found.get(("outputs", clock), 0)) for clock in clocks)
        if counted_inputs != len(inputs) or counted_outputs != len(outputs):
            fail(f"{label}: setup arcs on {counted_inputs} inputs and clock-to-output arcs on {counted_outputs} "
                 f"outputs, not {len(inputs)} and {len(outputs)}")
        summary = []
        for clock, period in clocks.items():
            period = float(period)
            try:
                setup, hold, output = (float(found[(kind, clock)]) for kind in ("setup", "hold", "clock_to_output"))
            except (KeyError, ValueError):
                fail(f"{label}: no setup, hold or clock-to-output figure on {clock}")
                continue
            values[(corner, clock)] = output
            if not 0 < output < period:
                fail(f"{label}: clock-to-output {output} ns on {clock} is outside 0 to {period} ns")
            if not -period < setup < period or not -period < hold < period:
                fail(f"{label}: setup {setup} or hold {hold} ns on {clock} is outside the period")
            summary.append(f"{clock} setup {setup:.3f} hold {hold:.3f} clock-to-output {output:.3f} ns")
        if len(failures) == count:
            report(f"PASS {label}: reads into OpenSTA with no warning, setup arcs on {counted_inputs} inputs and "
                   f"clock-to-output arcs on {counted_outputs} outputs, {'; '.join(summary)}")
    for clock in clocks:
        order = [values.get((corner, clock)) for corner in ("fast", "typical", "slow")]
        if None in order:
            continue
        if not order[0] < order[1] < order[2]:
            fail(f"liberty: clock-to-output on {clock} is not fastest at fast and slowest at slow: "
                 f"{order[0]} / {order[1]} / {order[2]} ns (fast / typical / slow)")
        else:
            report(f"PASS liberty: clock-to-output on {clock} {order[0]:.3f} < {order[1]:.3f} < {order[2]:.3f} ns "
                   "(fast, typical, slow)")


def main():
    parser = argparse.ArgumentParser(description="Sanity checks of the hand-off views of one outline")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if os.path.exists(args.output):
        os.remove(args.output)
    work = os.path.join(args.handoff, "work")
    os.makedirs(work, exist_ok=True)

    name = os.path.join(args.handoff, args.level)
    views = {"GDS": f"{name}.gds", "LEF": f"{name}.lef", "netlist": f"{name}.v", "supply netlist": f"{name}_pg.v",
             "pin table": f"{name}_pins.csv"}
    for corner in CORNERS:
        views[f"{corner} Liberty"] = f"{name}_{corner}.lib"
        views[f"{corner} SPEF"] = f"{name}_{corner}.spef"
        for mode in MODES:
            views[f"{mode} {corner} SDC"] = f"{name}_{mode}_{corner}.sdc"
    check_files(views)
    if failures:
        sys.exit(1)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    clocks, inputs, outputs = expected_timed_ports(block)
    wrapper = os.path.join(work, "wrapper.v")
    write_wrapper(wrapper, check_netlists(views["netlist"], views["supply netlist"], block))
    arrivals = sdc_arrivals(args)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        sdc_runs = [pool.submit(sdc_job, args, work, mode, corner) for mode in MODES for corner in CORNERS]
        liberty_runs = [pool.submit(liberty_job, args, work, corner, wrapper, clocks) for corner in CORNERS]
        check_lef(views["LEF"], block)
        check_pin_table(views["pin table"], views["LEF"])
        check_gds(views["GDS"], block)
        check_liberty([run.result() for run in liberty_runs], clocks, inputs, outputs)
        for run in sdc_runs:
            mode, corner, text, problem = run.result()
            check_sdc(mode, corner, text, problem, args, arrivals)
        check_supply_netlist(views["netlist"], views["supply netlist"], block)

    if failures:
        print(f"hand-off checks FAIL: {len(failures)} problems")
        sys.exit(1)
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"hand-off checks PASS, written to {args.output}")


if __name__ == "__main__":
    main()
