# Project checks beyond sign-off

CHECKS_BUILD := build/checks
CHECKS_CORNER_SLOW := ss_100C_1v60
CHECKS_CORNER_FAST := ff_n40C_1v95
CHECKS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Simulation with the kit's cell models
# Flops and latches get a 1 ns clock-to-output (UNIT_DELAY), so that the SRAM model, which samples
# its inputs on the clock edge, never races the station registers.
CHECKS_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECKS_CELLS := $(CHECKS_CELL_MODELS)/primitives.v $(CHECKS_CELL_MODELS)/sky130_fd_sc_hd.v
CHECKS_SRAM_MODEL := $(CHECKS_BUILD)/kit/sram.v
CHECKS_ICARUS := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1
CHECKS_RTL ?= rtl
checks_rtl_files = $(1)/common/lpe_pkg.sv $(filter-out %/lpe_pkg.sv,$(wildcard $(1)/common/*.sv)) \
  $(wildcard $(1)/lane/*.sv) $(wildcard $(1)/top/*.sv)

# Layout data
# The checks read the routed netlists and sign-off's parasitics once both levels have a final netlist.
# Until then they read netlists written from the placed databases, with parasitics estimated from
# placement and ideal clocks, and say so.
CHECKS_STAGE ?= $(if $(and $(wildcard build/lane/final.v),$(wildcard build/top/final.v)),final,placed)
ifeq ($(CHECKS_STAGE),final)
CHECKS_LANE_NETLIST ?= build/lane/final.v
CHECKS_TOP_NETLIST ?= build/top/final.v
CHECKS_LANE_SPEF ?= build/signoff/lpe_lane/parasitics/CORNER.spef
CHECKS_TOP_SPEF ?= build/signoff/lpe_top/parasitics/CORNER.spef
else
CHECKS_LANE_NETLIST ?= $(CHECKS_BUILD)/placed/lane/netlist.v
CHECKS_TOP_NETLIST ?= $(CHECKS_BUILD)/placed/top/netlist.v
CHECKS_LANE_SPEF ?= $(CHECKS_BUILD)/placed/lane/estimate_CORNER.spef
CHECKS_TOP_SPEF ?= $(CHECKS_BUILD)/placed/top/estimate_CORNER.spef
endif
CHECKS_SDC_DIR ?= constraints/lpe_top

# Scan netlists
# Each level stitches its chains at its scan stage, so its placed database is the earliest with them.
SCAN_LANE_NETLIST ?= $(firstword $(wildcard build/lane/final.v) $(CHECKS_BUILD)/placed/lane/netlist.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard build/top/final.v) $(CHECKS_BUILD)/placed/top/netlist.v)
SCAN_LEVELS ?= lane top

# Round-trip netlists, synthesized until the routed ones exist
ROUNDTRIP_TOP_NETLIST ?= $(firstword $(wildcard build/top/final.v) build/top/synth.v)
ROUNDTRIP_LANE_NETLIST ?= $(if $(wildcard build/top/final.v),build/lane/final.v,build/lane/synth.v)

# Reset-domain crossing netlists, synthesized until both routed ones exist
RDC_FINAL := $(and $(wildcard build/top/final.v),$(wildcard build/lane/final.v))
RDC_TOP_NETLIST ?= $(if $(RDC_FINAL),build/top/final.v,build/top/synth.v)
RDC_LANE_NETLIST ?= $(if $(RDC_FINAL),build/lane/final.v,build/lane/synth.v)
RDC_CHECK := python3 scripts/checks/rdc_check.py \
  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  --macro-liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

comma := ,

# Limits of the specification
CLOCK_MAX_INSERTION := 6.0
CLOCK_MAX_SKEW := 0.7

.PHONY: checks scan-sim fourstate roundtrip flat-timing clock-check rdc-check rdc-check-cases antenna-gds antenna-gds-cases

checks:
	@status=0; \
	for target in scan-sim fourstate roundtrip flat-timing clock-check rdc-check reset-bench antenna-gds-cases antenna-gds; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	grep -h "^[a-z-]*: \(PASS\|FAIL\|ESTIMATE\)" $(CHECKS_BUILD)/*/verdict.txt 2>/dev/null; \
	if [ $$status -ne 0 ]; then echo "checks: FAIL"; exit 1; fi; \
	echo "checks: PASS"

# Write the SRAM model for Icarus
$(CHECKS_SRAM_MODEL): scripts/checks/sram_model.py
	python3 scripts/checks/sram_model.py $@

# Write netlists and placement estimates from the placed databases
# The database is not a prerequisite, so that a check never starts a flow stage. The netlist is
# written again whenever the database is newer.
$(CHECKS_BUILD)/placed/%/netlist.v: FORCE
	@mkdir -p $(@D)
	@database=build/$*/place.odb; \
	[ -f $$database ] || { echo "checks: FAIL, $$database is missing"; exit 1; }; \
	if [ $@ -nt $$database ] && [ $@ -nt scripts/checks/db_netlist.tcl ]; then exit 0; fi; \
	echo "checks: writing $@ and placement estimates from $$database"; \
	CHECKS_LEVEL=$* CHECKS_DB=$$database CHECKS_NETLIST=$@ CHECKS_SPEF=$(@D)/estimate.spef \
	  openroad -no_init -exit scripts/checks/db_netlist.tcl > $(@D)/db_netlist.log 2>&1 \
	  || { tail $(@D)/db_netlist.log; rm -f $@; exit 1; }

# Fail early on a netlist that no check can build
checks_need = @for file in $(1); do [ -f $$file ] || { echo "$(2): FAIL, $$file is missing"; exit 1; }; done

# Shift a pattern through every chain of the lane and of the top
scan-sim: $(CHECKS_SRAM_MODEL) $(filter $(CHECKS_BUILD)/%,$(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST))
	$(call checks_need,$(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST),scan-sim)
	@mkdir -p $(CHECKS_BUILD)/scan/lane $(CHECKS_BUILD)/scan/top
	@rm -f $(CHECKS_BUILD)/scan/verdict.txt
	@status=0; \
	for level in $(SCAN_LEVELS); do \
	  folder=$(CHECKS_BUILD)/scan/$$level; \
	  rm -f $$folder/*; \
	  if [ $$level = lane ]; then \
	    echo "scan-sim: lane netlist $(SCAN_LANE_NETLIST)"; \
	    python3 scripts/checks/scan_chains.py --lane $(SCAN_LANE_NETLIST) --out $$folder/chains.svh \
	      || { status=1; continue; }; \
	    netlists="$(SCAN_LANE_NETLIST)"; \
	  else \
	    echo "scan-sim: top netlist $(SCAN_TOP_NETLIST) with the lane netlist"; \
	    python3 scripts/checks/scan_chains.py --lane $(SCAN_LANE_NETLIST) --top $(SCAN_TOP_NETLIST) \
	      --out $$folder/chains.svh || { status=1; continue; }; \
	    netlists="$(CHECKS_SRAM_MODEL) $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)"; \
	  fi; \
	  echo "scan-sim: compiling the $$level bench"; \
	  $(CHECKS_ICARUS) -I $$folder -o $$folder/scan.vvp -s scan_tb $(CHECKS_CELLS) $$netlists tests/scan/scan_tb.sv \
	    > $$folder/compile.log 2>&1 || { tail $$folder/compile.log; echo "scan-sim: the $$level bench did not compile"; \
	                                     status=1; continue; }; \
	  echo "scan-sim: shifting the $$level chains, log in $$folder/scan.log"; \
	  set -o pipefail; \
	  vvp -n $$folder/scan.vvp | tee $$folder/scan.log | grep "^scan:" || status=1; \
	  grep -q "^scan: PASS" $$folder/scan.log || status=1; \
	done; \
	data="lane $(SCAN_LANE_NETLIST)$(if $(filter top,$(SCAN_LEVELS)),$(comma) top $(SCAN_TOP_NETLIST))"; \
	if [ $$status -eq 0 ]; then \
	  echo "scan-sim: PASS, every chain shifted through ($$data)" | tee $(CHECKS_BUILD)/scan/verdict.txt; \
	else \
	  echo "scan-sim: FAIL, a chain missed or could not run ($$data)" | tee $(CHECKS_BUILD)/scan/verdict.txt; \
	  exit 1; \
	fi

# Simulate the RTL in four states through reset, configuration and two frames
fourstate: $(CHECKS_SRAM_MODEL)
	@mkdir -p $(CHECKS_BUILD)/fourstate
	@rm -f $(CHECKS_BUILD)/fourstate/*
	@echo "fourstate: compiling $(CHECKS_RTL) in Icarus"
	@$(CHECKS_ICARUS) -o $(CHECKS_BUILD)/fourstate/fourstate.vvp -s fourstate_tb $(call checks_rtl_files,$(CHECKS_RTL)) \
	  $(CHECKS_CELLS) $(CHECKS_SRAM_MODEL) tests/fourstate/fourstate_tb.sv > $(CHECKS_BUILD)/fourstate/compile.log 2>&1 \
	  || { grep -v "sorry: constant selects\|cannot be synthesized" $(CHECKS_BUILD)/fourstate/compile.log | tail; \
	       echo "fourstate: FAIL, the bench did not compile" | tee $(CHECKS_BUILD)/fourstate/verdict.txt; exit 1; }
	@set -o pipefail; vvp -n $(CHECKS_BUILD)/fourstate/fourstate.vvp | tee $(CHECKS_BUILD)/fourstate/fourstate.log \
	  | grep "^fourstate:" | grep -v "PASS" ; \
	if grep -q "^fourstate: PASS" $(CHECKS_BUILD)/fourstate/fourstate.log; then \
	  echo "fourstate: PASS, no control output X or Z after reset ($(CHECKS_RTL))" \
	    | tee $(CHECKS_BUILD)/fourstate/verdict.txt; \
	else \
	  echo "fourstate: FAIL, see $(CHECKS_BUILD)/fourstate/fourstate.log ($(CHECKS_RTL))" \
	    | tee $(CHECKS_BUILD)/fourstate/verdict.txt; \
	  exit 1; \
	fi

# Measure the bank round trip on the RTL and on the netlists
roundtrip: $(CHECKS_SRAM_MODEL)
	$(call checks_need,$(ROUNDTRIP_TOP_NETLIST) $(ROUNDTRIP_LANE_NETLIST),roundtrip)
	@mkdir -p $(CHECKS_BUILD)/roundtrip/rtl $(CHECKS_BUILD)/roundtrip/netlist
	@rm -f $(CHECKS_BUILD)/roundtrip/verdict.txt
	@status=0; \
	for flavor in rtl netlist; do \
	  folder=$(CHECKS_BUILD)/roundtrip/$$flavor; \
	  rm -f $$folder/*; \
	  if [ $$flavor = rtl ]; then \
	    echo "roundtrip: RTL from $(CHECKS_RTL)"; \
	    python3 scripts/checks/roundtrip_probes.py --out $$folder/probes.svh || { status=1; continue; }; \
	    sources="$(call checks_rtl_files,$(CHECKS_RTL))"; \
	  else \
	    echo "roundtrip: netlists $(ROUNDTRIP_TOP_NETLIST) and $(ROUNDTRIP_LANE_NETLIST)"; \
	    python3 scripts/checks/roundtrip_probes.py --lane $(ROUNDTRIP_LANE_NETLIST) --top $(ROUNDTRIP_TOP_NETLIST) \
	      --out $$folder/probes.svh || { status=1; continue; }; \
	    sources="$(ROUNDTRIP_LANE_NETLIST) $(ROUNDTRIP_TOP_NETLIST)"; \
	  fi; \
	  $(CHECKS_ICARUS) -I $$folder -o $$folder/roundtrip.vvp -s roundtrip_tb $$sources $(CHECKS_CELLS) \
	    $(CHECKS_SRAM_MODEL) tests/roundtrip/roundtrip_tb.sv > $$folder/compile.log 2>&1 \
	    || { grep -v "sorry: constant selects\|cannot be synthesized" $$folder/compile.log | tail; \
	         echo "roundtrip: the $$flavor bench did not compile"; status=1; continue; }; \
	  echo "roundtrip: simulating the $$flavor, log in $$folder/roundtrip.log"; \
	  vvp -n $$folder/roundtrip.vvp > $$folder/roundtrip.log 2>&1; \
	  grep "^roundtrip: " $$folder/roundtrip.log | grep -v "window start"; \
	  grep -q "^roundtrip: PASS" $$folder/roundtrip.log || status=1; \
	done; \
	data="RTL $(CHECKS_RTL), netlists $(ROUNDTRIP_TOP_NETLIST) and $(ROUNDTRIP_LANE_NETLIST)"; \
	if [ $$status -eq 0 ]; then \
	  echo "roundtrip: PASS, six cycles for every bank and window ($$data)" | tee $(CHECKS_BUILD)/roundtrip/verdict.txt; \
	else \
	  echo "roundtrip: FAIL ($$data)" | tee $(CHECKS_BUILD)/roundtrip/verdict.txt; \
	  exit 1; \
	fi

# Run one flat timing session per mode and corner
checks_flat_env = FLAT_STAGE=$(CHECKS_STAGE) FLAT_SDC_DIR=$(CHECKS_SDC_DIR) \
  FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECKS_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(subst CORNER,$(2),$(CHECKS_TOP_SPEF)) FLAT_LANE_SPEF=$(subst CORNER,$(2),$(CHECKS_LANE_SPEF)) \
  FLAT_MODE=$(1) FLAT_CORNER=$(2)

checks_flat_spefs = $(foreach corner,$(CHECKS_CORNERS),$(subst CORNER,$(corner),$(CHECKS_TOP_SPEF) $(CHECKS_LANE_SPEF)))

flat-timing: $(filter $(CHECKS_BUILD)/%,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST)) $(SRAM_VIEWS)
	$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST),flat-timing)
	@mkdir -p $(CHECKS_BUILD)/flat
	@rm -f $(CHECKS_BUILD)/flat/verdict.txt
	@echo "flat-timing: $(CHECKS_STAGE) data, $(CHECKS_TOP_NETLIST) with $(CHECKS_LANE_NETLIST) in each lane"
	@missing=0; for file in $(checks_flat_spefs); do \
	  [ -f $$file ] || { echo "flat-timing: missing $$file"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then \
	  echo "flat-timing: FAIL, parasitics missing" | tee $(CHECKS_BUILD)/flat/verdict.txt; exit 1; \
	fi
	@status=0; \
	for session in "func $(CHECKS_CORNER_SLOW) setup hold" "func $(CHECKS_CORNER_FAST) hold" \
	               "shift $(CHECKS_CORNER_SLOW) setup hold" "shift $(CHECKS_CORNER_FAST) hold"; do \
	  set -- $$session; mode=$$1; corner=$$2; shift 2; \
	  log=$(CHECKS_BUILD)/flat/$${mode}_$$corner.log; \
	  echo "flat-timing: $$mode at $$corner ($$*), log in $$log"; \
	  env FLAT_CHECKS="$$*" FLAT_REPORT=$(CHECKS_BUILD)/flat/$${mode}_$$corner.rpt \
	    $(call checks_flat_env,$$mode,$$corner) \
	    sta -no_init -threads 2 -exit scripts/checks/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep "^flat-timing" $$log | grep -v "linked \|read .*spef"; \
	  grep -q "no negative slack" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then \
	  echo "flat-timing: FAIL on $(CHECKS_STAGE) data" | tee $(CHECKS_BUILD)/flat/verdict.txt; exit 1; \
	elif [ $(CHECKS_STAGE) = final ]; then \
	  echo "flat-timing: PASS, no negative slack with extracted parasitics" | tee $(CHECKS_BUILD)/flat/verdict.txt; \
	else \
	  echo "flat-timing: ESTIMATE, no negative slack on placed data with estimated parasitics and ideal clocks," \
	    "which is no sign-off result" | tee $(CHECKS_BUILD)/flat/verdict.txt; \
	  exit 1; \
	fi

# Measure clock insertion delay, skew and tree slew at every corner and mode
clock-check: $(filter $(CHECKS_BUILD)/%,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST)) $(SRAM_VIEWS)
	$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST),clock-check)
	@mkdir -p $(CHECKS_BUILD)/clock
	@rm -f $(CHECKS_BUILD)/clock/verdict.txt
	@echo "clock-check: $(CHECKS_STAGE) data, $(CHECKS_TOP_NETLIST) with $(CHECKS_LANE_NETLIST) in each lane"
	@status=0; \
	for mode in func shift; do \
	  for corner in $(CHECKS_CORNERS); do \
	    log=$(CHECKS_BUILD)/clock/$${mode}_$$corner.log; \
	    echo "clock-check: $$mode at $$corner, log in $$log"; \
	    env CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	      CLOCK_REPORT=$(CHECKS_BUILD)/clock/$${mode}_$$corner.rpt $(call checks_flat_env,$$mode,$$corner) \
	      sta -no_init -threads 2 -exit scripts/checks/clock_check.tcl > $$log 2>&1 || status=1; \
	    grep "^clock-check" $$log | grep -v "linked \|read .*spef"; \
	    grep -q "within limits" $$log || status=1; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "clock-check: PASS, insertion delay and skew within $(CLOCK_MAX_INSERTION) and $(CLOCK_MAX_SKEW) ns" \
	    | tee $(CHECKS_BUILD)/clock/verdict.txt; \
	else \
	  echo "clock-check: FAIL on $(CHECKS_STAGE) data" | tee $(CHECKS_BUILD)/clock/verdict.txt; exit 1; \
	fi

# Check that no register samples what the other domain's reset clears
rdc-check:
	@$(RDC_CHECK) --netlist $(RDC_TOP_NETLIST) --netlist $(RDC_LANE_NETLIST) --out $(CHECKS_BUILD)/rdc

# Run the reset-domain crossing check on a netlist that breaks the rule and on one that keeps it
# The broken one must fail on exactly its two crossings, so that a check that fails for another
# reason does not pass here.
rdc-check-cases:
	@mkdir -p $(CHECKS_BUILD)/rdc_cases
	@status=0; \
	for entry in crossing_raw:FAIL:2 crossing_synchronized:PASS:0; do \
	  IFS=: read -r name expected violations <<< "$$entry"; \
	  folder=$(CHECKS_BUILD)/rdc_cases/$$name; \
	  echo "rdc-check-cases: $$name, log in $$folder.log"; \
	  $(RDC_CHECK) --top rdc_case --netlist tests/cases/rdc/$$name.v --out $$folder > $$folder.log 2>&1; \
	  grep "^rdc-check: \(violation\|exempt\)" $$folder.log; \
	  cat $$folder/verdict.txt 2>/dev/null; \
	  found=$$(grep -c "^rdc-check: violation" $$folder.log); \
	  if ! grep -q "^rdc-check: $$expected," $$folder/verdict.txt 2>/dev/null || [ $$found -ne $$violations ]; then \
	    echo "rdc-check-cases: $$name should give $$expected with $$violations violations, gave $$found"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "rdc-check-cases: FAIL"; exit 1; fi; \
	echo "rdc-check-cases: PASS, the raw crossings fail and the synchronized one passes"

# Sweep each reset's edge across the transfers that it meets, and measure the register lags, on the RTL
RESET_BENCH := $(CHECKS_BUILD)/reset
RESET_BENCH_TESTS := events_through_hresetn sof_edge_sweep host_cmd_edge_sweep host_write_through_hresetn \
  register_lag host_cmd_after_reset host_cmd_completion_after_reset event_repeat

.PHONY: reset-bench
reset-bench:
	@mkdir -p $(RESET_BENCH)
	@rm -f $(RESET_BENCH)/verdict.txt
	@echo "reset-bench: building tests/reset/reset_edge_tb.sv on $(CHECKS_RTL) with Verilator, log in $(RESET_BENCH)/build.log"
	@python3 -c "import sys; sys.path.insert(0, 'tests/mutants'); import mutant_check as m; \
	  open('$(RESET_BENCH)/sdlclkp.v', 'w').write(m.CLOCK_GATE_MODEL); m.sram_model('$(RESET_BENCH)')"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --top-module reset_edge_tb \
	  -Itests/reset --Mdir $(RESET_BENCH)/obj -o bench $(RESET_BENCH)/sdlclkp.v $(RESET_BENCH)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  $(call checks_rtl_files,$(CHECKS_RTL)) tests/reset/reset_edge_tb.sv > $(RESET_BENCH)/build.log 2>&1 \
	  || { tail $(RESET_BENCH)/build.log; echo "reset-bench: FAIL, the bench did not build" | tee $(RESET_BENCH)/verdict.txt; exit 1; }
	@status=0; \
	for test in $(RESET_BENCH_TESTS); do \
	  log=$(RESET_BENCH)/$$test.log; \
	  echo "reset-bench: $$test, log in $$log"; \
	  $(RESET_BENCH)/obj/bench +test=$$test > $$log 2>&1; \
	  grep -E "table|^  |^reset_edge:" $$log; \
	  grep -q "^BENCH PASS$$" $$log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "reset-bench: PASS, $(words $(RESET_BENCH_TESTS)) tests" | tee $(RESET_BENCH)/verdict.txt; \
	else \
	  echo "reset-bench: FAIL" | tee $(RESET_BENCH)/verdict.txt; exit 1; \
	fi

# Antenna ratios on the top's GDS, with the metal and gates inside the lanes and SRAMs
# The flow's check_antennas sees of a macro only its LEF, so this check reads the streamed layout with
# KLayout under the technology LEF's limits, and names each violation's net from the final DEF.
ANTENNA_GDS_TOP ?= $(TOP_BUILD)/final.gds
ANTENNA_GDS := $(PYTHON_EXE) scripts/checks/antenna_gds.py --tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  --threads 4

antenna-gds:
	@test -n "$(PYTHON_EXE)" || { echo "antenna-gds: FAIL, PYTHON_EXE names no Python with KLayout's module"; exit 1; }
	$(call checks_need,$(ANTENNA_GDS_TOP) $(TOP_BUILD)/final.def $(LANE_BUILD)/lpe_lane.lef $(firstword $(SRAM_VIEWS)),antenna-gds)
	@mkdir -p $(CHECKS_BUILD)/antenna
	@$(ANTENNA_GDS) --gds $(ANTENNA_GDS_TOP) --top lpe_top --out $(CHECKS_BUILD)/antenna \
	  --def $(TOP_BUILD)/final.def --layer-tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(firstword $(SRAM_VIEWS)) --lef $(LANE_BUILD)/lpe_lane.lef

# Run the GDS antenna check on a case with a gate over its met3 ratio and on one without
# The first must fail on exactly one violation, on met3, and the second pass.
antenna-gds-cases:
	@test -n "$(PYTHON_EXE)" || { echo "antenna-gds-cases: FAIL, PYTHON_EXE names no Python with KLayout's module"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/antenna_cases
	@$(PYTHON_EXE) tests/cases/antenna_gds/cases.py $(CHECKS_BUILD)/antenna_cases
	@status=0; \
	for entry in diode_on_met4:fail:1 diode_on_li1:pass:0; do \
	  IFS=: read -r name expected violations <<< "$$entry"; \
	  folder=$(CHECKS_BUILD)/antenna_cases/$$name; \
	  $(ANTENNA_GDS) --gds $(CHECKS_BUILD)/antenna_cases/$$name.gds --top antenna_case --out $$folder \
	    --expect $$expected > $$folder.log 2>&1 || status=1; \
	  grep "^antenna-gds: \(violation\|PASS\|FAIL\)" $$folder.log; \
	  found=$$(grep -c "^antenna-gds: violation met3:" $$folder.log); \
	  total=$$(grep -c "^antenna-gds: violation" $$folder.log); \
	  if [ $$found -ne $$violations ] || [ $$total -ne $$violations ]; then \
	    echo "antenna-gds-cases: $$name should give $$violations violations on met3, gave $$total ($$found on met3)"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "antenna-gds-cases: FAIL"; exit 1; fi; \
	echo "antenna-gds-cases: PASS, the gate joined to its diode on met4 fails on met3 and the one joined on li1 passes"

# Write the integration notes' tables per bank and lane from the checks' outputs
# The tables are filled only from the routed design, so run make checks on it first.
.PHONY: integration-tables
integration-tables:
	python3 scripts/checks/integration_tables.py --checks $(CHECKS_BUILD) --out doc/integration_tables.rst

# Check that the hand-off GDS holds the lanes and SRAMs at the final DEF's places
# KLayout's Python module is read through the interpreter in PYTHON_EXE.
.PHONY: handoff-check
handoff-check:
	@test -n "$(PYTHON_EXE)" || { echo "handoff-gds: FAIL, PYTHON_EXE names no Python with KLayout's module"; exit 1; }
	$(PYTHON_EXE) scripts/checks/handoff_gds.py --gds $(TOP_HANDOFF)/lpe_top.gds --def $(TOP_BUILD)/final.def \
	  --lef $(LANE_BUILD)/lpe_lane.lef --lef $(firstword $(SRAM_VIEWS))

# Answer the survivors of sign-off's mutant draw on copies of the RTL
# Each mutation is applied by hand and must fail the bench run that is meant to see it, or pass
# where the lane reset proof shows that no port can see it.
.PHONY: mutant-check lane-proof
mutant-check:
	python3 tests/mutants/mutant_check.py --out $(CHECKS_BUILD)/mutants --jobs 4

# Prove the reset mutants of the lane equivalent at its ports under the top's guarantees
lane-proof:
	python3 tests/equivalence/lane_reset_proof.py --out $(CHECKS_BUILD)/lane_proof
