# Hanoi-ChEst flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/hanoi_chest/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/hanoi_chest/base
FLOW_CHECKS := $(FLOW_WORK)/checks
FLOW_TESTS := $(FLOW_WORK)/tests
FLOW_CASES := $(FLOW_ROOT)/tests/cases/flow
FLOW_THREADS := 8
# Detailed routing passes; 64 is the router's own limit. A run with fewer records its count with its violations.
FLOW_ROUTE_PASSES ?= 64

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin; the scan flip-flops stay free for sizing.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

FLOW_DESIGN_FILES := $(if $(FLOW_RTL),$(FLOW_RTL),$(shell python3 -c 'import json, sys; \
                      print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))
FLOW_RTL_ARG := $(if $(FLOW_RTL),FLOW_RTL="$(FLOW_RTL)")
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
            NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_RTL_ARG)
FLOW_ORFS = $(FLOW_MAKE) WORK_HOME=$(FLOW_WORK)
FLOW_RUN = $(FLOW_MAKE) WORK_HOME=$(FLOW_TESTS) run
FLOW_PYTHON = openroad -python -no_splash -exit
FLOW_EXPECT = $(FLOW_ROOT)/scripts/flow/expect_failure.sh

FLOW_OUTLINE := $(FLOW_WORK)/outline.txt
FLOW_CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_STAMP = $(FLOW_ROOT)/scripts/flow/stamp.sh
FLOW_TIMING = FLOW_REPORT_SDC=$(FLOW_ROOT)/constraints/func.sdc $(FLOW_ORFS) run \
              RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/timing_report.tcl

.PHONY: synth floorplan global_place place cts grt route final gds views scan-shift flow_checks flow_tests clean_flow FORCE

# Content stamps
# Each stage is redone when the content of its own inputs changes. Dates would redo every stage after a checkout.
# Synthesis reads the RTL file list of design.json, not its bench settings.
$(FLOW_STAMPS)/synth: FORCE
	@mkdir -p $(FLOW_WORK) && echo "$(FLOW_DESIGN_FILES)" > $(FLOW_WORK)/rtl_files.txt
	@$(FLOW_STAMP) $@ $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/synth_keep.tcl $(FLOW_ROOT)/flow/register_names.py \
	  $(FLOW_ROOT)/flow/register_names.tcl $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/flow.sdc \
	  $(FLOW_WORK)/rtl_files.txt \
	  $(addprefix $(FLOW_ROOT)/,$(FLOW_DESIGN_FILES))

$(FLOW_STAMPS)/floorplan: FORCE
	@$(FLOW_STAMP) $@ $(FLOW_ROOT)/flow/floorplan.py $(FLOW_ROOT)/flow/scan_swap.tcl $(FLOW_ROOT)/flow/pdn.tcl

$(FLOW_STAMPS)/place: FORCE
	@$(FLOW_STAMP) $@ $(FLOW_ROOT)/flow/post_global_place.tcl $(FLOW_ROOT)/flow/release_scan_enable.tcl \
	  $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/connect_supplies.tcl

$(FLOW_STAMPS)/cts: FORCE
	@$(FLOW_STAMP) $@ $(FLOW_ROOT)/flow/config_route.mk $(FLOW_ROOT)/flow/cts_prepare.tcl $(FLOW_ROOT)/flow/post_cts.tcl \
	  $(FLOW_ROOT)/flow/clock_balance.tcl $(FLOW_ROOT)/flow/macro_clocks.tcl $(FLOW_ROOT)/flow/clock_gate_split.tcl \
	  $(FLOW_ROOT)/flow/clock_procs.tcl $(FLOW_ROOT)/flow/clock_reparent.tcl $(FLOW_ROOT)/flow/clock_port_balance.tcl \
	  $(FLOW_ROOT)/flow/scan_branch.tcl

$(FLOW_STAMPS)/grt: FORCE
	@$(FLOW_STAMP) $@ $(FLOW_ROOT)/flow/global_route.tcl

$(FLOW_STAMPS)/route: FORCE
	@mkdir -p $(FLOW_WORK) && echo "DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_PASSES)" > $(FLOW_WORK)/route_settings.txt
	@$(FLOW_STAMP) $@ $(FLOW_WORK)/route_settings.txt

$(FLOW_STAMPS)/final: FORCE
	@$(FLOW_STAMP) $@ $(FLOW_ROOT)/flow/layer_rc.tcl

# Synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	python3 $(FLOW_ROOT)/scripts/flow/synth_report.py $(FLOW_REPORTS)/synth_stat.txt $(FLOW_RESULTS)/1_2_yosys.v \
	  $(FLOW_REPORTS)/synth_cells.txt

# Floorplan: outline, scan flip-flops, macros, pins, taps and power grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_OUTLINE): $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan.py outline $< $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_OUTLINE)
	$(FLOW_ORFS) clean_floorplan
	$(FLOW_ORFS) DIE_AREA="$$(sed -n 1p $(FLOW_OUTLINE))" CORE_AREA="$$(sed -n 2p $(FLOW_OUTLINE))" do-2_1_floorplan
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan.py place $(FLOW_RESULTS)/2_1_floorplan.odb \
	  $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_WORK)/floorplan.json
	$(FLOW_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement; the pins are placed already, so the pin placer is skipped
global_place: $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) do-3_1_place_gp_skip_io
	cp $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(FLOW_ORFS) do-3_3_place_gp
	mkdir -p $(FLOW_CHECKS)
	FLOW_DB=$@ FLOW_REPORT=$(FLOW_CHECKS)/global_place_timing.txt $(FLOW_TIMING)

# Resizing and detailed placement, then the placement checks
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	FLOW_DB=$@ FLOW_REPORT=$(FLOW_CHECKS)/detail_place_timing.txt $(FLOW_TIMING)
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk flow_checks FLOW_WORK=$(FLOW_WORK) FLOW_CHECK_DB=$@

# Clock tree, with timing repair against the propagated clocks
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	$(FLOW_ORFS) clean_cts
	$(FLOW_ORFS) do-4_1_cts do-4_cts
	FLOW_DB=$@ FLOW_REPORT=$(FLOW_CHECKS)/cts_timing.txt $(FLOW_TIMING)
	FLOW_DB=$@ FLOW_REPORT=$(FLOW_CHECKS)/cts_clocks.txt FLOW_REPORT_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/clock_report.tcl

# Global routing, with repair on its parasitics
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt
	$(FLOW_ORFS) clean_route
	$(FLOW_ORFS) do-5_1_grt
	FLOW_DB=$@ FLOW_REPORT=$(FLOW_CHECKS)/grt_timing.txt $(FLOW_TIMING)

# Detailed routing and filler cells
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route
	$(FLOW_ORFS) DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_PASSES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing repair on the routed database
include $(FLOW_ROOT)/flow/eco.mk

# Final database, netlist, extraction and report
# The platform has no metal fill, so ORFS's fill step would only copy the routed database; the repaired one takes
# its place.
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_STAMPS)/final
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_ORFS) do-6_report
	FLOW_DB=$@ FLOW_REPORT=$(FLOW_CHECKS)/final_timing.txt $(FLOW_TIMING)

# Stream out, the SRAMs as empty cells
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_ORFS) do-gds

# Hand-off views: GDS, abstract, timing models of both corners, netlist, scan chains, parasitics and constraints
# Each view comes from an OpenROAD session of its own, with one corner loaded. The kit's extraction rules hold one
# process corner, so both corners get the flow's one extraction.
FLOW_VIEWS := $(FLOW_WORK)/views
FLOW_VIEW = $(FLOW_ORFS) VIEWS_DIR=$(FLOW_VIEWS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl

views: $(FLOW_VIEWS)/hanoi_chest.lef

$(FLOW_VIEWS)/hanoi_chest.lef: $(FLOW_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/constraints/func.sdc \
  $(FLOW_ROOT)/constraints/shift.sdc
	mkdir -p $(FLOW_VIEWS)
	rm -f $(FLOW_VIEWS)/hanoi_chest.lef
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/hanoi_chest.gds
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_VIEWS)/hanoi_chest_slow.spef
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_VIEWS)/hanoi_chest_fast.spef
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_VIEWS)/hanoi_chest_scan_chains.txt
	$(FLOW_VIEW) CORNERS=slow VIEWS_KIND=constraints VIEWS_MODE=func VIEWS_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	  RUN_LOG_NAME_STEM=views_func
	$(FLOW_VIEW) CORNERS=slow VIEWS_KIND=constraints VIEWS_MODE=shift VIEWS_SDC=$(FLOW_ROOT)/constraints/shift.sdc \
	  RUN_LOG_NAME_STEM=views_shift
	$(FLOW_VIEW) CORNERS=fast VIEWS_KIND=model VIEWS_SDC=$(FLOW_ROOT)/constraints/func.sdc RUN_LOG_NAME_STEM=views_fast
	$(FLOW_VIEW) CORNERS=slow VIEWS_KIND=model VIEWS_SDC=$(FLOW_ROOT)/constraints/func.sdc RUN_LOG_NAME_STEM=views_slow

# Checks on the placed design (FLOW_CHECK_DB, detailed placement by default)
flow_checks:
	mkdir -p $(FLOW_CHECKS) $(FLOW_TESTS)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow/chain_fanout.py $(FLOW_CHECK_DB)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow/vt_share.py $(FLOW_CHECK_DB)
	FLOW_DB=$(FLOW_CHECK_DB) FLOW_SDC=$(FLOW_ROOT)/constraints/func.sdc FLOW_REPORT=$(FLOW_CHECKS)/stage_slack.txt \
	  $(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/stage_slack.tcl
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow/floorplan_check.py $(FLOW_CHECK_DB) $(FLOW_ROOT)/flow/config.mk \
	  $(FLOW_WORK)/floorplan.json

# Each check must fail on its bad input
flow_tests:
	mkdir -p $(FLOW_TESTS)
	FLOW_CASE=$(FLOW_CASES)/chain_fanout.v FLOW_TOP=chain_fanout_case FLOW_DB=$(FLOW_TESTS)/chain_fanout.odb \
	  $(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/case_db.tcl > $(FLOW_TESTS)/case_db.log
	FLOW_CASE=$(FLOW_CASES)/vt_share.v FLOW_TOP=vt_share_case FLOW_DB=$(FLOW_TESTS)/vt_share.odb \
	  $(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/case_db.tcl >> $(FLOW_TESTS)/case_db.log
	FLOW_CASE=$(FLOW_CASES)/stage_missing.v FLOW_TOP=stage_missing_case FLOW_DB=$(FLOW_TESTS)/stage_missing.odb \
	  $(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/case_db.tcl >> $(FLOW_TESTS)/case_db.log
	FLOW_CASE=$(FLOW_CHECK_DB) FLOW_CHANGE=$(FLOW_CASES)/macro_rotated.tcl FLOW_DB=$(FLOW_TESTS)/macro_rotated.odb \
	  $(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/case_db.tcl >> $(FLOW_TESTS)/case_db.log
	FLOW_CASE=$(FLOW_CHECK_DB) FLOW_CHANGE=$(FLOW_CASES)/chain_cut.tcl FLOW_DB=$(FLOW_TESTS)/chain_cut.odb \
	  $(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/case_db.tcl >> $(FLOW_TESTS)/case_db.log
	FLOW_CASE=$(FLOW_CHECK_DB) FLOW_CHANGE=$(FLOW_CASES)/macro_lifted.tcl FLOW_DB=$(FLOW_TESTS)/macro_lifted.odb \
	  $(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/case_db.tcl >> $(FLOW_TESTS)/case_db.log
	FLOW_CASE=$(FLOW_CHECK_DB) FLOW_CHANGE=$(FLOW_CASES)/scan_clock_inverted.tcl \
	  FLOW_DB=$(FLOW_TESTS)/scan_clock_inverted.odb \
	  $(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/case_db.tcl >> $(FLOW_TESTS)/case_db.log
	$(FLOW_EXPECT) scan_stitch "scan_stitch: clock net" $(FLOW_TESTS)/scan_stitch.log \
	  env FLOW_CASE=$(FLOW_TESTS)/scan_clock_inverted.odb FLOW_CHANGE=$(FLOW_ROOT)/flow/scan_stitch.tcl \
	  FLOW_DB=$(FLOW_TESTS)/scan_stitch_case.odb SCAN_CHAINS=$(FLOW_TESTS)/scan_stitch_case.chains \
	  $(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/case_db.tcl
	$(FLOW_EXPECT) chain_fanout "chain_fanout: FAIL" $(FLOW_TESTS)/chain_fanout.log \
	  $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow/chain_fanout.py $(FLOW_TESTS)/chain_fanout.odb
	$(FLOW_EXPECT) vt_share "vt_share: FAIL" $(FLOW_TESTS)/vt_share.log \
	  $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow/vt_share.py $(FLOW_TESTS)/vt_share.odb
	$(FLOW_EXPECT) stage_slack "stage_slack: FAIL" $(FLOW_TESTS)/stage_slack.log \
	  env FLOW_DB=$(FLOW_TESTS)/stage_missing.odb FLOW_SDC=$(FLOW_CASES)/stage_missing.sdc \
	  FLOW_REPORT=$(FLOW_TESTS)/stage_missing.txt $(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/stage_slack.tcl
	$(FLOW_EXPECT) floorplan_layers "setting MAX_ROUTING_LAYER" $(FLOW_TESTS)/floorplan_layers.log \
	  $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow/floorplan_check.py $(FLOW_CHECK_DB) $(FLOW_CASES)/routing_layers.mk \
	  $(FLOW_WORK)/floorplan.json
	$(FLOW_EXPECT) floorplan_unparsed "is not understood" $(FLOW_TESTS)/floorplan_unparsed.log \
	  $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow/floorplan_check.py $(FLOW_CHECK_DB) $(FLOW_CASES)/unparsed.mk \
	  $(FLOW_WORK)/floorplan.json
	$(FLOW_EXPECT) floorplan_orientation "only R0 and MY" $(FLOW_TESTS)/floorplan_orientation.log \
	  $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow/floorplan_check.py $(FLOW_TESTS)/macro_rotated.odb \
	  $(FLOW_ROOT)/flow/config.mk $(FLOW_WORK)/floorplan.json
	$(FLOW_EXPECT) floorplan_stack "u_estimate_output.u_estimate1.u_macro is neither on the south core edge" \
	  $(FLOW_TESTS)/floorplan_stack.log \
	  $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow/floorplan_check.py $(FLOW_TESTS)/macro_lifted.odb \
	  $(FLOW_ROOT)/flow/config.mk $(FLOW_WORK)/floorplan.json
	$(FLOW_EXPECT) floorplan_chain "chain 3 forks or breaks" $(FLOW_TESTS)/floorplan_chain.log \
	  $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow/floorplan_check.py $(FLOW_TESTS)/chain_cut.odb \
	  $(FLOW_ROOT)/flow/config.mk $(FLOW_WORK)/floorplan.json
	$(FLOW_EXPECT) scan_shift "scan_shift_sim: FAIL" $(FLOW_TESTS)/scan_shift.log \
	  python3 $(FLOW_ROOT)/scripts/flow/scan_shift_sim.py $(FLOW_TESTS)/chain_cut.odb $(FLOW_RESULTS)/scan_chains.txt \
	  $(FLOW_TESTS)/scan_shift
	$(FLOW_EXPECT) eco_report "eco_report: FAIL round 1 ends with 3 routing violations" $(FLOW_TESTS)/eco_report.log \
	  python3 $(FLOW_ROOT)/scripts/flow/eco_report.py $(FLOW_CASES)/eco_report_added.txt 1
	$(FLOW_EXPECT) spef_drop "spef_drop: nets not in" $(FLOW_TESTS)/spef_drop.log \
	  python3 $(FLOW_ROOT)/flow/spef_drop.py $(FLOW_CASES)/spef_small.spef $(FLOW_CASES)/spef_drop_absent.txt \
	  $(FLOW_TESTS)/spef_drop.spef
	python3 $(FLOW_ROOT)/flow/spef_drop.py $(FLOW_CASES)/spef_small.spef $(FLOW_CASES)/spef_drop_present.txt \
	  $(FLOW_TESTS)/spef_kept.spef
	test "$$(grep -c '^\*D_NET' $(FLOW_TESTS)/spef_kept.spef)" = 1
	python3 $(FLOW_ROOT)/flow/spef_drop.py $(FLOW_CASES)/spef_small.spef $(FLOW_CASES)/spef_drop_unwired.txt \
	  $(FLOW_TESTS)/spef_unwired.spef | grep -q "1 named nets without extracted wires"
	test "$$(grep -c '^\*D_NET' $(FLOW_TESTS)/spef_unwired.spef)" = 1
	$(FLOW_EXPECT) spef_estimate_lacking "spef_drop: nets not in $(FLOW_CASES)/spef_estimate.spef: net_b" \
	  $(FLOW_TESTS)/spef_estimate_lacking.log \
	  python3 $(FLOW_ROOT)/flow/spef_drop.py $(FLOW_CASES)/spef_small.spef $(FLOW_CASES)/spef_drop_wired.txt \
	  $(FLOW_TESTS)/spef_estimate_lacking.spef $(FLOW_CASES)/spef_estimate.spef
	python3 $(FLOW_ROOT)/flow/spef_drop.py $(FLOW_CASES)/spef_small.spef $(FLOW_CASES)/spef_drop_unwired.txt \
	  $(FLOW_TESTS)/spef_estimate_unwired.spef $(FLOW_CASES)/spef_estimate.spef \
	  | grep -q "1 estimated nets put in, 1 named nets without wires or estimate"
	$(FLOW_EXPECT) spef_estimate_unparsed "spef_drop: unparsed line" $(FLOW_TESTS)/spef_estimate_unparsed.log \
	  python3 $(FLOW_ROOT)/flow/spef_drop.py $(FLOW_CASES)/spef_small.spef $(FLOW_CASES)/spef_drop_present.txt \
	  $(FLOW_TESTS)/spef_estimate_unparsed.spef $(FLOW_CASES)/spef_estimate_unparsed.spef
	python3 $(FLOW_ROOT)/flow/spef_drop.py $(FLOW_CASES)/spef_small.spef $(FLOW_CASES)/spef_drop_present.txt \
	  $(FLOW_TESTS)/spef_merged.spef $(FLOW_CASES)/spef_estimate.spef | grep -q "1 estimated nets put in"
	test "$$(grep -c '^\*D_NET' $(FLOW_TESTS)/spef_merged.spef)" = 2
	grep -qx '\*D_NET net_a 0.4' $(FLOW_TESTS)/spef_merged.spef
	grep -qx '1 u1:Y net_a:1 0.03' $(FLOW_TESTS)/spef_merged.spef
	grep -qx '2 u2:A 0.1' $(FLOW_TESTS)/spef_merged.spef
	$(FLOW_EXPECT) floorplan_report "no floorplan report" $(FLOW_TESTS)/floorplan_report.log \
	  $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow/floorplan_check.py $(FLOW_CHECK_DB) $(FLOW_ROOT)/flow/config.mk \
	  $(FLOW_TESTS)/missing.json

# Shift simulation through every chain of a stitched database
SCAN_DB ?= $(FLOW_RESULTS)/6_final.odb
scan-shift:
	FLOW_HOME=$(FLOW_HOME) python3 $(FLOW_ROOT)/scripts/flow/scan_shift_sim.py $(SCAN_DB) $(FLOW_RESULTS)/scan_chains.txt \
	  $(FLOW_CHECKS)/scan_shift

clean_flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_CHECKS) \
	  $(FLOW_TESTS) $(FLOW_OUTLINE) $(FLOW_WORK)/floorplan.json

# Read-back of the hand-off views as the integrating level reads them, against the block's own timing
# Run it after make views. The block is timed at each corner in a session of its own, both at once.
VIEWS_CHECK := $(FLOW_WORK)/views_check
VIEWS_CHECK_RUN = $(FLOW_ORFS) VIEWS_DIR=$(FLOW_VIEWS) VIEWS_CHECK_DIR=$(VIEWS_CHECK) run \
                  RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/views_check.tcl
VIEWS_CELL_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
                   fakeram_256x128.lib fakeram_256x64.lib)

.PHONY: views-check views-check-block views-check-tests

views-check: views-check-block
	$(VIEWS_CHECK_RUN) VIEWS_CHECK_STEP=readback VIEWS_LEF=$(FLOW_VIEWS)/hanoi_chest.lef RUN_LOG_NAME_STEM=views_readback

views-check-block:
	mkdir -p $(VIEWS_CHECK)
	yosys -q -p "read_liberty -lib $(VIEWS_CELL_LIBS); read_slang $(addprefix $(FLOW_ROOT)/,$(FLOW_DESIGN_FILES)) \
	  --top hanoi_chest; tee -q -o $(VIEWS_CHECK)/rtl_ports.txt portlist hanoi_chest"
	$(VIEWS_CHECK_RUN) CORNERS=slow VIEWS_CHECK_STEP=block RUN_LOG_NAME_STEM=views_block_slow \
	  > $(VIEWS_CHECK)/block_slow.log 2>&1 & slow=$$!; \
	$(VIEWS_CHECK_RUN) CORNERS=fast VIEWS_CHECK_STEP=block RUN_LOG_NAME_STEM=views_block_fast \
	  > $(VIEWS_CHECK)/block_fast.log 2>&1 & fast=$$!; \
	wait $$slow; slow_status=$$?; wait $$fast; fast_status=$$?; \
	grep -h "views_check:" $(VIEWS_CHECK)/block_slow.log $(VIEWS_CHECK)/block_fast.log; \
	test $$slow_status -eq 0 -a $$fast_status -eq 0

# Figures of the integration notes from one run: its final database, views, read-back and sign-off report
# Run it after make views-check and the sign-off run. The corners are timed one after the other, to keep the
# memory of one session.
INTEGRATION_RESULTS ?= $(FLOW_RESULTS)
INTEGRATION_VIEWS ?= $(FLOW_VIEWS)
INTEGRATION_VIEWS_CHECK ?= $(VIEWS_CHECK)
INTEGRATION_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/full/report.json
INTEGRATION_REPORT ?= $(FLOW_CHECKS)/integration_figures.txt
INTEGRATION_SESSIONS = $(dir $(INTEGRATION_REPORT))integration_sessions
INTEGRATION_RUN = $(FLOW_ORFS) RESULTS_DIR=$(INTEGRATION_RESULTS) INTEGRATION_FIGURES_DIR=$(INTEGRATION_SESSIONS) run \
                  RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/integration_figures.tcl

.PHONY: integration-figures

integration-figures:
	mkdir -p $(INTEGRATION_SESSIONS)
	rm -f $(INTEGRATION_REPORT) $(INTEGRATION_SESSIONS)/session_slow.txt $(INTEGRATION_SESSIONS)/session_fast.txt
	$(INTEGRATION_RUN) CORNERS=slow RUN_LOG_NAME_STEM=integration_slow
	$(INTEGRATION_RUN) CORNERS=fast RUN_LOG_NAME_STEM=integration_fast
	python3 $(FLOW_ROOT)/scripts/flow/integration_figures.py --sessions $(INTEGRATION_SESSIONS) \
	  --results $(INTEGRATION_RESULTS) --views $(INTEGRATION_VIEWS) --views-check $(INTEGRATION_VIEWS_CHECK) \
	  --signoff $(INTEGRATION_SIGNOFF) --output $(INTEGRATION_REPORT)

# The read-back must fail on each bad input
# Run it after make views-check, whose port list and block figures each case reads from a copy.
VIEWS_CASES := $(VIEWS_CHECK)/cases
VIEWS_CASE_RUN = $(FLOW_ORFS) VIEWS_CHECK_DIR=$(VIEWS_CASES) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/views_check.tcl \
                 VIEWS_CHECK_STEP=readback
views-check-tests:
	mkdir -p $(VIEWS_CASES)/unparsed $(VIEWS_CASES)/shifted
	cp $(VIEWS_CHECK)/rtl_ports.txt $(VIEWS_CHECK)/block_slow.txt $(VIEWS_CHECK)/block_fast.txt $(VIEWS_CASES)
	sed -f $(FLOW_CASES)/views_pin_removed.sed $(FLOW_VIEWS)/hanoi_chest.lef > $(VIEWS_CASES)/pin_removed.lef
	$(FLOW_EXPECT) views_pin_removed "FAIL RTL port est_data\[5\] is no pin of the abstract" \
	  $(VIEWS_CASES)/pin_removed.log $(VIEWS_CASE_RUN) VIEWS_DIR=$(FLOW_VIEWS) VIEWS_LEF=$(VIEWS_CASES)/pin_removed.lef \
	  RUN_LOG_NAME_STEM=views_pin_removed
	sed -f $(FLOW_CASES)/views_wrong_size.sed $(FLOW_VIEWS)/hanoi_chest.lef > $(VIEWS_CASES)/wrong_size.lef
	$(FLOW_EXPECT) views_wrong_size "FAIL abstract is 300.0 by" $(VIEWS_CASES)/wrong_size.log \
	  $(VIEWS_CASE_RUN) VIEWS_DIR=$(FLOW_VIEWS) VIEWS_LEF=$(VIEWS_CASES)/wrong_size.lef RUN_LOG_NAME_STEM=views_wrong_size
	$(FLOW_EXPECT) views_missing "FAIL missing file $(VIEWS_CASES)/missing.lef" $(VIEWS_CASES)/missing.log \
	  $(VIEWS_CASE_RUN) VIEWS_DIR=$(FLOW_VIEWS) VIEWS_LEF=$(VIEWS_CASES)/missing.lef RUN_LOG_NAME_STEM=views_missing
	cp $(VIEWS_CHECK)/rtl_ports.txt $(VIEWS_CHECK)/block_fast.txt $(VIEWS_CASES)/unparsed
	cat $(VIEWS_CHECK)/block_slow.txt $(FLOW_CASES)/views_unparsed.txt > $(VIEWS_CASES)/unparsed/block_slow.txt
	$(FLOW_EXPECT) views_unparsed "unparsed line" $(VIEWS_CASES)/unparsed.log \
	  $(VIEWS_CASE_RUN) VIEWS_DIR=$(FLOW_VIEWS) VIEWS_CHECK_DIR=$(VIEWS_CASES)/unparsed \
	  VIEWS_LEF=$(FLOW_VIEWS)/hanoi_chest.lef RUN_LOG_NAME_STEM=views_unparsed
	cp $(FLOW_VIEWS)/hanoi_chest_slow.lib $(VIEWS_CASES)/shifted
	awk -f $(FLOW_CASES)/views_setup_shifted.awk $(FLOW_VIEWS)/hanoi_chest_fast.lib \
	  > $(VIEWS_CASES)/shifted/hanoi_chest_fast.lib
	$(FLOW_EXPECT) views_setup_shifted "FAIL fast setup of" $(VIEWS_CASES)/shifted.log \
	  $(VIEWS_CASE_RUN) VIEWS_DIR=$(VIEWS_CASES)/shifted VIEWS_LEF=$(FLOW_VIEWS)/hanoi_chest.lef \
	  RUN_LOG_NAME_STEM=views_setup_shifted
