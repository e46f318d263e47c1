#!/usr/bin/env python3
# Scan chain lengths from gate netlists

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__se?df\w+$")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__(e?df\w+|dl[xr]\w+)$")
PASSING = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
LANES = 4
HCLK_CHAINS = {5}


def plain(name):
    return name.strip().lstrip("\\").strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


def read_netlist(path):
    """Return {module name: Module} for a structural netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(plain(match.group(1)))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                bits = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", words[1])
                for name in re.sub(r"\[[^\]]*\]", "", words[1]).split(","):
                    module.ports[plain(name)] = words[0]
                    module.widths[plain(name)] = abs(int(bits.group(1)) - int(bits.group(2))) + 1 if bits else 1
            elif words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif words[0] == "assign":
                target, source = words[1].split("=", 1)
                module.aliases[plain(target)] = plain(source)
            else:
                instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
                if not instance:
                    sys.exit(f"scan_chains: FAIL, can't read the statement '{statement[:80]}' in {path}")
                pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3))}
                module.instances.append((plain(instance.group(1)), plain(instance.group(2)), pins))
        modules[module.name] = module
    if not modules:
        sys.exit(f"scan_chains: FAIL, no module found in {path}")
    return modules


def report_shorts(module):
    """Print every net that more than one cell output, assign or input port drives."""
    drivers = {}
    for name, direction in module.ports.items():
        if direction == "input":
            drivers.setdefault(name, []).append(f"input {name}")
    for cell, name, pins in module.instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append(f"{name}/{pin}")
    for target in module.aliases:
        drivers.setdefault(target, []).append(f"assign to {target}")
    for net, sources in sorted(drivers.items()):
        if len(sources) > 1:
            print(f"scan_chains: note, net {net} of {module.name} has {len(sources)} drivers: {', '.join(sources)}")


def count_flops(module):
    scan = [name for cell, name, pins in module.instances if SCAN_FLOP.match(cell)]
    plain_flops = [name for cell, name, pins in module.instances if PLAIN_FLOP.match(cell) and not SCAN_FLOP.match(cell)
                   and not CLOCK_GATE.match(cell)]
    return scan, plain_flops


def clock_domains(module, clocks):
    """Map each scan flop of the module to the clock port that reaches its CLK pin."""
    drivers = {}
    for cell, name, pins in module.instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, pins)
    domains = {}
    for cell, name, pins in module.instances:
        if not SCAN_FLOP.match(cell):
            continue
        net = pins.get("CLK")
        for _ in range(200):
            if net in clocks:
                break
            if net in module.aliases:
                net = module.aliases[net]
                continue
            if net not in drivers:
                sys.exit(f"scan_chains: FAIL, the clock of {name} comes from {net}, which no cell or clock port drives")
            driver_cell, driver_name, driver_pins = drivers[net]
            if PASSING.match(driver_cell):
                net = driver_pins["A"]
            elif CLOCK_GATE.match(driver_cell):
                net = driver_pins["CLK"]
            else:
                sys.exit(f"scan_chains: FAIL, the clock of {name} passes {driver_name} ({driver_cell}), "
                         "which this script can't follow")
        else:
            sys.exit(f"scan_chains: FAIL, the clock of {name} does not reach a clock port within 200 cells")
        domains[name] = net
    return domains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--top", help="top netlist; without it the lane is the design")
    parser.add_argument("--out", required=True, help="include file for the testbench")
    arguments = parser.parse_args()

    # Count the lane's scan flops
    print(f"scan_chains: reading {arguments.lane}")
    lane_modules = read_netlist(arguments.lane)
    if "lpe_lane" not in lane_modules:
        sys.exit(f"scan_chains: FAIL, {arguments.lane} holds no module lpe_lane")
    report_shorts(lane_modules["lpe_lane"])
    lane_scan, lane_plain = count_flops(lane_modules["lpe_lane"])
    print(f"scan_chains: lpe_lane has {len(lane_scan)} scan flops and {len(lane_plain)} other flops or latches")

    # Set each chain's expected length
    # The flow splits the top's flops of one clock between that clock's chains by location, so the
    # bench measures each of those chains and holds their sum to the clock's flop count.
    lengths = []
    bounds = []
    on_hclk = []
    core = 0
    fabric = 0
    if arguments.top is None:
        lengths = [len(lane_scan)]
        bounds = list(lengths)
        on_hclk = [0]
    else:
        # Count the top's scan flops per clock
        print(f"scan_chains: reading {arguments.top}")
        top_modules = read_netlist(arguments.top)
        if "lpe_top" not in top_modules:
            sys.exit(f"scan_chains: FAIL, {arguments.top} holds no module lpe_top")
        top = top_modules["lpe_top"]
        lanes = [name for cell, name, pins in top.instances if cell == "lpe_lane"]
        if sorted(lanes) != [f"u_lane{index}" for index in range(LANES)]:
            sys.exit(f"scan_chains: FAIL, the top holds lanes {lanes}, not u_lane0 to u_lane3")
        report_shorts(top)
        _, top_plain = count_flops(top)
        domains = clock_domains(top, {"clk", "hclk"})
        core = sum(1 for port in domains.values() if port == "clk")
        fabric = sum(1 for port in domains.values() if port == "hclk")
        print(f"scan_chains: lpe_top has {core} scan flops on clk, {fabric} on hclk "
              f"and {len(top_plain)} other flops or latches")
        chains = top.widths.get("scan_in", 0)
        if top.ports.get("scan_in") != "input" or top.widths.get("scan_out") != chains or chains <= LANES:
            sys.exit(f"scan_chains: FAIL, the top's scan_in and scan_out give no chain beyond the {LANES} lanes")
        if max(HCLK_CHAINS) >= chains:
            sys.exit(f"scan_chains: FAIL, the top has {chains} chains, "
                     f"too few for the hclk chains {sorted(HCLK_CHAINS)}")
        on_hclk = [int(chain in HCLK_CHAINS) for chain in range(chains)]
        lengths = [len(lane_scan)] * LANES + [0] * (chains - LANES)
        bounds = lengths[:LANES] + [fabric if on_hclk[chain] else core for chain in range(LANES, chains)]

    for chain, length in enumerate(lengths):
        if length:
            print(f"scan_chains: chain {chain} should hold {length} flops")
        else:
            clock = "hclk" if on_hclk[chain] else "clk"
            print(f"scan_chains: chain {chain} is measured, and the top's chains on {clock} should hold "
                  f"{bounds[chain]} flops together")

    # Write the expected lengths for the testbench
    # Icarus takes no unpacked array parameters, so the lengths come as functions. A length of 0
    # marks a chain that the bench measures.
    with open(arguments.out, "w") as handle:
        handle.write("// Expected chain lengths, written by scripts/checks/scan_chains.py\n")
        if arguments.top is not None:
            handle.write("`define SCAN_TOP_LEVEL\n")
        handle.write(f"localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"localparam int LONGEST = {max(bounds)};\n")
        handle.write(f"localparam int LANE_CHAIN = {len(lane_scan)};\n")
        handle.write(f"localparam int TOP_CLK_FLOPS = {core};\n")
        handle.write(f"localparam int TOP_HCLK_FLOPS = {fabric};\n")
        bits = "".join(map(str, reversed(on_hclk)))
        handle.write(f"localparam logic [CHAINS-1:0] ON_HCLK = {len(lengths)}'b{bits};\n")
        for function, values in (("chain_length", lengths), ("chain_bound", bounds)):
            handle.write(f"function automatic int {function}(input int chain);\n  case (chain)\n")
            for chain, value in enumerate(values):
                handle.write(f"    {chain}: return {value};\n")
            handle.write("    default: return 0;\n  endcase\nendfunction\n")
    print(f"scan_chains: wrote {arguments.out}")


if __name__ == "__main__":
    main()
