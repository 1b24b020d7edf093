import argparse
import os
import random
import re
import time

import gate_sim

SHIFT_HALF_NS = 25.0
SCAN_WIDTH = 8
SHORT_PATTERN = 32


def read_chains(path):
    chains = {}
    problems = []
    for number, line in enumerate(open(path), start=1):
        text = line.strip()
        if not text or text.startswith("#") or text.lower().split() == ["chain", "position", "instance"]:
            continue
        match = re.fullmatch(r"(\d+)\s+(\d+)\s+(\S+)", text)
        if not match:
            problems.append(f"{path}:{number} is not 'chain position instance': {text}")
            continue
        chain, position, instance = int(match.group(1)), int(match.group(2)), match.group(3).replace("\\", "")
        chains.setdefault(chain, {})
        if position in chains[chain]:
            problems.append(f"{path}:{number} repeats position {position} of chain {chain}")
        chains[chain][position] = instance
    ordered = {}
    for chain, places in sorted(chains.items()):
        if chain >= SCAN_WIDTH:
            problems.append(f"chain {chain} has no scan_in bit")
        if sorted(places) != list(range(len(places))):
            problems.append(f"chain {chain} has gaps in its positions")
        ordered[chain] = [places[p] for p in sorted(places)]
    if not ordered:
        problems.append(f"{path} lists no chain")
    return ordered, problems


def netlist_flops(netlist):
    """{instance: cell} for every scan flip-flop of the netlist."""
    flops = {}
    instance = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(")
    with open(netlist) as lines:
        for line in lines:
            match = instance.match(line)
            if match:
                flops[match.group(2).lstrip("\\")] = match.group(1)
    return flops


def reference(name):
    return f"\\{name} " if re.search(r"\W", name) else name


def patterns(chains):
    """Ones and then zeros fill the longest chain, so that zeros pass the reset synchronizers while
    ones still lie beyond them, and random bits end in every flop for the position check."""
    longest = max(len(members) for members in chains.values())
    return [("ones", longest), ("zeros", longest), ("alternating", SHORT_PATTERN), ("pairs", SHORT_PATTERN),
            ("random", longest)]


def streams(chains):
    """One byte a cycle, bit c for scan_in[c]."""
    generator = random.Random(1)
    words = []
    schedule = [name for name, count in patterns(chains) for _ in range(count)]
    for cycle, pattern in enumerate(schedule):
        word = 0
        for chain in range(SCAN_WIDTH):
            offset = cycle + chain
            bit = {"ones": 1, "zeros": 0, "alternating": offset % 2, "pairs": (offset // 2) % 2}.get(pattern)
            if bit is None:
                bit = generator.getrandbits(1)
            word |= bit << chain
        words.append(word)
    return words


def write_bench(path, stream_file, chains, cycles):
    lengths = "\n".join(f"    length[{c}] = {len(m)};" for c, m in chains.items())
    probes = []
    for chain, members in chains.items():
        for position, name in enumerate(members):
            probes.append(f"      probe({chain}, {position}, dut.core.{reference(name)}.Q, shifts);")
    probes = "\n".join(probes)
    checked = "".join("1" if c in chains else "0" for c in reversed(range(SCAN_WIDTH)))
    open(path, "w").write(f"""`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};
  localparam int PROBES = 16;

  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic [7:0]  stream [0:CYCLES-1];
  int          length [0:7];
  int          mismatches [0:7];
  int          cycle;

  busselton_mer_ports dut (
    .clk(clk), .rst_n(1'b1), .s_axi_aclk(s_axi_aclk), .s_axi_aresetn(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .fe_valid(1'b0), .fe_carrier(13'd0), .fe_i(14'd0), .fe_q(14'd0),
    .s_axi_awvalid(1'b0), .s_axi_awaddr(16'd0), .s_axi_wvalid(1'b0), .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0), .s_axi_bready(1'b0), .s_axi_arvalid(1'b0), .s_axi_araddr(16'd0),
    .s_axi_rready(1'b0)
  );

  // both clocks shift together, rising edges aligned
  always #({SHIFT_HALF_NS}) begin
    clk = ~clk;
    s_axi_aclk = ~s_axi_aclk;
  end

  task automatic probe(input int chain, input int position, input logic value, input int shifts);
    logic expected;
    expected = stream[shifts - 1 - position][chain];
    if (value !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 5)
        $display("MISPLACED chain %0d position %0d holds %b after %0d shifts, not %b", chain, position, value, shifts, expected);
    end
  endtask

  // every flop against the chain report; a swap of two flops escapes one look with even odds, so look often
  task automatic probe_all(input int shifts);
{probes}
  endtask

  initial begin
    $readmemh("{stream_file}", stream);
{lengths}
    for (int c = 0; c < 8; c++) mismatches[c] = 0;

    // scan_in changes and scan_out is sampled at the falling edge, half a period from the shift edge
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < 8; c++) begin
        if (8'b{checked} >> c & 1 && cycle >= length[c] && scan_out[c] !== stream[cycle - length[c]][c]) begin
          mismatches[c]++;
          if (mismatches[c] <= 5)
            $display("MISMATCH chain %0d cycle %0d scan_out %b, shifted in as %b", c, cycle, scan_out[c], stream[cycle - length[c]][c]);
        end
      end
      if (cycle > CYCLES - PROBES) probe_all(cycle);
      scan_in = stream[cycle];
    end
    @(negedge clk);
    probe_all(CYCLES);

    for (int c = 0; c < 8; c++) if (8'b{checked} >> c & 1) $display("CHAIN %0d length %0d mismatches %0d", c, length[c], mismatches[c]);
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", default="build/busselton_mer/reports/scan_chains.txt")
    parser.add_argument("--build", default="build/own_checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    failures = []
    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            failures.append(f"no file {path}")
    if failures:
        gate_sim.finish(failures, "")
    chains, failures = read_chains(args.chains)
    flops = netlist_flops(args.netlist)
    listed = [name for members in chains.values() for name in members]
    for name in sorted(set(listed) - set(flops)):
        failures.append(f"{name} of the chain report is no scan flop of the netlist")
    if len(listed) != len(set(listed)):
        failures.append("the chain report names an instance twice")
    unlisted = sorted(set(flops) - set(listed))
    if unlisted:
        failures.append(f"{len(unlisted)} scan flops are in no chain, such as {unlisted[0]}")
    if failures:
        gate_sim.finish(failures, "")
    print(f"{len(chains)} chains of {', '.join(str(len(m)) for m in chains.values())} flops, "
          f"{len(flops)} scan flops in the netlist")

    wrapper = os.path.join(args.build, "ports.v")
    gate_sim.port_wrapper(args.netlist, wrapper)
    models = gate_sim.cell_models(os.path.join(args.build, "models"))
    words = streams(chains)
    cycles = len(words)
    stream_file = os.path.join(args.build, "stream.hex")
    open(stream_file, "w").write("\n".join(f"{word:02x}" for word in words) + "\n")
    bench = os.path.join(args.build, "scan_shift_tb.sv")
    write_bench(bench, os.path.abspath(stream_file), chains, cycles)

    image = os.path.join(args.build, "scan_shift.vvp")
    built = gate_sim.build([bench, wrapper, args.netlist] + models, "scan_shift_tb", image,
                           os.path.join(args.build, "build.log"))
    lines, ran = gate_sim.simulate(image, os.path.join(args.build, "sim.log"), args.timeout)

    reported = set()
    for line in lines:
        if line.startswith(("MISMATCH", "MISPLACED")):
            failures.append(line)
        elif line.startswith("CHAIN"):
            print(line)
            chain, _, mismatches = map(int, re.findall(r"\d+", line))
            reported.add(chain)
            if mismatches and not any(f" chain {chain} " in f for f in failures):
                failures.append(f"chain {chain}: {mismatches} mismatches")
    for chain in sorted(set(chains) - reported):
        failures.append(f"chain {chain} gave no result")
    print(f"{cycles} shift cycles: build {built:.0f} s, simulation {ran:.0f} s, total {time.time() - started:.0f} s")
    gate_sim.finish(failures, "scan shift check passed")


try:
    main()
except gate_sim.SimulationError as error:
    gate_sim.finish([str(error)], "")
