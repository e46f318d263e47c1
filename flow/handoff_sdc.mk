# Hand-off SDC check

HANDOFF_SDC_BUILD ?= $(CHECKS_BUILD)/handoff_sdc
HANDOFF_SDC_SIGNOFF ?= build/signoff
HANDOFF_SDC_LEVELS ?= lane top
HANDOFF_SDC_MODES ?= func shift
HANDOFF_SDC_CORNERS ?= $(CHECKS_CORNERS)
HANDOFF_SDC_TOLERANCE_PS := 10
HANDOFF_SDC_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__CORNER.lib
HANDOFF_SDC_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# A hand-made SDC in HANDOFF_SDC_CASE is read in place of every level's and mode's own, so give it
# with one level and mode (tests/cases/handoff_sdc).
HANDOFF_SDC_CASE ?=

.PHONY: handoff-sdc-check

# Read each level's hand-off SDC in a plain OpenSTA session per mode and corner
# A session holds the hand-off netlist, the kit's Liberty of its corner and the hand-off SPEF, and no
# sign-off file. The constraints as read, and setup and hold slack, are compared with sign-off's own.
handoff-sdc-check: $(foreach mode,$(HANDOFF_SDC_MODES),$(TOP_HANDOFF)/lpe_top_$(mode).sdc $(LANE_BUILD)/lpe_lane_$(mode).sdc)
	@mkdir -p $(HANDOFF_SDC_BUILD)
	@rm -f $(HANDOFF_SDC_BUILD)/lpe_* $(HANDOFF_SDC_BUILD)/table.txt $(HANDOFF_SDC_BUILD)/verdict.txt
	@status=0; \
	for level in $(HANDOFF_SDC_LEVELS); do \
	  case $$level in \
	    top) design=lpe_top; netlist=$(TOP_HANDOFF)/lpe_top.v; views=$(TOP_HANDOFF)/lpe_top ;; \
	    lane) design=lpe_lane; netlist=$(LANE_BUILD)/final.v; views=$(LANE_BUILD)/lpe_lane ;; \
	    *) echo "handoff-sdc-check: no level $$level"; exit 1 ;; \
	  esac; \
	  for mode in $(HANDOFF_SDC_MODES); do \
	    sdc=$(or $(HANDOFF_SDC_CASE),$${views}_$$mode.sdc); \
	    for corner in $(HANDOFF_SDC_CORNERS); do \
	      libs="$(subst CORNER,$$corner,$(HANDOFF_SDC_CELL_LIB)) $(HANDOFF_SDC_SRAM_LIB)"; \
	      if [ $$level = top ]; then libs="$$libs $(LANE_BUILD)/lpe_lane_$$corner.lib"; fi; \
	      name=$${design}_$${mode}_$$corner; \
	      echo "handoff-sdc-check: $$design $$mode at $$corner with $$sdc, log in $(HANDOFF_SDC_BUILD)/$$name.log"; \
	      env HANDOFF_DESIGN=$$design HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$$sdc \
	        HANDOFF_LIBS="$$libs" HANDOFF_NETLIST=$$netlist HANDOFF_SPEF=$${views}_$$corner.spef \
	        HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SDC_SIGNOFF)/$$design/report.json \
	        HANDOFF_SIGNOFF_SDC=$(HANDOFF_SDC_SIGNOFF)/$$design/timing/$$mode/$$corner/effective.sdc \
	        HANDOFF_TOLERANCE_PS=$(HANDOFF_SDC_TOLERANCE_PS) HANDOFF_RESULT=$(HANDOFF_SDC_BUILD)/$$name.txt \
	        sta -no_init -threads 2 -exit scripts/checks/handoff_sdc.tcl > $(HANDOFF_SDC_BUILD)/$$name.log 2>&1 \
	        || status=1; \
	      grep "^handoff-sdc-check: \(problem\|only\|FAIL\|lpe_\)" $(HANDOFF_SDC_BUILD)/$$name.log; \
	      grep -q "^handoff-sdc-check: PASS" $(HANDOFF_SDC_BUILD)/$$name.log || status=1; \
	    done; \
	  done; \
	done; \
	{ printf "%-8s %-5s %-12s %-5s %11s %11s %8s %s\n" design mode corner check plain_ns signoff_ns diff_ps verdict; \
	  cat $(HANDOFF_SDC_BUILD)/lpe_*.txt 2>/dev/null | sort | awk '{ printf "%-8s %-5s %-12s %-5s %11s %11s %8s %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8 }'; \
	} > $(HANDOFF_SDC_BUILD)/table.txt; \
	cat $(HANDOFF_SDC_BUILD)/table.txt; \
	data="$(HANDOFF_SDC_LEVELS), $(HANDOFF_SDC_MODES), $(HANDOFF_SDC_CORNERS)$(if $(HANDOFF_SDC_CASE), with $(HANDOFF_SDC_CASE))"; \
	if [ $$status -eq 0 ]; then \
	  echo "handoff-sdc-check: PASS, plain sessions of the hand-off views within $(HANDOFF_SDC_TOLERANCE_PS) ps of sign-off ($$data;" \
	    "the top's figures rest on the SRAM's typical-only view and are estimates)" \
	    | tee $(HANDOFF_SDC_BUILD)/verdict.txt; \
	else \
	  echo "handoff-sdc-check: FAIL ($$data)" | tee $(HANDOFF_SDC_BUILD)/verdict.txt; \
	  exit 1; \
	fi
