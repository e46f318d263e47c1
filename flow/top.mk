# Top flow, from RTL to the routed top and its GDS

TOP_BUILD := build/top
TOP_RTL := $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)
TOP_COMMON := flow/common/kit.tcl flow/common/session.tcl flow/top/views.tcl
# The flow reads the functional constraints only, with the test inputs left free where it repairs
TOP_SDC := constraints/lpe_top/func.sdc
TOP_LANE_VIEWS := $(LANE_BUILD)/lpe_lane.lef $(LANE_LIBS)
TOP_OPENROAD := TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_BUILD)/synth.v LANE_LEF=$(LANE_BUILD)/lpe_lane.lef \
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Run one step with its log under the build folder, and print its time
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top: $(1) started, log in $(TOP_BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1; then \
	  echo "top: $(1) finished in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(TOP_BUILD)/logs/$(1).log; \
	  echo "top: $(1) failed after $$(( $$(date +%s) - start )) s"; \
	  exit 1; \
	fi
endef

# Run one OpenROAD script of the top as a step, then print its summary lines
define top_openroad_stage
	$(call top_stage,$(1),$(TOP_OPENROAD) flow/top/$(1).tcl)
	@grep -h "^$(1):" $(TOP_BUILD)/logs/$(1).log
endef

.PHONY: top-synth top-floorplan top-pdn top-global-place top-scan top-place top-cts top-groute top-route top-eco top-eco-guard
.PHONY: top-final top-gds
.PHONY: top-image top-check top-clean

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-global-place: $(TOP_BUILD)/global_place.odb
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-eco-guard: $(TOP_BUILD)/eco_guard.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-image: $(TOP_BUILD)/lpe_top.png

# Stamps of the committed inputs of each stage
$(TOP_BUILD)/synth.inputs: flow/top/synth.tcl flow/common/kit.tcl flow/common/synth_steps.tcl $(TOP_RTL) FORCE
	$(write_stamp)
$(TOP_BUILD)/floorplan.inputs: flow/top/floorplan.tcl $(TOP_COMMON) FORCE
	$(write_stamp)
$(TOP_BUILD)/pdn.inputs: flow/top/pdn.tcl $(TOP_COMMON) FORCE
	$(write_stamp)
$(TOP_BUILD)/global_place.inputs: flow/top/global_place.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$(write_stamp)
$(TOP_BUILD)/scan.inputs: flow/top/scan.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$(write_stamp)
$(TOP_BUILD)/place.inputs: flow/top/place.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$(write_stamp)
$(TOP_BUILD)/cts.inputs: flow/top/cts.tcl flow/top/lane_budgets.tcl flow/top/clock.tcl flow/common/clock_tree.tcl flow/top/routing.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$(write_stamp)
$(TOP_BUILD)/groute.inputs: flow/top/groute.tcl flow/top/lane_budgets.tcl flow/top/clock.tcl flow/common/clock_tree.tcl flow/top/routing.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$(write_stamp)
$(TOP_BUILD)/route.inputs: flow/top/route.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$(write_stamp)
$(TOP_BUILD)/eco_route.inputs: flow/top/eco.tcl flow/top/eco_route.tcl flow/top/lane_budgets.tcl flow/top/routing.tcl flow/top/extract.tcl \
  flow/top/eco_timing.tcl flow/top/clock.tcl flow/common/clock_tree.tcl $(TOP_COMMON) constraints/lpe_top/func.sdc constraints/lpe_top/shift.sdc FORCE
	$(write_stamp)
$(TOP_BUILD)/eco_antenna.inputs: flow/top/eco_antenna.tcl flow/top/eco_route.tcl flow/top/lane_budgets.tcl flow/top/routing.tcl \
  flow/top/eco_wires.tcl $(TOP_COMMON) constraints/lpe_top/func.sdc FORCE
	$(write_stamp)
$(TOP_BUILD)/eco.inputs: flow/top/eco_setup.tcl flow/top/lane_budgets.tcl flow/top/eco_last.tcl flow/top/eco_skew.tcl flow/top/clock.tcl flow/common/clock_tree.tcl flow/top/eco_budgets.tcl flow/top/eco_route.tcl flow/top/routing.tcl flow/top/eco_wires.tcl \
  flow/top/extract.tcl flow/top/eco_timing.tcl $(TOP_COMMON) constraints/lpe_top/func.sdc constraints/lpe_top/shift.sdc \
  FORCE
	$(write_stamp)
$(TOP_BUILD)/eco_guard.inputs: flow/top/eco_guard.tcl flow/top/clock.tcl flow/common/clock_tree.tcl flow/top/eco_route.tcl flow/top/lane_budgets.tcl flow/top/routing.tcl \
  flow/top/eco_wires.tcl flow/top/extract.tcl flow/top/eco_timing.tcl $(TOP_COMMON) constraints/lpe_top/func.sdc \
  constraints/lpe_top/shift.sdc FORCE
	$(write_stamp)
$(TOP_BUILD)/final.inputs: flow/top/final.tcl $(TOP_COMMON) FORCE
	$(write_stamp)
$(TOP_BUILD)/image.inputs: flow/top/image.tcl FORCE
	$(write_stamp)
$(TOP_BUILD)/gds.inputs: flow/top/gds.tcl flow/common/stream_gds.py flow/common/kit.tcl FORCE
	$(write_stamp)

# ABC can hang where TERM is unset and TMPDIR is long, so synthesis runs with TMPDIR=/tmp
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs $(SRAM_VIEWS)
	$(call top_stage,synth,TMPDIR=/tmp TOP_BUILD=$(TOP_BUILD) yosys -c flow/top/synth.tcl)
	@grep -h "^top synthesis:" $(TOP_BUILD)/logs/synth.log

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs $(TOP_BUILD)/synth.v $(TOP_LANE_VIEWS) $(SRAM_VIEWS)
	$(call top_openroad_stage,floorplan)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.inputs $(TOP_BUILD)/floorplan.odb
	$(call top_openroad_stage,pdn)

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/global_place.inputs $(TOP_BUILD)/pdn.odb
	$(call top_openroad_stage,global_place)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.inputs $(TOP_BUILD)/global_place.odb
	$(call top_openroad_stage,scan)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs $(TOP_BUILD)/scan.odb
	$(call top_openroad_stage,place)
	@grep -h "^Percentage drop" $(TOP_BUILD)/reports/place_ir.rpt

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs $(TOP_BUILD)/place.odb
	$(call top_openroad_stage,cts)

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.inputs $(TOP_BUILD)/cts.odb
	$(call top_stage,groute,$(TOP_OPENROAD) flow/top/groute.tcl)
	@grep -h -A10 "GRT-0096" $(TOP_BUILD)/reports/groute.rpt
	@cat $(TOP_BUILD)/reports/groute_regions.rpt
	@grep -h "^groute:" $(TOP_BUILD)/logs/groute.log

# Judge a floorplan by a global route of its global placement, without the stages between
.PHONY: top-probe
top-probe: $(TOP_BUILD)/global_place.odb
	$(call top_openroad_stage,probe)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs $(TOP_BUILD)/groute.odb
	$(call top_openroad_stage,route)

# Time one database in both modes at the slow and fast corners, one session each
TOP_ECO_CORNERS := ss_100C_1v60 ff_n40C_1v95
top_eco_timing = for mode in func shift; do for corner in $(TOP_ECO_CORNERS); do \
  TOP_DB=$(1) TOP_MODE=$$mode TOP_CORNER=$$corner $(2) $(TOP_OPENROAD) flow/top/eco_timing.tcl || exit 1; done; done

# Extract one database at every corner, one session each
top_eco_extract = for corner in $(LANE_CORNERS); do \
  TOP_DB=$(1) TOP_CORNER=$$corner $(TOP_OPENROAD) flow/top/extract.tcl || exit 1; done

# Antenna rounds on the ECO's route, one session each, until a round leaves none or markers
# A round whose session fails runs once more, since a route that finds a pin without access points
# lists it for the next session (flow/top/eco_wires.tcl). A round that fails twice leaves the database
# of the round before it, with a MISS line; a first round that fails twice fails the stage.
top_eco_antenna = ( rm -f $(TOP_BUILD)/eco/antenna_done $(TOP_BUILD)/eco_antenna.odb $(TOP_BUILD)/eco/access_pins.txt; \
  for round in 1 2 3 4 5 6; do \
  if ! TOP_ROUND=$$round $(TOP_OPENROAD) flow/top/eco_antenna.tcl && \
    ! TOP_ROUND=$$round $(TOP_OPENROAD) flow/top/eco_antenna.tcl; then \
    if [ $$round -eq 1 ]; then exit 1; fi; \
    echo "eco: MISS, antenna round $$round failed, the database of round $$((round - 1)) stands"; \
    touch $(TOP_BUILD)/eco/antenna_done; fi; \
  if [ -f $(TOP_BUILD)/eco/antenna_done ]; then break; fi; done; \
  test -f $(TOP_BUILD)/eco/antenna_done && test -f $(TOP_BUILD)/eco_antenna.odb )

# Last rounds on the setup step's route, one session each, each extracted again, until nothing is left
# to mend or three rounds have run; a round whose session fails runs once more, as the antenna rounds do.
top_eco_last = ( rm -f $(TOP_BUILD)/eco/last_done; for round in 1 2 3; do \
  TOP_ROUND=$$round $(TOP_OPENROAD) flow/top/eco_last.tcl || TOP_ROUND=$$round $(TOP_OPENROAD) flow/top/eco_last.tcl || exit 1; \
  if [ -f $(TOP_BUILD)/eco/last_done ]; then break; fi; \
  $(call top_eco_extract,eco) || exit 1; done )

# The ECO repairs setup, hold, removal, slew and antennas on the routed top
# Its parasitics come from the stage's own extraction at each corner, because sign-off runs after it.
# The shift mode's removal misses on the routed top are listed for the ECO, and the result is timed
# again, which fails the stage where setup got worse.
$(TOP_BUILD)/eco_route.odb: $(TOP_BUILD)/eco_route.inputs $(TOP_BUILD)/route.odb
	$(call top_stage,eco_extract_route,$(call top_eco_extract,route))
	$(call top_stage,eco_timing_route,$(call top_eco_timing,route))
	@grep -h "^eco_timing:" $(TOP_BUILD)/logs/eco_timing_route.log
	$(call top_openroad_stage,eco)

# Antenna rounds on the ECO's route
$(TOP_BUILD)/eco_antenna.odb: $(TOP_BUILD)/eco_antenna.inputs $(TOP_BUILD)/eco_route.odb
	$(call top_stage,eco_antenna,$(top_eco_antenna))
	@grep -h "^eco:" $(TOP_BUILD)/logs/eco_antenna.log

# Setup sizing on the antenna rounds' route, then the ECO's extraction and timing against the routed top's
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.inputs $(TOP_BUILD)/eco_antenna.odb
	$(call top_stage,eco_extract_antenna,$(call top_eco_extract,eco_antenna))
	$(call top_stage,eco_setup,( $(TOP_OPENROAD) flow/top/eco_setup.tcl || $(TOP_OPENROAD) flow/top/eco_setup.tcl ))
	@grep -h "^eco_setup:" $(TOP_BUILD)/logs/eco_setup.log
	$(call top_stage,eco_extract,$(call top_eco_extract,eco))
	$(call top_stage,eco_last,$(top_eco_last))
	@grep -h "^eco_last:" $(TOP_BUILD)/logs/eco_last.log
	$(call top_stage,eco_timing,$(call top_eco_timing,eco,TOP_BEFORE=route))
	@grep -h "^eco_timing:" $(TOP_BUILD)/logs/eco_timing.log

# Diodes beside the top's gates on the lanes' outputs, then the ECO's extraction and timing against the
# ECO's own
# Rounds of the guard, one session each, until a round leaves no net over the ratio or markers, or four
# rounds have run
top_eco_guard = ( rm -f $(TOP_BUILD)/eco/guard_done; mkdir -p $(TOP_BUILD)/eco; for round in 1 2 3 4; do \
  TOP_ROUND=$$round $(TOP_OPENROAD) flow/top/eco_guard.tcl || exit 1; \
  if [ -f $(TOP_BUILD)/eco/guard_done ]; then break; fi; done; test -f $(TOP_BUILD)/eco/guard_done )

$(TOP_BUILD)/eco_guard.odb: $(TOP_BUILD)/eco_guard.inputs $(TOP_BUILD)/eco.odb
	$(call top_stage,eco_guard,$(top_eco_guard))
	@grep -h "^eco_guard:" $(TOP_BUILD)/logs/eco_guard.log
	$(call top_stage,eco_extract_guard,$(call top_eco_extract,eco_guard))
	$(call top_stage,eco_timing_guard,$(call top_eco_timing,eco_guard,TOP_BEFORE=eco))
	@grep -h "^eco_timing:" $(TOP_BUILD)/logs/eco_timing_guard.log

# The final stage writes the database, its DEF and the netlist together
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/final.inputs $(TOP_BUILD)/eco_guard.odb
	$(call top_openroad_stage,final)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs $(TOP_BUILD)/final.def $(LANE_BUILD)/final.gds $(LANE_BUILD)/lpe_lane.lef
	$(call top_stage,gds,TOP_BUILD=$(TOP_BUILD) LANE_LEF=$(LANE_BUILD)/lpe_lane.lef tclsh flow/top/gds.tcl)
	@grep -h "^stream:" $(TOP_BUILD)/logs/gds.log

$(TOP_BUILD)/lpe_top.png: $(TOP_BUILD)/image.inputs $(TOP_BUILD)/final.odb
	$(call top_stage,image,TOP_BUILD=$(TOP_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/image.tcl)

# Hand-off views of the top
TOP_HANDOFF := $(TOP_BUILD)/handoff
TOP_HANDOFF_VIEWS := $(TOP_HANDOFF)/lpe_top.gds $(TOP_HANDOFF)/lpe_top.v $(TOP_HANDOFF)/lpe_top.lef \
  $(foreach corner,$(LANE_CORNERS),$(TOP_HANDOFF)/lpe_top_$(corner).lib $(TOP_HANDOFF)/lpe_top_$(corner).spef) \
  $(TOP_HANDOFF)/lpe_top_func.sdc $(TOP_HANDOFF)/lpe_top_shift.sdc

.PHONY: top-handoff
top-handoff: $(TOP_HANDOFF_VIEWS)

$(TOP_BUILD)/handoff.inputs: flow/top/handoff.tcl flow/common/kit.tcl flow/common/session.tcl flow/common/lef_antenna.tcl $(TOP_SDC) FORCE
	$(write_stamp)

# Write the abstract, and each corner's timing view and parasitics, in sessions of their own
$(TOP_HANDOFF)/lpe_top.lef: $(TOP_BUILD)/handoff.inputs $(TOP_BUILD)/final.odb
	$(call top_stage,handoff_lef,TOP_VIEW=lef $(TOP_OPENROAD) flow/top/handoff.tcl)
	@grep -h "^handoff:" $(TOP_BUILD)/logs/handoff_lef.log

$(TOP_HANDOFF)/lpe_top_%.lib $(TOP_HANDOFF)/lpe_top_%.spef: $(TOP_BUILD)/handoff.inputs $(TOP_BUILD)/final.odb $(TOP_LANE_VIEWS)
	$(call top_stage,handoff_$*,TOP_VIEW=$* $(TOP_OPENROAD) flow/top/handoff.tcl)
	@grep -h "^handoff:" $(TOP_BUILD)/logs/handoff_$*.log

# Copy the layout and netlist beside them
$(TOP_HANDOFF)/lpe_top.gds: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(TOP_HANDOFF)/lpe_top.v: $(TOP_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Write each mode's constraints as plain SDC, with the port delays resolved on the hand-off views
# Chip integration has no sign-off helper, so every reference pin is written out by name.
$(TOP_BUILD)/handoff_sdc.inputs: flow/common/handoff_sdc.tcl flow/common/kit.tcl constraints/lpe_top/func.sdc \
  constraints/lpe_top/shift.sdc FORCE
	$(write_stamp)

$(TOP_HANDOFF)/lpe_top_%.sdc: $(TOP_BUILD)/handoff_sdc.inputs $(TOP_HANDOFF)/lpe_top.v $(LANE_LIBS) \
  $(foreach corner,$(LANE_CORNERS),$(TOP_HANDOFF)/lpe_top_$(corner).spef)
	$(call top_stage,handoff_sdc_$*,HANDOFF_DESIGN=lpe_top HANDOFF_MODE=$* HANDOFF_SOURCE=constraints/lpe_top/$*.sdc \
	  HANDOFF_TARGET=$@ HANDOFF_NETLIST=$(TOP_HANDOFF)/lpe_top.v HANDOFF_SPEF=$(TOP_HANDOFF)/lpe_top_CORNER.spef \
	  HANDOFF_MACRO_LIBS=$(LANE_BUILD)/lpe_lane_CORNER.lib sta -no_init -threads 2 -exit flow/common/handoff_sdc.tcl)
	@grep -h "^handoff-sdc:" $(TOP_BUILD)/logs/handoff_sdc_$*.log

# Hold the placed top and the lane floorplan to the floorplan and scan targets
# CI gives the scan stage's database, which already has the outline, the macros and the chains.
TOP_CHECK_DB ?= $(TOP_BUILD)/place.odb
top-check: $(TOP_CHECK_DB) $(LANE_BUILD)/floorplan.odb $(LANE_BUILD)/place.odb
	$(call top_stage,floorplan_check,CHECK_TOP_DB=$(TOP_CHECK_DB) $(TOP_OPENROAD) scripts/floorplan_check.tcl)
	@grep -h "^floorplan_check: \(MISS\|note\|PASS\|FAIL\)" $(TOP_BUILD)/logs/floorplan_check.log

top-clean:
	rm -rf $(TOP_BUILD)
