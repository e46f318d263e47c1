#!/usr/bin/env python3
# Hand-made mutant check

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Same behaviour as the kit cell: a latch that takes GATE | SCE while CLK is low, ANDed with CLK
CLOCK_GATE_MODEL = """`timescale 1ns/1ps
module sky130_fd_sc_hd__sdlclkp_4(input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

BENCHES = {
    "top": {
        "top": "lpe_tb",
        "rtl": ["rtl/common/lpe_pkg.sv", "rtl/common/lpe_bank_ram.sv", "rtl/common/lpe_clock_gate.sv",
                "rtl/common/lpe_reset_sync.sv", "rtl/common/lpe_sync.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
        "bench": ["tb/lpe_tb.sv"],
        "include": "tb",
        "sram": True,
    },
    "reset": {
        "top": "reset_edge_tb",
        "rtl": ["rtl/common/lpe_pkg.sv", "rtl/common/lpe_bank_ram.sv", "rtl/common/lpe_clock_gate.sv",
                "rtl/common/lpe_reset_sync.sv", "rtl/common/lpe_sync.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
        "bench": ["tests/reset/reset_edge_tb.sv"],
        "include": "tests/reset",
        "sram": True,
    },
    "lane": {
        "top": "lpe_lane_tb",
        "rtl": ["rtl/common/lpe_pkg.sv", "rtl/common/lpe_clock_gate.sv", "rtl/lane/*.sv"],
        "bench": ["tests/lane/lpe_lane_tb.sv"],
        "include": "tests/lane",
        "sram": False,
    },
}

# Each edit is (file, exact text, replacement), and the text must occur exactly once.
# A file that does not exist in rtl/ is created from the first file named in its edit list.
MUTANTS = {
    "hrdata_refuse": {
        "what": "u_ahb.refuse stuck at 0 in '!refuse', in the logic of u_ahb.hrdata (lpe_ahb_regs.sv:351)",
        "bench": "top",
        "runs": ["+test=ahb"],
        "edits": [("rtl/top/lpe_ahb_regs.sv", "if (take && !hwrite && !refuse) begin", "if (take && !hwrite && !1'b0) begin")],
    },
    "lane0_beat_valid_reset_top": {
        "what": "u_lane0.beat_valid is never reset (lpe_lane.sv:166), at the top's ports",
        "bench": "top",
        "runs": ["+test=reset_core +seed=5", "+test=reset_both +seed=11"],
        "copies": [("rtl/lane/lpe_lane.sv", "rtl/lane/lpe_lane_beat_mutant.sv")],
        "edits": [
            ("rtl/lane/lpe_lane_beat_mutant.sv", "module lpe_lane #(", "module lpe_lane_beat_mutant #("),
            ("rtl/lane/lpe_lane_beat_mutant.sv", "      beat_valid <= 1'b0;\n      beat_port <= 1'b0;",
             "      beat_port <= 1'b0;"),
            ("rtl/lane/lpe_lane_beat_mutant.sv", "      beat_valid <= beat_accept;\n      beat_port <= pix_port;",
             "      beat_port <= pix_port;"),
            ("rtl/lane/lpe_lane_beat_mutant.sv", "  always_ff @(posedge clk) begin\n    beat_pixel <= pix_data;",
             "  always_ff @(posedge clk) begin\n    beat_valid <= beat_accept;\n    beat_pixel <= pix_data;"),
            ("rtl/top/lpe_top.sv", "  lpe_lane u_lane0 (", "  lpe_lane_beat_mutant u_lane0 ("),
        ],
        "expect": "pass",
    },
    "host_write_bit": {
        "what": "bit 22 of the host write data stuck at 0 (lpe_readout.sv:309), which the record words read back after "
                "the core resets under pixel traffic must show",
        "bench": "top",
        "runs": ["+test=reset_core +seed=5"],
        "edits": [("rtl/top/lpe_readout.sv", "      wr_data_q <= cmd_wdata;",
                   "      wr_data_q <= {cmd_wdata[31:23], 1'b0, cmd_wdata[21:0]};")],
    },
    "frame_ahb_in_reset": {
        "what": "u_frame.ahb_in_reset stuck at 0 (lpe_top.sv:343), so core events that arrive while the AHB side is in "
                "reset reach IRQ_STATUS after its release",
        "bench": "reset",
        "runs": ["+test=events_through_hresetn"],
        "edits": [("rtl/top/lpe_top.sv", "    .ahb_in_reset(ahb_in_reset),\n    .cfg_valid(cfg_valid),",
                   "    .ahb_in_reset(1'b0),\n    .cfg_valid(cfg_valid),")],
    },
    "lane_beat_valid_reset": {
        "what": "beat_valid is never reset (lpe_lane.sv:166), at the lane's ports",
        "bench": "lane",
        "runs": ["+test=reset"],
        "edits": [
            ("rtl/lane/lpe_lane.sv", "      beat_valid <= 1'b0;\n      beat_port <= 1'b0;", "      beat_port <= 1'b0;"),
            ("rtl/lane/lpe_lane.sv", "      beat_valid <= beat_accept;\n      beat_port <= pix_port;",
             "      beat_port <= pix_port;"),
            ("rtl/lane/lpe_lane.sv", "  always_ff @(posedge clk) begin\n    beat_pixel <= pix_data;",
             "  always_ff @(posedge clk) begin\n    beat_valid <= beat_accept;\n    beat_pixel <= pix_data;"),
        ],
    },
    "lane_port_busy": {
        "what": "beat_port inverted in 'beat_valid && beat_port', in the logic of port_busy (lpe_lane.sv:160)",
        "bench": "lane",
        "runs": ["+test=ports"],
        "edits": [("rtl/lane/lpe_lane.sv", "assign port_busy[1] = (beat_valid && beat_port)",
                   "assign port_busy[1] = (beat_valid && !beat_port)")],
    },
    "lane_frame_open": {
        "what": "frame_open stuck at 0 (lpe_lane.sv:141)",
        "bench": "lane",
        "runs": ["+test=ports", "+test=reset"],
        "edits": [("rtl/lane/lpe_lane.sv", "assign clock_enable = frame_open ||", "assign clock_enable = 1'b0 ||")],
        "expect": "pass",
    },
}


def say(text):
    print(text, flush=True)


def expand(patterns, base):
    files = []
    for pattern in patterns:
        if "*" in pattern:
            folder, mask = os.path.split(pattern)
            regex = re.compile("^" + re.escape(mask).replace(r"\*", ".*") + "$")
            found = sorted(name for name in os.listdir(os.path.join(base, folder)) if regex.match(name))
            files += [os.path.join(base, folder, name) for name in found]
        else:
            files.append(os.path.join(base, pattern))
    return files


def prepare(out, name, mutant):
    work = os.path.join(out, name)
    if os.path.isdir(work):
        shutil.rmtree(work)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "rtl"))
    for source, target in (mutant or {}).get("copies", []):
        shutil.copy(os.path.join(work, source), os.path.join(work, target))
    for path, old, new in (mutant or {}).get("edits", []):
        full = os.path.join(work, path)
        text = open(full).read()
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"mutant {name}: '{old}' occurs {count} times in {path}, expected once")
        open(full, "w").write(text.replace(old, new))
        say(f"  {path}: '{old.strip()}' -> '{new.strip()}'")
    return work


def sram_model(out):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("PDK_ROOT is not set, so the SRAM model cannot be found")
    source = os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros/verilog", SRAM + ".v")
    if not os.path.isfile(source):
        raise SystemExit(f"SRAM model {source} is missing")
    target = os.path.join(out, SRAM + ".v")
    text = open(source).read()
    quiet = text.replace("parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;")
    if quiet == text:
        raise SystemExit("the SRAM model has no 'parameter VERBOSE = 1 ;' line to silence")
    open(target, "w").write(quiet)
    return target


def build(out, work, bench_name, jobs):
    bench = BENCHES[bench_name]
    models = [os.path.join(out, "sdlclkp.v")]
    if bench["sram"]:
        models.append(os.path.join(out, SRAM + ".v"))
    sources = models + expand(bench["rtl"], work) + expand(bench["bench"], ROOT)
    obj = os.path.join(work, "obj_" + bench_name)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", str(jobs), "--top-module", bench["top"], "-I" + os.path.join(ROOT, bench["include"]),
               "--Mdir", obj, "-o", "bench"] + sources
    log = os.path.join(work, "build_" + bench_name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        raise SystemExit(f"build of {work} failed, see {log}")
    return os.path.join(obj, "bench")


def run(binary, plusargs, log, timeout):
    command = [binary] + plusargs.split() + ["+period_ns=12.5"]
    try:
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "fail", "timed out"
    # Leave out the run summary that Verilator prints after $finish
    lines = [line.rstrip() for line in open(log) if line.strip() and not line.startswith("- ")]
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line:
            return "fail", line.strip()
    if not lines or lines[-1] != "BENCH PASS":
        return "fail", "no BENCH PASS at the end"
    return "pass", "BENCH PASS"


def check(out, name, mutant, jobs, timeout):
    say(f"{name}: {mutant['what'] if mutant else 'design as written'}")
    work = prepare(out, name, mutant)
    say(f"  building the {mutant['bench']} bench" if mutant else "  building")
    binary = build(out, work, mutant["bench"], jobs)
    outcomes = []
    for plusargs in mutant["runs"]:
        log = os.path.join(work, "run." + plusargs.replace("+", "").replace(" ", ",") + ".log")
        verdict, line = run(binary, plusargs, log, timeout)
        say(f"  {plusargs}: {verdict} ({line})")
        outcomes.append(verdict)
    return outcomes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="mutants to check (default: all)")
    parser.add_argument("--out", required=True, help="work folder, emptied per mutant")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    names = args.names or list(MUTANTS)
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        raise SystemExit(f"unknown mutants: {', '.join(unknown)}")
    os.makedirs(args.out, exist_ok=True)
    open(os.path.join(args.out, "sdlclkp.v"), "w").write(CLOCK_GATE_MODEL)
    sram_model(args.out)

    # Run the design first, on every bench and run that a mutant uses
    failures = []
    start = time.time()
    benches = {}
    for name in names:
        benches.setdefault(MUTANTS[name]["bench"], set()).update(MUTANTS[name]["runs"])
    for bench, runs in sorted(benches.items()):
        design = {"what": f"design as written, {bench} bench", "bench": bench, "runs": sorted(runs)}
        outcomes = check(args.out, "design_" + bench, design, args.jobs, args.timeout)
        if "fail" in outcomes:
            failures.append(f"design on the {bench} bench")

    # A mutant must fail some run, unless it is listed as one that no legal input shows
    for name in names:
        mutant = MUTANTS[name]
        outcomes = check(args.out, name, mutant, args.jobs, args.timeout)
        expected = mutant.get("expect", "fail")
        if expected == "fail" and "fail" not in outcomes:
            failures.append(f"{name} passes every run")
        elif expected == "pass" and "fail" in outcomes:
            failures.append(f"{name} fails a run, so it is not as silent as recorded")
        say(f"  {name}: {'caught' if 'fail' in outcomes else 'not caught'}, expected {'caught' if expected == 'fail' else 'not caught'}")

    say(f"done in {time.time() - start:.0f} s")
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
