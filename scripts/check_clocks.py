import argparse
import os
import statistics
import subprocess
import sys
import time

CORNERS = ("slow", "fast")

# SRAM clock ahead of its registers' mean arrival, in ns; the slow corner's window is the clock plan's
# 0.8 ns with 0.2 either side, and the fast corner's floor is the input hold that the early clock must cover there
SRAM_EARLY = {"slow": (0.6, 1.0), "fast": (0.35, 1.0)}
# s_axi_aclk registers against clk's mean arrival, in ns
AXI_OFFSET = 0.3

failures = []


def fail(message):
    failures.append(message)


def instance_of(pin):
    return pin.replace("\\", "").rsplit("/", 1)[0]


def measure(args, corner):
    output = os.path.join(args.build, f"arrivals_{corner}.txt")
    log = os.path.join(args.build, f"arrivals_{corner}.log")
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DATABASE=args.database, CLOCK_SDC=args.sdc,
                       CLOCK_SPEF=getattr(args, f"spef_{corner}") or "", CLOCK_OUTPUT=output,
                       CLOCK_THREADS=str(args.threads))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl")
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as record:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(args.threads), script],
                                stdout=record, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    if result.returncode != 0 or not os.path.exists(output):
        print("".join(open(log).readlines()[-10:]))
        raise RuntimeError(f"OpenROAD failed at the {corner} corner, see {log}")

    registers = {"clk": {}, "s_axi_aclk": {}}
    macros = {}
    neighbours = {}
    for number, line in enumerate(open(output), start=1):
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("register", "macro") and fields[1] in registers:
            try:
                arrival = float(fields[3])
            except ValueError:
                raise RuntimeError(f"{output}:{number} has no arrival at {fields[2]}")
            if fields[0] == "register":
                registers[fields[1]][instance_of(fields[2])] = arrival
            else:
                macros[instance_of(fields[2])] = (fields[1], arrival)
        elif len(fields) == 3 and fields[0] in ("feeds", "captures"):
            neighbours.setdefault(fields[1].replace("\\", ""), set()).add(instance_of(fields[2]))
        else:
            raise RuntimeError(f"{output}:{number} is not understood: {line.strip()}")
    return registers, macros, neighbours


def report_corner(corner, registers, macros, neighbours):
    print(f"\n{corner} corner")
    print(f"{'clock':<12}{'registers':>10}{'min ns':>9}{'mean ns':>9}{'max ns':>9}{'skew ns':>9}")
    means = {}
    for clock, arrivals in registers.items():
        if not arrivals:
            fail(f"{corner}: {clock} reaches no register")
            continue
        values = list(arrivals.values())
        means[clock] = statistics.mean(values)
        print(f"{clock:<12}{len(values):>10}{min(values):>9.3f}{means[clock]:>9.3f}{max(values):>9.3f}"
              f"{max(values) - min(values):>9.3f}")
    if len(means) == 2:
        offset = means["s_axi_aclk"] - means["clk"]
        print(f"s_axi_aclk registers against clk: {offset:+.3f} ns (limit {AXI_OFFSET} ns)")
        if abs(offset) > AXI_OFFSET:
            fail(f"{corner}: s_axi_aclk registers arrive {offset:+.3f} ns from clk's mean")

    if not macros:
        fail(f"{corner}: no SRAM clock pin has an arrival")
    low, high = SRAM_EARLY[corner]
    everything = {name: time for arrivals in registers.values() for name, time in arrivals.items()}
    print(f"{'SRAM':<32}{'clock ns':>9}{'registers':>10}{'mean ns':>9}{'early ns':>9}")
    for name in sorted(macros):
        clock, arrival = macros[name]
        around = [everything[n] for n in neighbours.get(name, ()) if n in everything]
        if not around:
            fail(f"{corner}: {name} has no register at its pins")
            continue
        early = statistics.mean(around) - arrival
        flag = "" if low <= early <= high else "  outside"
        print(f"{name:<32}{arrival:>9.3f}{len(around):>10}{statistics.mean(around):>9.3f}{early:>9.3f}{flag}")
        if flag:
            fail(f"{corner}: {name} clock is {early:.3f} ns ahead of its registers, outside {low} to {high} ns")


def main():
    parser = argparse.ArgumentParser(description="Clock tree insertion, skew, SRAM window and AXI clock offset")
    parser.add_argument("--database", required=True, help="database after the clock tree")
    parser.add_argument("--sdc", help="its constraints; the .sdc beside the database by default")
    parser.add_argument("--spef-slow")
    parser.add_argument("--spef-fast")
    parser.add_argument("--build", default="build/own_checks/clocks")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    args.sdc = args.sdc or os.path.splitext(args.database)[0] + ".sdc"
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    for path in (args.database, args.sdc):
        if not os.path.exists(path):
            print(f"FAIL: no file {path}")
            sys.exit(1)
    print(f"database {args.database}, parasitics "
          f"{'from SPEF' if args.spef_slow or args.spef_fast else 'estimated from placement'}")
    for corner in CORNERS:
        report_corner(corner, *measure(args, corner))
    print(f"\n{time.time() - started:.0f} s")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("clock tree check passed")


try:
    main()
except (RuntimeError, subprocess.TimeoutExpired) as error:
    print(f"FAIL: {error}")
    sys.exit(1)
