# Hanoi-ChEst SRAM clock placement on the built tree
# Sourced by post_cts.tcl after clock_balance.tcl; its procedures are in clock_procs.tcl.

# Hang each SRAM clock pin on the ungated clk_core tree net that clocks it a set time before the registers
# The plan moves the macro clocks early after the tree: that gives each read path more time and each input more
# hold margin. Too early costs the setup of the paths into the SRAM, whose inputs are registered beside it, so the
# target is a fixed lead on the ungated registers' mean arrival, set at SS. Hanging each pin on the nearest leaf
# buffer's input spread the macros over 283 ps in run r07 (173 to 457 ps against a register mean of 388).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macro_lead 30.0
set macro_reach [expr {150 * $units}]
set macro_wire_cost 0.4

set free {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [gate_of $inst] eq "port:clk_core"} {
    lappend free [arrival [$inst getName]/CLK]
  }
}
if {[llength $free] == 0} {
  error "macro_clocks: no ungated clk_core register"
}
set macro_target [expr {[tcl::mathop::+ {*}$free] / [llength $free] - $macro_lead}]

set macro_candidates [ungated_tree_nets $block]

set hung 0
foreach entry $::hanoi_macro_clocks {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y
  lassign [best_tree_net $macro_candidates $pin_x $pin_y $macro_target $macro_reach $macro_wire_cost] \
    best best_arrival best_distance
  if {$best eq ""} {
    error "macro_clocks: no ungated clk_core tree net within reach of $name"
  }
  $pin disconnect
  $pin connect $best
  incr hung
  puts [format "macro_clocks: %s on %s (net arrival %.0f ps, %.0f um away, target %.0f ps)" $name \
    [$best getName] $best_arrival [expr {$best_distance / double($units)}] $macro_target]
}
if {$hung != [llength $::hanoi_macro_clocks]} {
  error "macro_clocks: hung $hung of [llength $::hanoi_macro_clocks] SRAM clock pins"
}
estimate_parasitics -placement
foreach entry $::hanoi_macro_clocks {
  set name [lindex $entry 0]
  puts [format "macro_clocks: %s clock arrives at %.0f ps" $name [arrival $name/clk]]
}
