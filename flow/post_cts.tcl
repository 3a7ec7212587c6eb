# Hanoi-ChEst timing repair after the clock tree

# Hang each SRAM clock pin on the register tree beside it
# The pin first joins the input net of the nearest leaf buffer, so that every clock pin is timed while the gates
# are balanced; macro_clocks.tcl then moves it to the net that meets the plan's early macro clock.
source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]
foreach entry $::hanoi_macro_clocks {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y

  set nearest ""
  set nearest_distance 0
  foreach buffer [$block getInsts] {
    if {![string match "clkbuf_leaf_*_$root" [$buffer getName]]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "post_cts: no leaf buffer of $root for $name"
  }

  set upper [[$nearest findITerm A] getNet]
  $pin connect $upper
  puts [format "post_cts: %s clocked from %s, %.1f um from leaf buffer %s" $name [$upper getName] \
    [expr {$nearest_distance / 1000.0}] [$nearest getName]]
}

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

# Save the tree before repair, for the clock and timing reports
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Give scan inputs that need hold repair a branch of their own
source [file join [file dirname [info script]] scan_branch.tcl]

# Repair setup and hold, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
