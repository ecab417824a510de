#!/usr/bin/env python3
"""Scan shift simulation of one level's netlist through every chain, in Icarus."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = 4
CHAINS_PER_PARTITION = 5
PERIOD_NS = 40
FLOP_DELAY_NS = 0.1


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def need(path, what):
    if path is None or not Path(path).is_file():
        fail(f"missing {what}: {path}")
    return Path(path)


def read_chains(path):
    chains = {}
    current = None
    for line in need(path, "chain list").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            number, scan_in, scan_out, clock, count = fields[1:6]
            current = {"in": scan_in, "out": scan_out, "clock": clock, "count": int(count), "flops": []}
            chains[int(number)] = current
        elif current is None:
            fail(f"{path}: flop before the first chain line")
        else:
            current["flops"].append(line.strip())
    if not chains:
        fail(f"{path} lists no chain")
    for number, chain in chains.items():
        if len(chain["flops"]) != chain["count"]:
            fail(f"{path}: chain {number} names {len(chain['flops'])} flops, its header says {chain['count']}")
    return chains


def write_verilog_from_odb(odb, verilog, work):
    script = work / f"{verilog.stem}_write.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {verilog}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not verilog.is_file():
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"openroad could not write {verilog} from {odb}")


def netlist_of(path, work):
    path = need(path, "netlist")
    if path.suffix == ".odb":
        verilog = work / (path.stem + ".v")
        write_verilog_from_odb(path.resolve(), verilog, work)
        return verilog
    return path


def module_ports(verilog, module):
    text = verilog.read_text()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        fail(f"{verilog} holds no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def instance_names(verilog):
    names = set()
    for match in re.finditer(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", verilog.read_text(), re.M):
        names.add(match.group(1).lstrip("\\"))
    return names


def kit_cells_with_flop_delay(work):
    # Icarus lets a flop take the new value of a flop whose clock arrives a few buffers
    # earlier in zero delay. A short delay on each flop output keeps data behind the tree.
    kit = need(Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v",
               "kit cell models")
    lines = []
    flop = False
    for line in kit.read_text().splitlines():
        if line.startswith("module "):
            flop = bool(re.match(r"module sg13g2_s?df", line))
        if flop:
            line = re.sub(r"^(\s*buf) (\(Q(_N)?,)", rf"\1 #({FLOP_DELAY_NS}) \2", line)
        lines.append(line)
    cells = work / "sg13g2_stdcell.v"
    cells.write_text("\n".join(lines) + "\n")
    if f"buf #({FLOP_DELAY_NS}) (Q," not in cells.read_text():
        fail("no flop output delay was set in the kit models")
    return cells


def testbench(module, ports, width, cycles):
    connections = []
    for name, (direction, port_width) in sorted(ports.items()):
        if direction != "input":
            if name == "scan_out":
                connections.append(".scan_out (scan_out)")
            continue
        if name == "scan_in":
            value = "scan_in"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif re.search(r"(clk|aclk)$", name):
            value = "clock"
        elif re.search(r"(rst_n|resetn)$", name):
            value = "1'b1"
        else:
            value = f"{port_width}'d0"
        connections.append(f".{name} ({value})")
    joined = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps

module scan_shift_tb;

  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'d0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer response;

  always #{PERIOD_NS / 2} clock = !clock;

  {module} dut (
    {joined}
  );

  // Sample just after the falling edge, then drive the next bit for both edges to come
  initial begin
    $readmemb("stimulus.mem", stimulus);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      #1 $fdisplay(response, "%b", scan_out);
      #4 scan_in = stimulus[cycle];
    end
    $fclose(response);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["stsv_corr", "stsv_top"])
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist, .v or .odb")
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--partition-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--partition-chains", help="the partition's chain list, for the top")
    parser.add_argument("--out", help="work folder, build/scan_shift/LEVEL by default")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.out or ROOT / "build/scan_shift" / args.level).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"no {tool} on the path")

    # Netlists and chains
    netlist = netlist_of(args.netlist, work)
    sources = [netlist]
    chains = read_chains(args.chains)
    flops_of = {number: (netlist, chain["flops"]) for number, chain in chains.items()}
    if args.level == "stsv_top":
        if not args.partition_netlist or not args.partition_chains:
            fail("the top needs --partition-netlist and --partition-chains")
        partition_netlist = netlist_of(args.partition_netlist, work)
        sources.append(partition_netlist)
        partition_chains = read_chains(args.partition_chains)
        for partition in range(PARTITIONS):
            for number, chain in partition_chains.items():
                top_number = CHAINS_PER_PARTITION * partition + number
                if top_number in chains:
                    fail(f"chain {top_number} is listed by both levels")
                chains[top_number] = dict(chain, clock=f"u_corr{partition} {chain['clock']}")
                flops_of[top_number] = (partition_netlist, chain["flops"])

    ports = module_ports(netlist, args.level)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{args.level} has no scan_in or scan_out port")
    width = ports["scan_out"][1]
    missing = sorted(set(range(width)) - set(chains))
    if missing:
        fail(f"scan_out bits {missing} have no chain in the lists")
    extra = sorted(set(chains) - set(range(width)))
    if extra:
        fail(f"chains {extra} have no scan_out bit")

    # Every listed flop is in its netlist
    names = {}
    for number, (verilog, flops) in flops_of.items():
        if verilog not in names:
            names[verilog] = instance_names(verilog)
        absent = [flop for flop in flops if flop not in names[verilog]]
        if absent:
            fail(f"chain {number}: {len(absent)} flops are not in {verilog.name}, the first {absent[0]}")

    # Stimulus: a random stream, then the same stream with one bit flipped in each chain
    longest = max(chain["count"] for chain in chains.values())
    pattern_length = longest + 64
    cycles = 2 * pattern_length + longest + 2
    generator = random.Random(args.seed)
    streams = {}
    flips = {}
    for number in range(width):
        first = [generator.randint(0, 1) for _ in range(pattern_length)]
        flip = 16 + number
        second = list(first)
        second[flip] ^= 1
        flips[number] = pattern_length + flip
        streams[number] = first + second + [0] * (cycles - 2 * pattern_length)
    with open(work / "stimulus.mem", "w") as mem:
        for cycle in range(cycles):
            mem.write("".join(str(streams[number][cycle]) for number in reversed(range(width))) + "\n")

    # Build and run
    cells = kit_cells_with_flop_delay(work)
    sram_models = need(Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/"
                       "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "SRAM model")
    sram_core = need(sram_models.parent / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM core model")
    bench = work / "scan_shift_tb.v"
    bench.write_text(testbench(args.level, ports, width, cycles))
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(work / "shift.vvp"),
                            str(cells), str(sram_models), str(sram_core), *map(str, sources), str(bench)],
                           capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join(line for line in build.stderr.splitlines() if "sorry" not in line)[-3000:])
        fail("Icarus build")
    try:
        run = subprocess.run(["vvp", "-n", "shift.vvp"], cwd=work, capture_output=True, text=True,
                             timeout=int(os.environ.get("SCAN_TIMEOUT", "3600")))
    except subprocess.TimeoutExpired:
        fail("the simulation timed out")
    (work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"the simulation stopped with status {run.returncode}")
    responses = (work / "response.txt").read_text().split()
    if len(responses) != cycles:
        fail(f"{len(responses)} responses for {cycles} cycles")

    # Each chain's output must be its input exactly its length later
    failures = 0
    print(f"{'chain':>5}  {'clock':<20} {'flops':>5}  {'measured':>8}  result")
    for number in range(width):
        chain = chains[number]
        length = chain["count"]
        seen = [response[width - 1 - number] for response in responses]
        driven = [str(bit) for bit in streams[number]]
        matches = [seen[cycle] == driven[cycle - length] for cycle in range(length, cycles)]
        flip_seen = (seen[flips[number] + length] != seen[flips[number] - pattern_length + length]
                     and seen[flips[number] + length] in "01")
        if all(matches) and flip_seen:
            measured = str(length)
            result = "pass"
        else:
            failures += 1
            measured = "?"
            for offset in range(cycles // 2):
                if all(seen[cycle] == driven[cycle - offset] for cycle in range(offset, cycles)):
                    measured = str(offset)
                    break
            unknown = sum(1 for cycle in range(length, cycles) if seen[cycle] not in "01")
            result = f"FAIL ({matches.count(False)} wrong bits, {unknown} unknown, flipped bit {'seen' if flip_seen else 'lost'})"
        print(f"{number:>5}  {chain['clock']:<20} {length:>5}  {measured:>8}  {result}")

    print(f"FIGURE scan_chains {width}")
    print(f"FIGURE scan_flops {sum(chain['count'] for chain in chains.values())}")
    print(f"FIGURE scan_longest_chain {longest}")
    print(f"FIGURE scan_failed_chains {failures}")
    if failures:
        fail(f"{failures} of {width} chains")
    print(f"SCAN PASS {args.level}: {width} chains shifted in {cycles} cycles")


if __name__ == "__main__":
    main()
