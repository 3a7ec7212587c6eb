# Hanoi-ChEst timing repair after routing

# Repair rounds on the routed database, each in its own session
FLOW_ECO_ROUNDS ?= 1
FLOW_ECO_SETUP_MOVES ?= vt_swap,sizeup,swap
FLOW_ECO_HOLD ?= 1
FLOW_ECO_REPORT := $(FLOW_CHECKS)/eco_timing.txt

.PHONY: eco

$(FLOW_STAMPS)/eco: FORCE
	@mkdir -p $(FLOW_WORK)
	@printf 'FLOW_ECO_ROUNDS=%s\nFLOW_ECO_SETUP_MOVES=%s\nFLOW_ECO_HOLD=%s\nDETAILED_ROUTE_END_ITERATION=%s\n' \
	  $(FLOW_ECO_ROUNDS) $(FLOW_ECO_SETUP_MOVES) $(FLOW_ECO_HOLD) $(FLOW_ROUTE_PASSES) > $(FLOW_WORK)/eco_settings.txt
	@$(FLOW_STAMP) $@ $(FLOW_ROOT)/flow/eco.tcl $(FLOW_WORK)/eco_settings.txt

eco: $(FLOW_RESULTS)/5_4_eco.odb

# Each round reads the one before, and the last round's database and SDC become the result
# A report line that does not parse fails the stage, as does a round that leaves routing violations.
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/eco
	mkdir -p $(FLOW_CHECKS)
	rm -f $(FLOW_ECO_REPORT) $@
	input=5_route; \
	for round in $$(seq $(FLOW_ECO_ROUNDS)); do \
	  ECO_INPUT=$$input ECO_OUTPUT=5_4_eco_$$round ECO_ROUND=$$round ECO_REPORT=$(FLOW_ECO_REPORT) \
	    ECO_SETUP_MOVES=$(FLOW_ECO_SETUP_MOVES) ECO_HOLD=$(FLOW_ECO_HOLD) \
	    DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_PASSES) \
	    $(FLOW_ORFS) RUN_LOG_NAME_STEM=5_4_eco_$$round run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl || exit 1; \
	  input=5_4_eco_$$round; \
	done; \
	cp $(FLOW_RESULTS)/$$input.sdc $(FLOW_RESULTS)/5_4_eco.sdc; \
	cp $(FLOW_RESULTS)/$$input.odb $@
	test $$(grep -cE '^round [0-9]+ (before|repaired|after) (slow|fast)( [a-z_]+ -?[0-9]+\.[0-9]){4}$$' \
	  $(FLOW_ECO_REPORT)) -eq $$((6 * $(FLOW_ECO_ROUNDS))) || \
	  { echo "eco: $(FLOW_ECO_REPORT) does not parse"; rm -f $@; exit 1; }
	test $$(grep -cE '^round [0-9]+ routing_violations 0$$' $(FLOW_ECO_REPORT)) -eq $(FLOW_ECO_ROUNDS) || \
	  { echo "eco: routing violations in $(FLOW_ECO_REPORT)"; rm -f $@; exit 1; }
