# CI checks, sign-off of every level, and the README pictures

CI_BUILD := build/ci

.PHONY: ci-model ci-function

# Unit checks of the reference model, and the cases against a fresh build
ci-model:
	@echo "ci: model unit checks"
	python3 -m pytest -q model/test_model.py
	@echo "ci: generated cases against the model"
	python3 model/gen_cases.py --check
	python3 model/lpe_model.py replay tests/cases/*.hex

# Bench, coverage and mutants on both levels
# Coverage runs in CI from RTL freeze on.
ci-function:
	@mkdir -p $(CI_BUILD)
	signoff run signoff/lpe_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_BUILD)/lpe_lane_function
	signoff run signoff/lpe_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_BUILD)/lpe_top_function

# Constraints of the top on its synthesized netlist
.PHONY: top-early
top-early: $(TOP_BUILD)/synth.v
	@mkdir -p $(CI_BUILD)
	signoff run signoff/lpe_top.toml --early $(TOP_BUILD)/synth.v -j 4 --out $(CI_BUILD)/lpe_top_early

# Top through its scan stage on the placed lane's views
# Routing the lane takes most of a CI run and moves neither its outline nor its pins, so CI builds the
# top on views of the placed lane. That top gets a build folder of its own, so that a later build of
# build/top never takes a stage made from these views for one made from the routed lane.
CI_TOP_BUILD := $(CI_BUILD)/top
CI_TOP_LEF := LANE_LEF=$(LANE_PLACED)/lpe_lane.lef
CI_TOP_OPENROAD := $(subst $(TOP_BUILD),$(CI_TOP_BUILD),$(subst LANE_LEF=$(LANE_BUILD)/lpe_lane.lef,$(CI_TOP_LEF),$(TOP_OPENROAD)))
CI_TOP_MAKE := $(MAKE) --no-print-directory TOP_BUILD=$(CI_TOP_BUILD) TOP_LANE_VIEWS="$(LANE_PLACED_VIEWS)" \
  TOP_OPENROAD="$(CI_TOP_OPENROAD)" TOP_CHECK_DB=$(CI_TOP_BUILD)/scan.odb

.PHONY: ci-top-early ci-top-check
ci-top-early:
	$(CI_TOP_MAKE) top-early

ci-top-check: $(LANE_PLACED_VIEWS)
	@case "$(CI_TOP_OPENROAD)" in *"$(CI_TOP_LEF) "*) ;; *) echo "ci: the top's session does not read $(LANE_PLACED)/lpe_lane.lef"; exit 1 ;; esac
	$(CI_TOP_MAKE) top-check

# Reset-domain crossings of the synthesized netlists, the check's own cases, and the reset edge bench
.PHONY: ci-rdc
ci-rdc:
	$(MAKE) --no-print-directory reset-bench CHECKS_BUILD=$(CI_BUILD)/checks
	$(MAKE) --no-print-directory rdc-check-cases CHECKS_BUILD=$(CI_BUILD)/checks
	$(MAKE) --no-print-directory rdc-check CHECKS_BUILD=$(CI_BUILD)/checks RDC_TOP_NETLIST=$(CI_TOP_BUILD)/synth.v \
	  RDC_LANE_NETLIST=$(LANE_BUILD)/synth.v

# Pictures for the README, reduced from the flows' own images
.PHONY: pictures
pictures: $(LANE_BUILD)/lpe_lane.png $(TOP_BUILD)/lpe_top.png
	@mkdir -p doc/images
	convert $(LANE_BUILD)/lpe_lane.png -resize 400x -colors 64 doc/images/lane_routed.png
	convert $(TOP_BUILD)/lpe_top.png -resize 600x -colors 64 doc/images/top_routed.png
	convert $(TOP_BUILD)/groute_congestion.png -resize 600x -colors 64 doc/images/top_congestion.png

# Every level through sign-off, then the project's own checks
# Each run writes to sign-off's default folder, where the top's level check finds the lane's verdict
# and the project's checks find the extracted parasitics. The lane runs first, since the top's level
# check reads its verdict. The integration tables come last, from the flat and clock checks' reports.
.PHONY: signoff top-signoff
signoff: lane-signoff top-signoff top-handoff handoff-check handoff-sdc-check checks integration-tables

top-signoff: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds
	signoff run signoff/lpe_top.toml -j 4
