# Lane flow, from RTL to the routed lane and its views

LANE_BUILD := build/lane
LANE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LANE_RTL := rtl/common/lpe_pkg.sv rtl/common/lpe_clock_gate.sv $(wildcard rtl/lane/*.sv)
LANE_COMMON := flow/common/kit.tcl flow/common/session.tcl
LANE_SDC := constraints/lpe_lane/func.sdc constraints/lpe_lane/shift.sdc
LANE_LIBS := $(foreach corner,$(LANE_CORNERS),$(LANE_BUILD)/lpe_lane_$(corner).lib)
LANE_PLACED := $(LANE_BUILD)/placed
LANE_PLACED_VIEWS := $(LANE_PLACED)/lpe_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_PLACED)/lpe_lane_$(corner).lib)
LANE_HANDOFF_SDC := $(LANE_BUILD)/lpe_lane_func.sdc $(LANE_BUILD)/lpe_lane_shift.sdc
LANE_OPENROAD := openroad -no_init -exit

# Run one step with its log under the build folder, and print its time
define lane_stage
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	@echo "lane: $(1) started, log in $(LANE_BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(LANE_BUILD)/logs/$(1).log 2>&1; then \
	  echo "lane: $(1) finished in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(LANE_BUILD)/logs/$(1).log; \
	  echo "lane: $(1) failed after $$(( $$(date +%s) - start )) s"; \
	  exit 1; \
	fi
endef

.PHONY: lane-synth lane-floorplan lane-pdn lane-global-place lane-scan lane-place lane-cts lane-groute lane-route
.PHONY: lane-final lane-gds lane-abstract lane-placed-abstract lane-image lane-signoff
.PHONY: ci-lane lane-early lane-clean

lane-synth: $(LANE_BUILD)/synth.v
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-pdn: $(LANE_BUILD)/pdn.odb
lane-global-place: $(LANE_BUILD)/global_place.odb
lane-scan: $(LANE_BUILD)/scan.odb
lane-place: $(LANE_BUILD)/place.odb
lane-cts: $(LANE_BUILD)/cts.odb
lane-groute: $(LANE_BUILD)/groute.odb
lane-route: $(LANE_BUILD)/route.odb
lane-final: $(LANE_BUILD)/final.odb
lane-gds: $(LANE_BUILD)/final.gds
lane-abstract: $(LANE_BUILD)/lpe_lane.lef $(LANE_LIBS) $(LANE_HANDOFF_SDC)
lane-placed-abstract: $(LANE_PLACED_VIEWS)
lane-image: $(LANE_BUILD)/lpe_lane.png

# Stamps of the committed inputs of each stage
$(LANE_BUILD)/synth.inputs: flow/lane/synth.tcl flow/common/kit.tcl flow/common/synth_steps.tcl $(LANE_RTL) FORCE
	$(write_stamp)
$(LANE_BUILD)/floorplan.inputs: flow/lane/floorplan.tcl $(LANE_COMMON) $(LANE_SDC) FORCE
	$(write_stamp)
$(LANE_BUILD)/pdn.inputs: flow/lane/pdn.tcl $(LANE_COMMON) FORCE
	$(write_stamp)
$(LANE_BUILD)/global_place.inputs: flow/lane/global_place.tcl $(LANE_COMMON) $(LANE_SDC) FORCE
	$(write_stamp)
$(LANE_BUILD)/scan.inputs: flow/lane/scan.tcl $(LANE_COMMON) $(LANE_SDC) FORCE
	$(write_stamp)
$(LANE_BUILD)/place.inputs: flow/lane/place.tcl $(LANE_COMMON) $(LANE_SDC) FORCE
	$(write_stamp)
$(LANE_BUILD)/cts.inputs: flow/lane/cts.tcl flow/common/clock_tree.tcl $(LANE_COMMON) $(LANE_SDC) FORCE
	$(write_stamp)
$(LANE_BUILD)/groute.inputs: flow/lane/groute.tcl flow/common/clock_tree.tcl $(LANE_COMMON) $(LANE_SDC) FORCE
	$(write_stamp)
$(LANE_BUILD)/route.inputs: flow/lane/route.tcl $(LANE_COMMON) $(LANE_SDC) FORCE
	$(write_stamp)
$(LANE_BUILD)/final.inputs: flow/lane/final.tcl $(LANE_COMMON) FORCE
	$(write_stamp)
$(LANE_BUILD)/gds.inputs: flow/lane/gds.tcl flow/common/stream_gds.py flow/common/kit.tcl FORCE
	$(write_stamp)
$(LANE_BUILD)/abstract.inputs: flow/lane/abstract.tcl flow/common/lef_antenna.tcl $(LANE_COMMON) $(LANE_SDC) FORCE
	$(write_stamp)
$(LANE_BUILD)/image.inputs: flow/lane/image.tcl FORCE
	$(write_stamp)

# ABC can hang where TERM is unset and TMPDIR is long, so synthesis runs with TMPDIR=/tmp
$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.inputs
	$(call lane_stage,synth,TMPDIR=/tmp yosys -c flow/lane/synth.tcl)
	@grep -h "^synth:" $(LANE_BUILD)/logs/synth.log

$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.inputs $(LANE_BUILD)/synth.v
	$(call lane_stage,floorplan,$(LANE_OPENROAD) flow/lane/floorplan.tcl)
	@grep -h "^floorplan:" $(LANE_BUILD)/logs/floorplan.log

$(LANE_BUILD)/pdn.odb: $(LANE_BUILD)/pdn.inputs $(LANE_BUILD)/floorplan.odb
	$(call lane_stage,pdn,$(LANE_OPENROAD) flow/lane/pdn.tcl)

$(LANE_BUILD)/global_place.odb: $(LANE_BUILD)/global_place.inputs $(LANE_BUILD)/pdn.odb
	$(call lane_stage,global_place,$(LANE_OPENROAD) flow/lane/global_place.tcl)

$(LANE_BUILD)/scan.odb: $(LANE_BUILD)/scan.inputs $(LANE_BUILD)/global_place.odb
	$(call lane_stage,scan,$(LANE_OPENROAD) flow/lane/scan.tcl)
	@grep -h "^scan:" $(LANE_BUILD)/logs/scan.log

$(LANE_BUILD)/place.odb: $(LANE_BUILD)/place.inputs $(LANE_BUILD)/scan.odb
	$(call lane_stage,place,$(LANE_OPENROAD) flow/lane/place.tcl)
	@cat $(LANE_BUILD)/reports/place_summary.rpt
	@grep -h "^Net \|^Percentage drop" $(LANE_BUILD)/logs/place.log

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/cts.inputs $(LANE_BUILD)/place.odb
	$(call lane_stage,cts,$(LANE_OPENROAD) flow/lane/cts.tcl)
	@cat $(LANE_BUILD)/reports/cts_insertion.rpt | head -n 5
	@grep -h "^cts:" $(LANE_BUILD)/logs/cts.log

$(LANE_BUILD)/groute.odb: $(LANE_BUILD)/groute.inputs $(LANE_BUILD)/cts.odb
	$(call lane_stage,groute,$(LANE_OPENROAD) flow/lane/groute.tcl)
	@grep -h "^groute:" $(LANE_BUILD)/logs/groute.log

$(LANE_BUILD)/route.odb: $(LANE_BUILD)/route.inputs $(LANE_BUILD)/groute.odb
	$(call lane_stage,route,$(LANE_OPENROAD) flow/lane/route.tcl)
	@grep -h "^route:" $(LANE_BUILD)/logs/route.log

# The final stage writes the database, its DEF and the netlist together
$(LANE_BUILD)/final.odb $(LANE_BUILD)/final.def $(LANE_BUILD)/final.v &: $(LANE_BUILD)/final.inputs $(LANE_BUILD)/route.odb
	$(call lane_stage,final,$(LANE_OPENROAD) flow/lane/final.tcl)
	@grep -h "^final:" $(LANE_BUILD)/logs/final.log

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/gds.inputs $(LANE_BUILD)/final.def
	$(call lane_stage,gds,tclsh flow/lane/gds.tcl)
	@grep -h "^stream:" $(LANE_BUILD)/logs/gds.log

# Write the abstract and each corner's timing view in sessions of their own
$(LANE_BUILD)/lpe_lane.lef: $(LANE_BUILD)/abstract.inputs $(LANE_BUILD)/final.odb
	$(call lane_stage,abstract_lef,LANE_VIEW=lef $(LANE_OPENROAD) flow/lane/abstract.tcl)

$(LANE_BUILD)/lpe_lane_%.lib: $(LANE_BUILD)/abstract.inputs $(LANE_BUILD)/final.odb
	$(call lane_stage,abstract_$*,LANE_VIEW=$* $(LANE_OPENROAD) flow/lane/abstract.tcl)
	@grep -h "^abstract:" $(LANE_BUILD)/logs/abstract_$*.log

# Write each mode's constraints as plain SDC, with the port delays resolved on the routed lane
# Chip integration has no sign-off helper, so every reference pin is written out by name.
$(LANE_BUILD)/handoff_sdc.inputs: flow/common/handoff_sdc.tcl flow/common/kit.tcl $(LANE_SDC) FORCE
	$(write_stamp)

$(LANE_BUILD)/lpe_lane_%.sdc: $(LANE_BUILD)/handoff_sdc.inputs $(LANE_BUILD)/final.v $(LANE_LIBS)
	$(call lane_stage,handoff_sdc_$*,HANDOFF_DESIGN=lpe_lane HANDOFF_MODE=$* HANDOFF_SOURCE=constraints/lpe_lane/$*.sdc \
	  HANDOFF_TARGET=$@ HANDOFF_NETLIST=$(LANE_BUILD)/final.v HANDOFF_SPEF=$(LANE_BUILD)/lpe_lane_CORNER.spef \
	  HANDOFF_MACRO_LIBS= sta -no_init -threads 2 -exit flow/common/handoff_sdc.tcl)
	@grep -h "^handoff-sdc:" $(LANE_BUILD)/logs/handoff_sdc_$*.log

# Write the same views from the placed lane, for CI
$(LANE_PLACED)/lpe_lane.lef: $(LANE_BUILD)/abstract.inputs $(LANE_BUILD)/place.odb
	$(call lane_stage,placed_abstract_lef,LANE_SOURCE=place LANE_VIEW=lef $(LANE_OPENROAD) flow/lane/abstract.tcl)
	@grep -h "^abstract:" $(LANE_BUILD)/logs/placed_abstract_lef.log

$(LANE_PLACED)/lpe_lane_%.lib: $(LANE_BUILD)/abstract.inputs $(LANE_BUILD)/place.odb
	$(call lane_stage,placed_abstract_$*,LANE_SOURCE=place LANE_VIEW=$* $(LANE_OPENROAD) flow/lane/abstract.tcl)
	@grep -h "^abstract:" $(LANE_BUILD)/logs/placed_abstract_$*.log

$(LANE_BUILD)/lpe_lane.png: $(LANE_BUILD)/image.inputs $(LANE_BUILD)/final.odb
	$(call lane_stage,image,QT_QPA_PLATFORM=offscreen $(LANE_OPENROAD) flow/lane/image.tcl)

# Check the placed lane in both modes
ci-lane: $(LANE_BUILD)/place.odb
	$(call lane_stage,check_func,LANE_MODE=func $(LANE_OPENROAD) flow/lane/check.tcl)
	$(call lane_stage,check_shift,LANE_MODE=shift $(LANE_OPENROAD) flow/lane/check.tcl)

# Judge the lane's constraints and taps with sign-off's early run
lane-early: $(LANE_BUILD)/place.odb
	$(call lane_stage,signoff_early,signoff run signoff/lpe_lane.toml --early $(LANE_BUILD)/place.odb -j 4 --out $(LANE_BUILD)/signoff_early)
	@tail -n 1 $(LANE_BUILD)/logs/signoff_early.log

# Run every sign-off check on the routed lane
lane-signoff: $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.gds
	signoff run signoff/lpe_lane.toml -j 4

lane-clean:
	rm -rf $(LANE_BUILD)
