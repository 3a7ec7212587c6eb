# Hanoi-ChEst build
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/hanoi_chest.toml
JOBS ?= 8
PYTHON ?= python3

.PHONY: help ci bench mutants model-test cases cases-check tables-check bench-lanes early supply_check picture routed-picture \
        four-state netlist-latency clock_report signoff

help:
	@echo "make ci           checks that CI runs on every landing"
	@echo "make bench        lock, design and bench checks of signoff on the RTL"
	@echo "make mutants      the bench against drawn mutants"
	@echo "make bench-lanes  the bench with RTL assertions on the 2-, 4- and 6-lane builds"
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
ci: tables-check cases-check model-test
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) global_place
	$(MAKE) supply_check flow_checks flow_tests FLOW_CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) early EARLY_DB=$(FLOW_RESULTS)/3_3_place_gp.odb
	@echo "ci: every check passed"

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
	scripts/bench_lanes.sh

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
signoff:
	$(MAKE) views
	signoff run $(CONFIG) -j $(JOBS) --record --out build/signoff/full
	$(MAKE) flow_checks FLOW_CHECK_DB=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) clock_report scan-shift four-state netlist-latency
