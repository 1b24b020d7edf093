import argparse
import math
import os
import statistics
import subprocess
import sys
import time

CORNERS = ("slow", "fast")
CLOCKS = ("clk", "s_axi_aclk")

# least and greatest advance of each SRAM clock pin over every register that feeds or captures it, in ns;
# input hold sets the least and read hold the greatest
SRAM_WINDOW = {
    "RM_IHPSG13_1P_2048x64_c2_bm_bist": {"slow": (0.81, 8.59), "fast": (0.33, 3.17)},
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": {"slow": (0.81, 6.96), "fast": (0.33, 2.54)},
    "RM_IHPSG13_1P_1024x16_c2_bm_bist": {"slow": (0.72, 6.81), "fast": (0.32, 2.49)},
    "RM_IHPSG13_1P_256x16_c2_bm_bist": {"slow": (0.72, 4.79), "fast": (0.32, 1.75)},
}
SRAM_COUNT = 16

# spread of register clock pins within each clock, SRAMs aside, in ns
REGISTER_SKEW = {"slow": 0.80, "fast": 0.40}

# s_axi_aclk registers against clk's mean arrival, in ns
AXI_OFFSET = 0.3

failures = []


def fail(message):
    failures.append(message)


def instance_of(pin):
    return pin.replace("\\", "").rsplit("/", 1)[0]


def arrival_of(text, where):
    try:
        value = float(text)
    except ValueError:
        raise RuntimeError(f"{where} has no arrival: {text}")
    if not math.isfinite(value):
        raise RuntimeError(f"{where} is not reached by a clock (arrival {text})")
    return value


def run_openroad(args, corner, output, log):
    spef = getattr(args, f"spef_{corner}") or ""
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DATABASE=args.database, CLOCK_SDC=args.sdc,
                       CLOCK_SPEF=spef, CLOCK_OUTPUT=output, CLOCK_THREADS=str(args.threads))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl")
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as record:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(args.threads), script],
                                stdout=record, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    if result.returncode != 0 or not os.path.exists(output):
        print("".join(open(log).readlines()[-10:]))
        raise RuntimeError(f"OpenROAD failed at the {corner} corner, see {log}")

    # a SPEF written for another netlist names pins that the database does not connect
    if spef:
        text = open(log).read()
        strays = [line for line in text.splitlines() if "WARNING" in line and os.path.basename(spef) in line]
        if strays:
            count = f"at least {len(strays)}" if "message limit" in text else len(strays)
            fail(f"{corner}: {count} warnings on {spef}, which does not match the database, "
                 f"first: {strays[0].strip()}")


def read_arrivals(args, corner, output):
    registers = {clock: {} for clock in CLOCKS}
    srams = {}
    neighbours = {}
    seen = []
    section = None
    lines = [line.split() for line in open(output)]
    if not lines or lines[0] != ["corner", corner]:
        raise RuntimeError(f"{output} is not a {corner} corner report")
    if lines[-1] != ["end"]:
        raise RuntimeError(f"{output} ends early")

    for number, fields in enumerate(lines[1:-1], start=2):
        where = f"{output}:{number}"
        if not fields:
            raise RuntimeError(f"{where} is empty")
        if fields[0] == "parasitics":
            seen.append("parasitics")
            if args.spef_slow:
                if len(fields) != 4 or fields[1] != "spef" or not all(f.isdigit() for f in fields[2:]):
                    raise RuntimeError(f"{where} is not understood: {' '.join(fields)}")
                bare, partial = int(fields[2]), int(fields[3])
                if bare or partial:
                    fail(f"{corner}: the SPEF leaves {bare} loaded drivers without parasitics and {partial} in part")
            elif fields != ["parasitics", "estimated"]:
                raise RuntimeError(f"{where} is not understood: {' '.join(fields)}")
        elif fields[0] == "section" and len(fields) == 2 and fields[1] in (*CLOCKS, "sram"):
            section = fields[1]
            seen.append(section)
        elif fields[0] == "register" and len(fields) == 3 and section in CLOCKS:
            registers[section][instance_of(fields[1])] = arrival_of(fields[2], f"{where} {fields[1]}")
        elif fields[0] == "sram" and len(fields) == 5 and section == "sram":
            if fields[3] != "clk":
                fail(f"{corner}: the clock at {fields[1]}/A_CLK is {fields[3]}, not clk")
                continue
            srams[fields[1]] = (fields[2], arrival_of(fields[4], f"{where} {fields[1]}/A_CLK"))
        elif fields[0] in ("feeds", "captures") and len(fields) == 3 and section == "sram":
            neighbours.setdefault(fields[1], set()).add(instance_of(fields[2]))
        else:
            raise RuntimeError(f"{where} is not understood: {' '.join(fields)}")

    for part in ("parasitics", *CLOCKS, "sram"):
        if part not in seen:
            raise RuntimeError(f"{output} has no {part} section")
    return registers, srams, neighbours


def report_corner(corner, registers, srams, neighbours):
    print(f"\n{corner} corner")
    print(f"{'clock':<12}{'registers':>10}{'min ns':>9}{'mean ns':>9}{'max ns':>9}{'skew ns':>9}  earliest, latest")
    means = {}
    for clock, arrivals in registers.items():
        if not arrivals:
            fail(f"{corner}: {clock} reaches no register")
            continue
        earliest = min(arrivals, key=arrivals.get)
        latest = max(arrivals, key=arrivals.get)
        skew = arrivals[latest] - arrivals[earliest]
        means[clock] = statistics.mean(arrivals.values())
        print(f"{clock:<12}{len(arrivals):>10}{arrivals[earliest]:>9.3f}{means[clock]:>9.3f}{arrivals[latest]:>9.3f}"
              f"{skew:>9.3f}  {earliest}, {latest}")
        if skew > REGISTER_SKEW[corner]:
            fail(f"{corner}: {clock} register skew {skew:.3f} ns, over {REGISTER_SKEW[corner]} ns")
    if len(means) == 2:
        offset = means["s_axi_aclk"] - means["clk"]
        print(f"s_axi_aclk registers against clk: {offset:+.3f} ns (limit {AXI_OFFSET} ns)")
        if abs(offset) > AXI_OFFSET:
            fail(f"{corner}: s_axi_aclk registers arrive {offset:+.3f} ns from clk's mean")

    if len(srams) != SRAM_COUNT:
        fail(f"{corner}: {len(srams)} SRAM clock pins measured, not {SRAM_COUNT}")
    everything = {name: arrival for arrivals in registers.values() for name, arrival in arrivals.items()}
    print(f"{'SRAM':<28}{'size':>9}{'clock ns':>9}{'registers':>10}{'least ns':>9}{'mean ns':>9}{'most ns':>9}"
          f"{'window ns':>13}")
    for name in sorted(srams):
        master, arrival = srams[name]
        if master not in SRAM_WINDOW:
            fail(f"{corner}: {name} is a {master}, which has no window")
            continue
        low, high = SRAM_WINDOW[master][corner]
        advances = [everything[n] - arrival for n in neighbours.get(name, ()) if n in everything]
        if not advances:
            fail(f"{corner}: {name} has no register at its pins")
            continue
        least, most = min(advances), max(advances)
        flag = "" if low <= least and most <= high else "  outside"
        size = master.split("_")[3]
        print(f"{name:<28}{size:>9}{arrival:>9.3f}{len(advances):>10}{least:>9.3f}{statistics.mean(advances):>9.3f}"
              f"{most:>9.3f}{f'{low:.2f} to {high:.2f}':>13}{flag}")
        if least < low:
            fail(f"{corner}: {name} clock is only {least:.3f} ns ahead of its earliest register, under {low} ns")
        if most > high:
            fail(f"{corner}: {name} clock is {most:.3f} ns ahead of its latest register, over {high} ns")


def main():
    parser = argparse.ArgumentParser(description="Register skew, SRAM clock windows and the AXI clock offset")
    parser.add_argument("--database", required=True, help="database after the clock tree")
    parser.add_argument("--sdc", help="its constraints; the .sdc beside the database by default")
    parser.add_argument("--spef-slow", help="the database's extraction at the slow corner")
    parser.add_argument("--spef-fast", help="the database's extraction at the fast corner")
    parser.add_argument("--build", default="build/own_checks/clocks")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    args.sdc = args.sdc or os.path.splitext(args.database)[0] + ".sdc"
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    if bool(args.spef_slow) != bool(args.spef_fast):
        raise RuntimeError("give the SPEF of both corners or of neither")
    for path in (args.database, args.sdc, args.spef_slow, args.spef_fast):
        if path and not os.path.isfile(path):
            raise RuntimeError(f"no file {path}")
    print(f"database {args.database}, parasitics "
          f"{'from ' + args.spef_slow + ' and ' + args.spef_fast if args.spef_slow else 'estimated from placement'}")

    for corner in CORNERS:
        output = os.path.join(args.build, f"arrivals_{corner}.txt")
        run_openroad(args, corner, output, os.path.join(args.build, f"arrivals_{corner}.log"))
        report_corner(corner, *read_arrivals(args, corner, output))
    print(f"\n{time.time() - started:.0f} s")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("clock check passed")


try:
    main()
except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"FAIL: {error}")
    sys.exit(1)
