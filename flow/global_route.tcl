# Hanoi-ChEst global routing layer use

# Reserve more of M2 and M3 for the detailed router
# Run r04's first detailed routing pass left most of its 39,486 violations on M2 (end-of-line keep-outs, shorts and
# spacing among the cell pins) while global routing had M2 at 43% of the stock 0.25-adjusted resources.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# No timing repair on global-route parasitics
# In run r07 that repair began at -306.5 ps against -40.9 ps after the tree and had not finished after 1,418
# iterations. The stage reports its timing on global-route parasitics instead (timing_report.tcl), and the
# routed database is judged on extracted parasitics.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
