# Hanoi-ChEst global routing layer use

# Reserve more of M2 and M3 for the detailed router
# Run r04's first detailed routing pass left most of its 39,486 violations on M2 (end-of-line keep-outs, shorts and
# spacing among the cell pins) while global routing had M2 at 43% of the stock 0.25-adjusted resources.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25

# Keep little of M5 to M7 back
# The SRAM abstracts block M1 to M4, so a net that crosses a macro horizontally has only M6 there. With 0.25 kept
# back, such a gcell had six horizontal tracks, and the global router sent the lanes' clock nets and the SRAM read
# data round the macros (runs r09 and r10: 2 to 4 times their HPWL, -254.1 ps at global routing) while M5 and M7
# were 15% and 3% used. With 0.1 on the same tree, run r13 read -44.1 ps.
set_global_routing_layer_adjustment M5-M7 0.1

# No timing repair on global-route parasitics
# In run r07 that repair began at -306.5 ps against -40.9 ps after the tree and had not finished after 1,418
# iterations. The stage reports its timing on global-route parasitics instead (timing_report.tcl), and the
# routed database is judged on extracted parasitics.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
