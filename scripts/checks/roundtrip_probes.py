#!/usr/bin/env python3
# Round-trip probes for the RTL or the netlists

import argparse
import re
import subprocess
import sys

from scan_chains import read_netlist

LANES = 4
BANKS = 8
WIDTHS = {"read_valid": 1, "read_address": 9, "read_word": 32}
BENCH_NAMES = {"read_valid": "request_valid", "read_address": "request_address", "read_word": "input_word"}


def rtl_probes():
    lines = []
    for lane in range(LANES):
        for port in range(2):
            interface = 4 * port + lane
            for register, width in WIDTHS.items():
                bench = BENCH_NAMES[register]
                lines.append(f"assign {bench}[{interface * width + width - 1}:{interface * width}] = "
                             f"dut.u_lane{lane}.{register}[{port}];")
    memories = [f"dut.u_bank{bank}.u_ram.u_macro.mem" for bank in range(BANKS)]
    return lines, memories


def netlist_probes(lane_path, top_path):
    # Find the lane's request and input registers by name
    lane = read_netlist(lane_path).get("lpe_lane")
    if lane is None:
        sys.exit(f"roundtrip_probes: FAIL, {lane_path} holds no module lpe_lane")
    found = {}
    for cell, name, pins in lane.instances:
        match = re.match(r"(read_valid|read_address|read_word)\[(\d+)\]\$", name)
        if match:
            if "Q" not in pins:
                sys.exit(f"roundtrip_probes: FAIL, register {name} ({cell}) has no Q pin")
            found[(match.group(1), int(match.group(2)))] = name
    lines = []
    for lane_index in range(LANES):
        for port in range(2):
            interface = 4 * port + lane_index
            for register, width in WIDTHS.items():
                bench = BENCH_NAMES[register]
                bits = []
                for bit in reversed(range(width)):
                    key = (register, port * width + bit)
                    if key not in found:
                        sys.exit(f"roundtrip_probes: FAIL, no flop for {register}[{key[1]}] in {lane_path}")
                    bits.append(f"dut.u_lane{lane_index}.\\{found[key]} .Q")
                lines.append(f"assign {bench}[{interface * width + width - 1}:{interface * width}] = "
                             "{" + ", ".join(bits) + "};")
    print(f"roundtrip_probes: {len(found)} request and input registers found in {lane_path}")

    # Find the SRAM instances of the top
    top = read_netlist(top_path).get("lpe_top")
    if top is None:
        sys.exit(f"roundtrip_probes: FAIL, {top_path} holds no module lpe_top")
    memories = []
    for bank in range(BANKS):
        names = [name for cell, name, pins in top.instances
                 if cell.startswith("sky130_sram_") and re.match(rf"u_bank{bank}\b", name)]
        if len(names) != 1:
            sys.exit(f"roundtrip_probes: FAIL, {len(names)} SRAM instances for bank {bank} in {top_path}")
        memories.append(f"dut.\\{names[0]} .mem")
    return lines, memories


def run_commit():
    """Name the checkout's commit, marked dirty where tracked files changed."""
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"], capture_output=True,
                                text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return result.stdout.strip() or "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", help="lane netlist")
    parser.add_argument("--top", help="top netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.lane and arguments.top:
        lines, memories = netlist_probes(arguments.lane, arguments.top)
    elif not arguments.lane and not arguments.top:
        lines, memories = rtl_probes()
    else:
        sys.exit("roundtrip_probes: give both netlists, or neither for the RTL")

    # Write the probes and the bank loader
    with open(arguments.out, "w") as handle:
        handle.write("// Round-trip probes, written by scripts/checks/roundtrip_probes.py\n")
        data = f"netlists {arguments.top} and {arguments.lane}" if arguments.lane else "RTL"
        handle.write(f"// Run: commit {run_commit()}, {data}\n")
        handle.write("\n".join(lines) + "\n\n")
        handle.write("task automatic load_banks();\n  for (int word = 0; word < 512; word++) begin\n")
        for bank, memory in enumerate(memories):
            handle.write(f"    {memory}[word] = bank_tag({bank}, word);\n")
        handle.write("  end\nendtask\n")
    print(f"roundtrip_probes: wrote {arguments.out}")


if __name__ == "__main__":
    main()
