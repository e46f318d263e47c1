#!/usr/bin/env python3
# SRAM simulation model for Icarus

import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
MEMORY = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"
FIRST_USE = "  reg  csb0_reg;"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sram_model.py OUTPUT.v")
    source = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/verilog", MACRO + ".v")
    print(f"sram_model: reading {source}")
    with open(source) as handle:
        text = handle.read()

    # Declare the memory ahead of the port blocks that read it
    # Icarus rejects the shipped order, in which mem is indexed before its declaration.
    if text.count(MEMORY) != 1 or text.count(FIRST_USE) != 1:
        sys.exit("sram_model: FAIL, the kit's model no longer has the lines this script moves")
    text = text.replace(MEMORY, "")
    text = text.replace(FIRST_USE, "  " + MEMORY + "\n\n" + FIRST_USE)

    # Silence the per-access messages
    text, count = re.subn(r"parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;", text)
    if count != 1:
        sys.exit("sram_model: FAIL, no VERBOSE parameter found")

    # Give the model a time unit, as its delays assume nanoseconds
    text = "`timescale 1ns/1ps\n" + text

    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[1])), exist_ok=True)
    with open(sys.argv[1], "w") as handle:
        handle.write("// Run-time copy of the PDK's SRAM model, reordered for Icarus by scripts/checks/sram_model.py\n")
        handle.write(text)
    print(f"sram_model: wrote {sys.argv[1]}")


if __name__ == "__main__":
    main()
