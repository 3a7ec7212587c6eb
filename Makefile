# Hanoi-ChEst build
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/hanoi_chest.toml
JOBS ?= 8
PYTHON ?= python3

.PHONY: help ci bench mutants model-test cases cases-check tables-check bench-lanes early supply_check picture routed-picture \
        four-state netlist-latency clock_report signoff
.PHONY: ci-signoff ci-assertions ci-place ci-supply ci-flow-checks ci-flow-tests ci-early

help:
	@echo "make ci           checks that CI runs on every landing"
	@echo "make bench        lock, design and bench checks of signoff on the RTL"
	@echo "make mutants      the bench against drawn mutants"
	@echo "make bench-lanes  the bench with RTL assertions on the 2-, 4- and 6-lane builds, and its bad inputs"
	@echo "make model-test   the reference model's own tests"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make synth | floorplan | global_place | place | cts | grt | route | final | gds | views"
	@echo "                  the flow, stage by stage"
	@echo "make four-state   four-state reset simulation and its bad inputs"
	@echo "make netlist-latency  RTL against the netlist of NETLIST_DB, cycle by cycle"
	@echo "make scan-shift   shift simulation through every chain of SCAN_DB"
	@echo "make signoff      the flow to GDS and the views, the whole sign-off run and the own scripts"
	@echo "make routed-picture  runs/layout_routed.png from the final GDS"

# checks of every landing
# The RTL checks and the flow share no file, so they run side by side once the generated files are checked. Each part
# labels its lines and reports its time. Every flow step runs its own make with -j1, because ORFS makes the stages
# named on one command line in order only when it runs serially. --keep-going lets every part report before CI fails.
CI_DB = $(FLOW_RESULTS)/3_3_place_gp.odb
CI_START = set -o pipefail; start=$$SECONDS;
CI_END = 2>&1 | sed -u 's/^/$@: /' && echo "$@: passed in $$((SECONDS - start)) s"

ci: tables-check cases-check model-test
	$(MAKE) --no-print-directory --keep-going -j 8 ci-signoff ci-assertions ci-supply ci-flow-checks ci-flow-tests ci-early
	@echo "ci: every check passed"

ci-signoff:
	$(CI_START) signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci $(CI_END)

ci-assertions:
	$(CI_START) scripts/bench_lanes.sh --bad-cases --jobs $(JOBS) $(CI_END)

ci-place:
	$(CI_START) $(MAKE) --no-print-directory -j1 global_place $(CI_END)

ci-supply: ci-place
	$(CI_START) $(MAKE) --no-print-directory -j1 supply_check FLOW_CHECK_DB=$(CI_DB) $(CI_END)

# Give the stage slack check a work folder of its own, so that it shares no log with the bad inputs
ci-flow-checks: ci-place
	$(CI_START) $(MAKE) --no-print-directory -j1 flow_checks FLOW_CHECK_DB=$(CI_DB) \
	  FLOW_TESTS=$(FLOW_WORK)/ci_checks $(CI_END)

ci-flow-tests: ci-place
	$(CI_START) $(MAKE) --no-print-directory -j1 flow_tests FLOW_CHECK_DB=$(CI_DB) $(CI_END)

ci-early: ci-place
	$(CI_START) $(MAKE) --no-print-directory -j1 early EARLY_DB=$(CI_DB) $(CI_END)

# constraints and taps on a placed database
EARLY_DB ?= $(FLOW_RESULTS)/3_place.odb
early:
	signoff run $(CONFIG) -j $(JOBS) --early $(EARLY_DB) --out build/signoff/early

supply_check:
	$(FLOW_PYTHON) scripts/flow/supply_check.py $(FLOW_CHECK_DB)

# layout picture of the README, from the placed database
picture:
	mkdir -p build/picture
	$(FLOW_PYTHON) scripts/flow/dump_placement.py $(FLOW_CHECK_DB) build/picture/placement.txt
	klayout -zz -r scripts/layout_picture.py -rd placement=build/picture/placement.txt -rd picture=runs/layout.png

# routed layout picture, from the final GDS and database
routed-picture:
	mkdir -p build/picture
	$(FLOW_PYTHON) scripts/flow/dump_placement.py $(FLOW_RESULTS)/6_final.odb build/picture/final_placement.txt
	klayout -zz -r scripts/routed_picture.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd placement=build/picture/final_placement.txt -rd picture=runs/layout_routed.png

# function checks
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

bench-lanes:
	scripts/bench_lanes.sh --bad-cases --jobs $(JOBS)

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/generate_cases.py

cases-check:
	$(PYTHON) model/generate_cases.py
	git diff --exit-code --stat -- tests/cases
	@echo "tests/cases matches the model" 

tables-check:
	$(PYTHON) scripts/phase_table.py --check

include flow/flow.mk

# own simulations
NETLIST_DB ?= $(FLOW_RESULTS)/6_final.odb
NETLIST_RTL_COMMIT ?=

four-state:
	scripts/four_state_sim.sh --bad-cases

netlist-latency:
	scripts/netlist_latency_sim.sh --bad-cases $(if $(NETLIST_RTL_COMMIT),--rtl-commit $(NETLIST_RTL_COMMIT)) $(NETLIST_DB)

# clock insertion delay, skew and utilization after the tree
CLOCK_DB ?= $(FLOW_RESULTS)/6_final.odb
clock_report:
	FLOW_DB=$(CLOCK_DB) FLOW_REPORT=$(FLOW_CHECKS)/clocks_$(notdir $(basename $(CLOCK_DB))).txt \
	  FLOW_REPORT_SDC=$(CURDIR)/constraints/func.sdc $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report

# everything from a clean checkout: the flow to GDS, the views, the whole sign-off run and the own scripts
# Every part runs even when one before it fails, and the target fails if any part did.
signoff:
	$(MAKE) views
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) --record --out build/signoff/full || status=1; \
	$(MAKE) flow_checks FLOW_CHECK_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --keep-going clock_report scan-shift four-state netlist-latency || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) integration-figures || status=1; \
	exit $$status
