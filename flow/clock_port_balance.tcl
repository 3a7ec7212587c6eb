# Hanoi-ChEst port register balancing
# Sourced by post_cts.tcl after clock_balance.tcl; its procedures are in clock_procs.tcl.

# Hang each leaf buffer of port registers on the tree net that brings them to the mean register arrival
# Port budgets count from the mean clock arrival of the clk_core registers, and sign-off allows a port register 5%
# of the period from it. The gate balancing moves clock gates only, so an ungated group of port registers keeps the
# tree builder's branch: in run r17 the estimate output's 19 leaf buffers hung on one buffer 50 to 90 um away and
# their registers arrived 34 to 53 ps after the mean. A leaf buffer whose loads are mostly port registers moves to
# the ungated tree net whose arrival, with a cost for each micron of wire, best meets theirs; no cell is added.
set block [ord::get_db_block]
set port_tolerance 10.0
set port_reach [expr {80 * [$block getDbUnitsPerMicron]}]
set port_wire_cost 0.4
set port_window [expr {max(0.05 * [get_property [get_clocks clk_core] period], 30.0)}]

# Registers on paths from the data inputs or to the outputs, as the clock report finds them
set port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core clk_ring}} {
    lappend port_inputs $port
  }
}
set port_registers [dict create]
foreach path [find_timing_paths -from $port_inputs -group_path_count 1000000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  dict set port_registers [string map {\\ ""} [get_full_name [get_cells -of_objects [get_property $path endpoint]]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
    dict set port_registers [string map {\\ ""} [get_full_name [get_cells -of_objects $start]]] 1
  }
}
if {[dict size $port_registers] == 0} {
  error "clock_port_balance: no port register found"
}

# Mean arrival of the clk_core registers, the SRAMs left out
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [arrival [get_full_name $pin]]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Port registers of each ungated tree buffer that mostly drives them
proc port_leaves {block port_registers} {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_.*_clk_core(_regs)?$} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[gate_above $net] ne "port:clk_core"} {
      continue
    }
    set registers 0
    set ports {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![string match SDF* [[$load getMaster] getName]]} {
        continue
      }
      incr registers
      if {[dict exists $port_registers [string map {\\ ""} [$load getName]]]} {
        lappend ports [$load getName]/CLK
      }
    }
    if {[llength $ports] > 0 && 2 * [llength $ports] >= $registers} {
      dict set leaves [$inst getName] $ports
    }
  }
  return $leaves
}

proc port_outside {port_registers target window} {
  set outside 0
  dict for {name unused} $port_registers {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/CLK]
    if {$pin eq ""} {
      continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {"clk_core" ni $clocks} {
      continue
    }
    if {abs([get_property $pin arrival_max_rise] - $target) > $window} {
      incr outside
    }
  }
  return $outside
}

set target [register_mean]
puts "clock_port_balance: [dict size [port_leaves $block $port_registers]] leaf buffers drive mostly port registers"
puts [format "clock_port_balance: %d port registers, %d outside %.1f ps of the mean %.1f ps" \
  [dict size $port_registers] [port_outside $port_registers $target $port_window] $port_window $target]
for {set pass 1} {$pass <= 5} {incr pass} {
  set target [register_mean]
  set candidates [ungated_tree_nets $block]
  set moved 0
  dict for {name pins} [port_leaves $block $port_registers] {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [arrival $pin]}]
    }
    set deviation [expr {$total / [llength $pins] - $target}]
    if {abs($deviation) < $port_tolerance} {
      continue
    }
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    set own [[$inst findITerm Y] getNet]
    set need [expr {[arrival $name/A] - $deviation}]
    set others {}
    foreach candidate $candidates {
      if {[lindex $candidate 0] ne $own} {
        lappend others $candidate
      }
    }
    lassign [$inst getLocation] x y
    lassign [best_tree_net $others $x $y $need $port_reach $port_wire_cost] best best_arrival best_distance
    if {$best eq "" || $best eq [$input getNet]} {
      continue
    }
    set predicted [expr {abs($best_arrival - $need) + $port_wire_cost * $best_distance / \
      double([$block getDbUnitsPerMicron])}]
    if {$predicted > abs($deviation) - $port_tolerance / 2} {
      continue
    }
    $input disconnect
    $input connect $best
    incr moved
    puts [format "clock_port_balance: pass %d, %s (%d port registers) at %+.0f ps, moved to %s" $pass $name \
      [llength $pins] $deviation [$best getName]]
  }
  estimate_parasitics -placement
  set target [register_mean]
  puts [format "clock_port_balance: pass %d moved %d leaf buffers, mean %.1f ps, %d port registers outside" \
    $pass $moved $target [port_outside $port_registers $target $port_window]]
  if {$moved == 0} {
    break
  }
}
