import argparse
import os
import re
import time

import gate_sim

OUTPUTS = ("dm_valid", "dm_first", "dm_frame", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
           "s_axi_arready", "s_axi_rvalid", "irq", "scan_out")
READS = 9


def main():
    parser = argparse.ArgumentParser(description="Control outputs of a netlist are never unknown after reset")
    parser.add_argument("--netlist", default="build/busselton_mer/1_synth.v")
    parser.add_argument("--build", default="build/own_checks/four_state")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    if not os.path.exists(args.netlist):
        gate_sim.finish([f"no netlist {args.netlist}"], "")
    wrapper = os.path.join(args.build, "ports.v")
    ports = gate_sim.port_wrapper(args.netlist, wrapper)
    missing = [name for name in OUTPUTS if ports.get(name, ("", 0))[0] != "output"]
    if missing:
        gate_sim.finish([f"the netlist has no output {name}" for name in missing], "")

    models = gate_sim.cell_models(os.path.join(args.build, "models"))
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.sv")
    image = os.path.join(args.build, "four_state.vvp")
    built = gate_sim.build([bench, wrapper, args.netlist] + models, "four_state_tb", image,
                           os.path.join(args.build, "build.log"))
    lines, ran = gate_sim.simulate(image, os.path.join(args.build, "sim.log"), args.timeout)

    failures = []
    summary = None
    reads = 0
    for line in lines:
        if line.startswith(("RELEASE", "READ")):
            print(line)
        if line.startswith("READ"):
            reads += 1
            if re.search(r"rdata \S*[xz]|rresp \S*[xz]", line):
                failures.append(f"unknown read data: {line}")
        elif line.startswith(("UNKNOWN", "HUNG")):
            failures.append(line)
        elif line.startswith("CHECKED"):
            summary = line
    if summary is None:
        failures.append("the simulation ended before its summary line")
    else:
        checks, unknowns = map(int, re.findall(r"\d+", summary))
        print(f"{checks} samples of {len(OUTPUTS)} control outputs and {reads} reads, {unknowns} unknown")
        if unknowns and not any(f.startswith("UNKNOWN") for f in failures):
            failures.append(f"{unknowns} unknown values")
    if reads != READS:
        failures.append(f"{reads} of {READS} reads answered")
    print(f"netlist {args.netlist}: build {built:.0f} s, simulation {ran:.0f} s, "
          f"total {time.time() - started:.0f} s")
    gate_sim.finish(failures, "four-state check passed")


try:
    main()
except gate_sim.SimulationError as error:
    gate_sim.finish([str(error)], "")
