# Hanoi-ChEst hand-off views

# Load the routed block with its extracted parasitics
# One corner a session: with several corners loaded, the fast timing model would get the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "views: load one corner a session, not '$view_corner'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/hanoi_chest_$view_corner.spef

# Read the constraints after the parasitics, so that the port budgets follow the extracted tree
# A timing model leaves the input drivers out, because it would count them into every arc and the integrating
# level times its own drivers.
set ::clock_tree_built 1
set kind $::env(VIEWS_KIND)
if {$kind eq "model"} {
  set ::hanoi_views 1
}
source $::env(VIEWS_SDC)

# Write the mode's constraints as the tool resolved them
if {$kind eq "constraints"} {
  write_sdc -no_timestamp $::env(VIEWS_DIR)/hanoi_chest_$::env(VIEWS_MODE).sdc
  puts "views: constraints of the $::env(VIEWS_MODE) mode written"
  exit
}

# Write the timing model, with the block's clock latency and without the source latency of a level above
# write_timing_model sets the derates aside, so the model holds the block's nominal timing. The read-back
# (scripts/flow/views_check.tcl) gives the margin that the derates add.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hanoi_chest_$view_corner $::env(VIEWS_DIR)/hanoi_chest_$view_corner.lib
puts "views: timing model of the $view_corner corner written"
if {$view_corner ne "slow"} {
  exit
}

# Write the netlist without physical-only cells
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_DIR)/hanoi_chest.v
puts "views: netlist written"

# Collect the supply pins on M8 and M9
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set straps {}
foreach net_name {VDD VSS} {
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      dict lappend straps $net_name,$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach key {VDD,M8 VDD,M9 VSS,M8 VSS,M9} {
  if {![dict exists $straps $key]} {
    error "views: no supply pin $key"
  }
}

# Check that M8 holds only its straps and the via stacks under the M9 straps, and M9 only its straps
# The abstract below relies on it, since it leaves the rest of M8 and M9 open.
proc inside {rect boxes} {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

set stray 0
foreach net_name {VDD VSS} {
  set allowed(M8) [concat [dict get $straps $net_name,M8] [dict get $straps $net_name,M9]]
  set allowed(M9) [dict get $straps $net_name,M9]
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach sbox [$wire getWires] {
      set shapes {}
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      foreach shape $shapes {
        set layer [lindex $shape 0]
        if {$layer ni {M8 M9}} {
          continue
        }
        if {![inside [lrange $shape 1 end] $allowed($layer)]} {
          incr stray
          if {$stray <= 10} {
            puts "views: $net_name shape on $layer at [lrange $shape 1 end] lies outside its straps"
          }
        }
      }
    }
  }
}
if {$stray > 0} {
  error "views: $stray supply shapes on M8 or M9 outside the straps, so the abstract can't leave those layers open"
}

# Write the abstract, every occupied layer obstructed over the outline
set full_lef $::env(VIEWS_DIR)/hanoi_chest_occupied.lef
write_abstract_lef -bloat_occupied_layers $full_lef

# Open M8 and M9: M9 keeps its straps, and M8 is obstructed only under the M9 straps
set units [$tech getDbUnitsPerMicron]
set source [open $full_lef]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set target [open $::env(VIEWS_DIR)/hanoi_chest.lef w]
set in_obstruction 0
set skip 0
set opened 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    set skip [expr {$layer in {M8 M9}}]
    incr opened $skip
  } elseif {$in_obstruction && $line eq "  END"} {
    puts $target "    LAYER M8 ;"
    foreach box [concat [dict get $straps VDD,M9] [dict get $straps VSS,M9]] {
      lassign $box x0 y0 x1 y1
      puts $target [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $units}] \
        [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
    }
    set in_obstruction 0
    set skip 0
  }
  if {!$skip} {
    puts $target $line
  }
}
close $target
file delete $full_lef
if {$opened != 2} {
  error "views: the abstract obstructed $opened of M8 and M9, expected both"
}
puts "views: abstract written, M8 and M9 open but for the supply straps"
