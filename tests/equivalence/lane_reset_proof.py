#!/usr/bin/env python3
# Lane reset equivalence proof

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

LANE_FILES = ["rtl/common/lpe_pkg.sv", "rtl/common/lpe_clock_gate.sv", "rtl/lane/lpe_lane_background.sv",
              "rtl/lane/lpe_lane_centroid.sv", "rtl/lane/lpe_lane_filter.sv", "rtl/lane/lpe_lane_line_buffer.sv",
              "rtl/lane/lpe_lane_tracker.sv", "rtl/lane/lpe_lane.sv"]

# Same behaviour as the kit cell: a latch that takes GATE | SCE while CLK is low, ANDed with CLK
CLOCK_GATE_MODEL = """module sky130_fd_sc_hd__sdlclkp_4(input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

BEAT_VALID_NOT_RESET = [
    ("      beat_valid <= 1'b0;\n      beat_port <= 1'b0;", "      beat_port <= 1'b0;"),
    ("      beat_valid <= beat_accept;\n      beat_port <= pix_port;", "      beat_port <= pix_port;"),
    ("  always_ff @(posedge clk) begin\n    beat_pixel <= pix_data;",
     "  always_ff @(posedge clk) begin\n    beat_valid <= beat_accept;\n    beat_pixel <= pix_data;"),
]

# The proof is a k-induction over the miter with its lemmas. The controls drop the lemmas and must find a
# difference at the ports within the bound, and the cover must reach a write request.
CASES = [
    {"name": "beat_valid_reset", "mode": "prove", "depth": 4, "expect": "PASS", "quiet_in_reset": 1, "lemmas": 1,
     "edits": BEAT_VALID_NOT_RESET,
     "what": "beat_valid is never reset, with pix_valid low before every edge inside the reset"},
    {"name": "frame_open", "mode": "prove", "depth": 4, "expect": "PASS", "quiet_in_reset": 1, "lemmas": 1,
     "edits": [("assign clock_enable = frame_open ||", "assign clock_enable = 1'b0 ||")],
     "what": "frame_open stuck at 0 in the clock enable"},
    {"name": "beat_valid_reset_cover", "mode": "cover", "depth": 48, "expect": "PASS", "quiet_in_reset": 1,
     "lemmas": 0, "edits": BEAT_VALID_NOT_RESET,
     "what": "the same miter reaches a write request"},
    {"name": "beat_valid_reset_pixels_in_reset", "mode": "bmc", "depth": 24, "expect": "FAIL", "quiet_in_reset": 0,
     "lemmas": 0, "edits": BEAT_VALID_NOT_RESET,
     "what": "beat_valid is never reset, with pix_valid free inside the reset"},
    {"name": "port_busy", "mode": "bmc", "depth": 24, "expect": "FAIL", "quiet_in_reset": 1, "lemmas": 0,
     "edits": [("assign port_busy[1] = (beat_valid && beat_port)", "assign port_busy[1] = (beat_valid && !beat_port)")],
     "what": "beat_port inverted in the port_busy[1] term"},
]

# A control counts only when one of these assertions of the miter fails
PORT_ASSERTIONS = ["assert (outputs_equal)", "assert (write_data_equal[0])", "assert (write_data_equal[1])"]


def say(text):
    print(text, flush=True)


def prepare(out, case, solver):
    work = os.path.join(out, case["name"])
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    for path in LANE_FILES:
        shutil.copy(os.path.join(ROOT, path), work)
    for name in ["lane_miter.sv", "lane_pair.sv"]:
        shutil.copy(os.path.join(ROOT, "tests/equivalence", name), work)
    open(os.path.join(work, "sdlclkp_model.sv"), "w").write(CLOCK_GATE_MODEL)

    # Write the mutated copy under its own module name
    text = open(os.path.join(work, "lpe_lane.sv")).read()
    text = text.replace("module lpe_lane #(", "module lpe_lane_mutant #(", 1)
    for old, new in case["edits"]:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"{case['name']}: '{old}' occurs {count} times in lpe_lane.sv, expected once")
        text = text.replace(old, new)
    open(os.path.join(work, "lpe_lane_mutant.sv"), "w").write(text)

    sources = ["lpe_pkg.sv", "sdlclkp_model.sv"] + [os.path.basename(path) for path in LANE_FILES[1:]]
    sources += ["lpe_lane_mutant.sv", "lane_pair.sv"]
    # Remove the RTL's immediate assertions, which check the lane and not the equivalence, and which
    # illegal beats would fail.
    sby = f"""[options]
mode {case['mode']}
depth {case['depth']}
multiclock on

[engines]
smtbmc {solver}

[script]
plugin -i slang
read_slang --top lane_pair {' '.join(sources)}
chformal -remove
read_verilog -formal lane_miter.sv
chparam -set QUIET_IN_RESET {case['quiet_in_reset']} -set CHECK_LEMMAS {case['lemmas']} lane_miter
prep -top lane_miter

[files]
""" + "\n".join(sources + ["lane_miter.sv"]) + "\n"
    open(os.path.join(work, "proof.sby"), "w").write(sby)
    return work


def run(work, timeout):
    log = os.path.join(work, "sby.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            subprocess.run(["sby", "-f", "proof.sby"], stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", time.time() - start, f"no verdict after {timeout} s", False
    text = open(log).read()
    match = re.search(r"DONE \((\w+), rc=\d+\)", text)
    status = match.group(1) if match else "ERROR"
    failed = re.search(r"failed assertion \S+ at lane_miter\.sv:(\d+)", text)
    at_port = False
    detail = ""
    if failed:
        line = open(os.path.join(work, "lane_miter.sv")).read().split("\n")[int(failed.group(1)) - 1].strip()
        at_port = any(line.startswith(assertion) for assertion in PORT_ASSERTIONS)
        detail = f"({line} fails)"
    return status, time.time() - start, detail, at_port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="work folder, emptied per case")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per case")
    parser.add_argument("--solver", default="yices", help="SMT solver of smtbmc")
    parser.add_argument("names", nargs="*", help="cases to run (default: all)")
    args = parser.parse_args()

    cases = [case for case in CASES if not args.names or case["name"] in args.names]
    failures = []
    for case in cases:
        say(f"{case['name']}: {case['what']}, {case['mode']} to depth {case['depth']} on {args.solver}, expecting {case['expect']}")
        work = prepare(args.out, case, args.solver)
        status, seconds, detail, at_port = run(work, args.timeout)
        say(f"  {status} after {seconds:.0f} s {detail}".rstrip())
        if status != case["expect"]:
            failures.append(f"{case['name']} gave {status}, expected {case['expect']}")
        elif status == "FAIL" and not at_port:
            failures.append(f"{case['name']} failed on a lemma, not at the ports")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
