# Hanoi-ChEst settings after placement

# The stock metrics reports take minutes a stage at this size, so every stage skips them; timing_report.tcl reports
# each stage of this flow instead.
export SKIP_REPORT_METRICS = 1

# Clock tree
# The SRAM clock pins leave the tree while it is built and join it afterwards.
export PRE_CTS_TCL = $(HANOI_ROOT)/flow/cts_prepare.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Port budgets follow the built tree, so timing repair waits for the SDC to be read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HANOI_ROOT)/flow/post_cts.tcl

# Global routing keeps more of M2 and M3 free for the detailed router.
export PRE_GLOBAL_ROUTE_TCL = $(HANOI_ROOT)/flow/global_route.tcl

# Clock nets route on M4 to M7, whose resistance the tree's wire estimate (M5) stands for
export MIN_CLK_ROUTING_LAYER = M4

# Final report
export PRE_FINAL_REPORT_TCL = $(HANOI_ROOT)/flow/layer_rc.tcl

# The SRAM abstracts have no layout, so the stream keeps them as empty cells.
export GDS_ALLOW_EMPTY = fakeram_.*
