# Hanoi-ChEst ORFS settings

HANOI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = hanoi_chest
export DESIGN_NICKNAME = hanoi_chest

FLOW_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HANOI_ROOT)/design.json)
ifeq ($(strip $(FLOW_RTL)),)
  $(error design.json lists no RTL files)
endif
export VERILOG_FILES = $(addprefix $(HANOI_ROOT)/,$(FLOW_RTL))
export SYNTH_HDL_FRONTEND = slang

# Constraints
# The flow reads the functional constraints with the test controls free (flow.sdc); ORFS unsets SDC_FILE after
# synthesis, so the post-tree hook finds it under a name of its own.
export SDC_FILE = $(HANOI_ROOT)/constraints/flow.sdc
export HANOI_FLOW_SDC = $(HANOI_ROOT)/constraints/flow.sdc
export HANOI_SDC = $(HANOI_ROOT)/constraints/func.sdc
# ABC maps to a delay target without wires. Placed slack ran 80 to 150 ps below ABC's in runs r03 and r04, so the
# target leaves about 90 ps of the 813.8 ps period for wires.
export ABC_CLOCK_PERIOD_IN_PS = 720

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Threshold voltages
# The first flavour gives the flip-flops, clock buffers, taps and ties.
export ASAP7_USE_VT = LVT RVT SLVT

# Corners
# Synthesis maps at the slow corner; later stages repair at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) is slow; Yosys's own Kogge-Stone carry map serves instead.
# -nordff keeps each register where the RTL puts it. Yosys would otherwise merge the register ahead of a case table
# (phase_to_iq) into the table's read port, which moves it past the table and joins its adder into one 1.1 ns path.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nordff
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(HANOI_ROOT)/flow/synth_keep.tcl
export POST_SYNTH_TCL = $(HANOI_ROOT)/flow/register_names.tcl

# Floorplan
# DIE_AREA and CORE_AREA come from floorplan.py, which holds the outline fixed at RTL freeze.
export PRE_FLOORPLAN_TCL = $(HANOI_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(HANOI_ROOT)/flow/pdn.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
# The fenced pass-through stages made the placer diverge at its stock step (GPL-0307).
export MAX_PLACE_STEP_COEF = 1.02
export HOLD_SLACK_MARGIN = 10
# Scan chains are stitched by location once global placement is done.
export POST_GLOBAL_PLACE_TCL = $(HANOI_ROOT)/flow/post_global_place.tcl
export SCAN_CHAINS = $(RESULTS_DIR)/scan_chains.txt

# Supply pins of cells added by detailed placement and repair
export POST_DETAIL_PLACE_TCL = $(HANOI_ROOT)/flow/connect_supplies.tcl

# Clock tree, routing and the final report follow in their own file, so that changing them redoes no placement
include $(HANOI_ROOT)/flow/config_route.mk
