# Karaj-LPE build

# Make reruns a stage when the content of a committed input changes, not its file time, because a
# build folder is often reused under a checkout that was laid anew. Each stage depends on a stamp,
# build/LEVEL/STAGE.inputs, which holds the sha256 sums of the committed files that the stage reads,
# and on the file that the stage before it wrote. The stamp's rule runs every time and rewrites the
# stamp only when a sum differs, so its file time moves only with the content. A stage that fails
# leaves no output (.DELETE_ON_ERROR).
.DELETE_ON_ERROR:
SHELL := /bin/bash

# Stop at once without the flow and kit folders
# Synthesis and the kit's views read both, so a missing one would otherwise surface deep inside a tool.
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: point it at the flow folder of OpenROAD-flow-scripts, for example /opt/orfs/flow)
endif
ifeq ($(strip $(PDK_ROOT)),)
$(error PDK_ROOT is not set: point it at the folder that holds sky130A, for example /opt/pdk)
endif
$(foreach folder,FLOW_HOME PDK_ROOT,$(if $(wildcard $($(folder))/.),,$(error $(folder) is $($(folder)), which is not a folder)))

.PHONY: all ci kit FORCE

all: lane-abstract lane-gds

# The test command of CI, from an empty build folder
ci: ci-model ci-function ci-lane lane-early ci-top-early ci-top-check ci-rdc
	@echo "ci: 7 passed, 0 failed"

# Rewrite a stamp with the sums of its prerequisites, if they changed
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# SRAM run-time views, shared by the levels
SRAM_VIEWS := build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

kit: $(SRAM_VIEWS)

build/kit/kit.inputs: flow/common/sram_views.tcl flow/common/kit.tcl flow/common/lef_antenna.tcl FORCE
	$(write_stamp)

$(SRAM_VIEWS) &: build/kit/kit.inputs
	tclsh flow/common/sram_views.tcl

include flow/lane.mk
include flow/top.mk
include flow/checks.mk
include flow/ci.mk
include flow/handoff_sdc.mk
