# Hanoi-ChEst timing repair after the clock tree

# Give each SRAM clock pin a clock buffer of its own, fed from the register tree beside it
# The buffer stands beside the macro's clock pin and its input first joins the input net of the nearest leaf buffer,
# so that every clock pin is timed while the gates are balanced; macro_clocks.tcl then moves the input to the net
# that meets the plan's early macro clock. The buffer goes in before the balancing: an SRAM clock pin loads a net
# with 25 fF, and in run r24 the pins hung on tree nets directly while the gates and port registers were balanced
# slowed the estimate output's branch by about 56 ps. clock_port_balance.tcl read its port registers within the
# window, and once macro_clocks.tcl had put the pins behind their buffers, 124 of them were early, up to 56 ps.
source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
if {$macro_buffer eq "NULL"} {
  error "post_cts: no BUFx12_ASAP7_75t_L"
}
set units [$block getDbUnitsPerMicron]
set ::hanoi_macro_buffers {}
set index 0
foreach entry $::hanoi_macro_clocks {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y

  # Outside the macro's edge that carries the pin
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - [$macro_buffer getWidth] - 3 * $units}]
  } else {
    set x [expr {[$box xMax] + 3 * $units}]
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$macro_buffer getWidth]))}]
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$index"]
  $buffer setLocation $x [expr {$pin_y - [$macro_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clock_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set nearest ""
  set nearest_distance 0
  foreach leaf [$block getInsts] {
    if {![string match "clkbuf_leaf_*_$root" [$leaf getName]]} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "post_cts: no leaf buffer of $root for $name"
  }
  set upper [[$nearest findITerm A] getNet]
  [$buffer findITerm A] connect $upper
  lappend ::hanoi_macro_buffers [list $name $buffer $x $pin_y]
  puts [format "post_cts: %s clocked by %s from %s, %.1f um from leaf buffer %s" $name [$buffer getName] \
    [$upper getName] [expr {$nearest_distance / double($units)}] [$nearest getName]]
  incr index
}
global_connect

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
source $::env(HANOI_FLOW_SDC)
estimate_parasitics -placement

# Hang each tree buffer on the nearest driver of the level above
source [file join [file dirname [info script]] clock_reparent.tcl]

# Bring the gated register groups to the ungated ones' arrival, then read the budgets again
source [file join [file dirname [info script]] clock_balance.tcl]

# Bring the leaf buffers of ungated port registers to the mean register arrival
source [file join [file dirname [info script]] clock_port_balance.tcl]

# Move each SRAM clock to the tree net that clocks it a set time ahead of the registers
source [file join [file dirname [info script]] macro_clocks.tcl]
source $::env(HANOI_FLOW_SDC)
estimate_parasitics -placement
puts [format "post_cts: with the SRAM clocks in place, %d port registers outside %.1f ps of the mean %.1f ps" \
  [port_outside $port_registers [register_mean] $port_window] $port_window [register_mean]]

# Save the tree before repair, for the clock and timing reports
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Give scan inputs that need hold repair a branch of their own
source [file join [file dirname [info script]] scan_branch.tcl]

# Repair setup and hold, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
