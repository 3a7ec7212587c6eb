# Hanoi-ChEst clock tree procedures, shared by clock_balance.tcl and macro_clocks.tcl

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "clock_balance: no arrival at $pin"
  }
  return $value
}

# Registers of each clock gate, and the ungated clk_core registers
proc gate_of {inst} {
  return [gate_above [[$inst findITerm CLK] getNet]]
}

proc gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
      }
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Nets of the ungated clk_core tree, each with its arrival at SS and its driver's location
proc ungated_tree_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_.*_clk_core(_regs)?$} $name]} {
      set net [[$inst findITerm Y] getNet]
      if {[gate_above $net] ne "port:clk_core"} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend nets [list $net [arrival $name/Y] $x $y]
    }
  }
  return $nets
}

# Centre of an instance pin, in database units
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The candidate net (from ungated_tree_nets) within reach whose arrival is nearest to need, with a cost in ps for
# each micron of wire to it; returns the net, its arrival and its distance, or an empty net if none is in reach
proc best_tree_net {candidates pin_x pin_y need reach wire_cost} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 0
  set best_arrival 0
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate net net_arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($net_arrival - $need) + $wire_cost * $distance / double($units)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $net_arrival
      set best_distance $distance
    }
  }
  return [list $best $best_arrival $best_distance]
}
