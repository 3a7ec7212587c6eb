# Hanoi-ChEst hand-off views

# One corner a session: with several corners loaded, the fast timing model would get the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: load one corner a session, not '$corner'"
}

# Functional constraints without the input drivers, on extracted parasitics
set ::clock_tree_built 1
set ::hanoi_views 1
source $::env(HANOI_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# The timing model holds the clock latency of the block, but not the source latency of a level above
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hanoi_chest_$corner $::env(VIEWS_DIR)/hanoi_chest_$corner.lib
puts "views: timing model of the $corner corner written"

# Abstract, netlist and parasitics once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/hanoi_chest.lef
  write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_DIR)/hanoi_chest.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(VIEWS_DIR)/hanoi_chest.spef
  write_sdc -no_timestamp $::env(VIEWS_DIR)/hanoi_chest_func.sdc
  puts "views: abstract, netlist and parasitics written"
}
