# Hanoi-ChEst timing repair after routing

# Repair rounds on the routed database, each in its own session
# Settings given as a list hold one word for each round.
# Round 1, the default, has run r19e's settings: no clock corrections and no slew margin, repair, the hold mend
# (flow/eco_hold_mend.tcl), and every net routed again. Round 2 (FLOW_ECO_ROUNDS=2) moves leaf buffers whose clock
# pins exceed the slew aim to their registers, and single port registers that lie outside sign-off's window about
# the mean clock arrival (flow/eco_clock.tcl, rules leaves and registers), sizes up the scan enable leaf buffers
# whose scan inputs come within 5% of the slew limit at SS, repairs, and routes every net again from fresh global
# routes. With whole groups of port registers moved in place of leaf buffers, on run r24's result (run r25,
# runs/r25_port_groups_eco.rst), it routed clean and took the clock report's port registers outside the window from
# 290 to 6, but extracted at setup -60.1 ps in the filter lanes. As it stands, on run r26's result (run r27,
# runs/r27_second_round_fresh_routes.rst), it routed clean and took hold at FF from -6.2 to -1.4 ps, but extracted at
# setup -76.0 ps: the fresh global routes redrew long lane 0 nets across the SRAMs that the repair had timed on round
# 1's wires, at up to twice their resistance. With FLOW_ECO_REROUTE="all touched" the round keeps every untouched
# net's wire through its fresh global routes (flow/eco.tcl) and routes the touched nets alone (run r28,
# runs/r28_second_round_kept_wires.rst). Round 2 is not in the default flow.
# The clock corrections leaves and gates with a 5% slew margin (FLOW_ECO_CLOCK=1 FLOW_ECO_SLEW_MARGIN=5) routed clean
# as a first round on run r23, but extracted at setup -101.9 ps and hold -107.4 ps (runs/r23_eco_clock_all_nets.rst).
# FLOW_ECO_FIRST starts at a later round, from the saved result of the round before it. FLOW_ECO_MARKERS names a copy
# of the sign-off routing check's routing/violations.txt on the first round's input: that round draws the named
# nets anew (with FLOW_ECO_REROUTE = all it draws every net anew anyway).
FLOW_ECO_ROUNDS ?= 1
FLOW_ECO_FIRST ?= 1
FLOW_ECO_MARKERS ?=
FLOW_ECO_SETUP_MOVES ?= unbuffer,vt_swap,sizeup,swap,buffer
FLOW_ECO_HOLD ?= 1
# Setup margin of both repairs (ps); the hold margin is the flow's HOLD_SLACK_MARGIN
FLOW_ECO_SETUP_MARGIN ?= 20
# Margin below the slew and capacitance limits (percent), for each round
# A 5% margin in round 2 on run r24 stopped repair_design on a scan enable leaf net (RSZ-0074), so the scan enable
# leaf buffers get their own margin below the flip-flops' 320 ps limit, met by sizing up alone
FLOW_ECO_SLEW_MARGIN ?= 0 0
FLOW_ECO_ENABLE_MARGIN ?= 0 5
FLOW_ECO_ENABLE_LIMIT ?= 320
# Clock corrections on the extracted timing (flow/eco_clock.tcl), for each round: 0, 1 (leaves, gates and
# registers) or a comma-separated list of rules; and the slew at the slow corner above which a leaf buffer moves to
# its registers (ps): sign-off's limit is 60 ps at TT, and on run r19e the flow's extraction read some of the clock
# pins that sign-off found at 67 to 69 ps under 60
# Round 2 moves leaf buffers over the slew and single port registers, not whole groups: the group moves of run r25
# hung ten estimate output leaf buffers on three leaf nets, and that round lost 60.1 ps of setup. On run r26's round
# 1 a dry run of leaves and registers moved one leaf buffer (lane 0, 95.6 ps at SS) and six port registers.
FLOW_ECO_CLOCK ?= 0 leaves,registers
FLOW_ECO_CLOCK_SLEW ?= 50
# Surplus hold buffers off setup-critical paths first (flow/eco_unhold.tcl), keeping this much hold (ps)
FLOW_ECO_UNHOLD ?= 1
FLOW_ECO_UNHOLD_HOLD_MARGIN ?= 15
FLOW_ECO_PORT_BUFFER ?= BUFx4_ASAP7_75t_R
# Hold endpoints that the hold repair leaves get buffers in front of their load pin (flow/eco_hold_mend.tcl): this
# cell, at most this many a pin, and only while the pin's setup slack is at least FLOW_ECO_HOLD_MEND_SETUP (ps)
FLOW_ECO_HOLD_MEND_CELL ?= BUFx2_ASAP7_75t_R
FLOW_ECO_HOLD_MEND_LIMIT ?= 12
FLOW_ECO_HOLD_MEND_SETUP ?= 40
# Nets routed again after repair, for each round: all of them (from their global routes), or only those whose pins
# changed, with the nets of their neighbours of at most FLOW_ECO_NEIGHBOUR_PINS pins
# The first round routes every net, as on r17e and r19e; routing the touched nets alone stopped on runs r19 and r22
# with DRT-1231 in the router's third pass, at a scan input with no touched net near it, after as long and as much
# memory (47.8 GB) as routing every net.
FLOW_ECO_REROUTE ?= all all
FLOW_ECO_NEIGHBOUR_PINS ?= 40
FLOW_ECO_REPORT := $(FLOW_CHECKS)/eco_timing.txt
FLOW_ECO_MARKERS_FILE := $(if $(FLOW_ECO_MARKERS),$(abspath $(FLOW_ECO_MARKERS)))

.PHONY: eco

$(FLOW_STAMPS)/eco: FORCE
	@mkdir -p $(FLOW_WORK)
	@printf 'FLOW_ECO_FIRST=%s\nFLOW_ECO_MARKERS=%s\nFLOW_ECO_ROUNDS=%s\nFLOW_ECO_SETUP_MOVES=%s\nFLOW_ECO_HOLD=%s\nFLOW_ECO_PORT_BUFFER=%s\nFLOW_ECO_REROUTE=%s\nDETAILED_ROUTE_END_ITERATION=%s\nFLOW_ECO_SETUP_MARGIN=%s\nFLOW_ECO_UNHOLD=%s\nFLOW_ECO_UNHOLD_HOLD_MARGIN=%s\nFLOW_ECO_SLEW_MARGIN=%s\nFLOW_ECO_CLOCK=%s\nFLOW_ECO_CLOCK_SLEW=%s\nFLOW_ECO_NEIGHBOUR_PINS=%s\nFLOW_ECO_HOLD_MEND=%s %s %s\nFLOW_ECO_ENABLE=%s %s\n' \
	  $(FLOW_ECO_FIRST) "$(FLOW_ECO_MARKERS_FILE)" $(FLOW_ECO_ROUNDS) $(FLOW_ECO_SETUP_MOVES) $(FLOW_ECO_HOLD) $(FLOW_ECO_PORT_BUFFER) "$(FLOW_ECO_REROUTE)" \
	  $(FLOW_ROUTE_PASSES) $(FLOW_ECO_SETUP_MARGIN) $(FLOW_ECO_UNHOLD) $(FLOW_ECO_UNHOLD_HOLD_MARGIN) \
	  "$(FLOW_ECO_SLEW_MARGIN)" "$(FLOW_ECO_CLOCK)" $(FLOW_ECO_CLOCK_SLEW) $(FLOW_ECO_NEIGHBOUR_PINS) \
	  $(FLOW_ECO_HOLD_MEND_CELL) $(FLOW_ECO_HOLD_MEND_LIMIT) $(FLOW_ECO_HOLD_MEND_SETUP) \
	  "$(FLOW_ECO_ENABLE_MARGIN)" $(FLOW_ECO_ENABLE_LIMIT) \
	  > $(FLOW_WORK)/eco_settings.txt
	@$(FLOW_STAMP) $@ $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/eco_unhold.tcl $(FLOW_ROOT)/flow/eco_extract.tcl \
	  $(FLOW_ROOT)/flow/eco_hold_mend.tcl \
	  $(FLOW_ROOT)/flow/eco_clock.tcl $(FLOW_ROOT)/flow/clock_procs.tcl $(FLOW_ROOT)/flow/spef_drop.py \
	  $(FLOW_ROOT)/scripts/flow/eco_report.py $(FLOW_ROOT)/constraints/flow.sdc $(FLOW_WORK)/eco_settings.txt \
	  $(FLOW_ECO_MARKERS_FILE)

eco: $(FLOW_RESULTS)/5_4_eco.odb

# Each round reads the one before, extracted in a session of its own, and the last round's database and SDC become
# the result.
# A report line that does not parse fails the stage, as does a round that leaves routing violations.
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/eco
	mkdir -p $(FLOW_CHECKS)
	rm -f $(FLOW_ECO_REPORT) $@
	input=$$(if [ $(FLOW_ECO_FIRST) = 1 ]; then echo 5_route; else echo 5_4_eco_$$(($(FLOW_ECO_FIRST) - 1)); fi); \
	test -f $(FLOW_RESULTS)/$$input.odb || { echo "eco: no $$input.odb to start round $(FLOW_ECO_FIRST) from"; exit 1; }; \
	markers="$(FLOW_ECO_MARKERS_FILE)"; \
	for round in $$(seq $(FLOW_ECO_FIRST) $(FLOW_ECO_ROUNDS)); do \
	  ECO_INPUT=$$input ECO_SPEF=$(FLOW_WORK)/objects/asap7/hanoi_chest/base/$$input.spef \
	    $(FLOW_ORFS) RUN_LOG_NAME_STEM=5_4_eco_$${round}_extract run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl \
	    || exit 1; \
	  ECO_INPUT=$$input ECO_INPUT_SPEF=$(FLOW_WORK)/objects/asap7/hanoi_chest/base/$$input.spef \
	    ECO_OUTPUT=5_4_eco_$$round ECO_ROUND=$$round ECO_REPORT=$(FLOW_ECO_REPORT) \
	    ECO_SETUP_MOVES=$(FLOW_ECO_SETUP_MOVES) ECO_HOLD=$(FLOW_ECO_HOLD) ECO_PORT_BUFFER=$(FLOW_ECO_PORT_BUFFER) \
	    ECO_REROUTE=$$(echo $(FLOW_ECO_REROUTE) | cut -d' ' -f$$round) \
	    ECO_SLEW_MARGIN=$$(echo $(FLOW_ECO_SLEW_MARGIN) | cut -d' ' -f$$round) \
	    ECO_ENABLE_MARGIN=$$(echo $(FLOW_ECO_ENABLE_MARGIN) | cut -d' ' -f$$round) ECO_ENABLE_LIMIT=$(FLOW_ECO_ENABLE_LIMIT) \
	    ECO_CLOCK=$$(echo $(FLOW_ECO_CLOCK) | cut -d' ' -f$$round) ECO_CLOCK_SLEW=$(FLOW_ECO_CLOCK_SLEW) \
	    ECO_NEIGHBOUR_PINS=$(FLOW_ECO_NEIGHBOUR_PINS) ECO_MARKERS="$$markers" \
	    ECO_HOLD_MEND_CELL=$(FLOW_ECO_HOLD_MEND_CELL) ECO_HOLD_MEND_LIMIT=$(FLOW_ECO_HOLD_MEND_LIMIT) \
	    ECO_HOLD_MEND_SETUP=$(FLOW_ECO_HOLD_MEND_SETUP) \
	    ECO_SETUP_MARGIN=$(FLOW_ECO_SETUP_MARGIN) ECO_UNHOLD=$(FLOW_ECO_UNHOLD) \
	    ECO_UNHOLD_HOLD_MARGIN=$(FLOW_ECO_UNHOLD_HOLD_MARGIN) \
	    DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_PASSES) \
	    $(FLOW_ORFS) RUN_LOG_NAME_STEM=5_4_eco_$$round run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl || exit 1; \
	  input=5_4_eco_$$round; \
	  markers=; \
	done; \
	cp $(FLOW_RESULTS)/$$input.sdc $(FLOW_RESULTS)/5_4_eco.sdc; \
	cp $(FLOW_RESULTS)/$$input.odb $@
	python3 $(FLOW_ROOT)/scripts/flow/eco_report.py $(FLOW_ECO_REPORT) $(FLOW_ECO_ROUNDS) $(FLOW_ECO_FIRST) || { rm -f $@; exit 1; }
