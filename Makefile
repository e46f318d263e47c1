# Karaj-LPE build

# A stage depends on the committed scripts, constraints and RTL that it reads, and on the file that the
# stage before it wrote under build/. Make compares file times, so a stage reruns whenever one of
# its inputs has been rewritten since, and a stage that fails leaves no output (.DELETE_ON_ERROR).
.DELETE_ON_ERROR:
SHELL := /bin/bash

.PHONY: all ci kit

all: lane-abstract

# Other fragments add their own checks to ci
ci: ci-lane lane-early

# SRAM run-time views, shared by the levels
SRAM_VIEWS := build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

kit: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: flow/common/sram_views.tcl flow/common/kit.tcl
	tclsh flow/common/sram_views.tcl

include flow/lane.mk
include flow/top.mk
