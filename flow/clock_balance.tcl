# Hanoi-ChEst clock gate balancing

# Hang each clock gate on the tree net whose arrival brings its registers to the mean of the ungated ones
# The tree builder clocks the gates on a tree of their own and balances it with delay buffers from estimates,
# which left the gated groups from 260 to 440 ps at SS in run r04 against about 340 for the ungated registers.
# The gate moves to an existing net of the clk_core tree, and no cell is added.
set block [ord::get_db_block]
set tolerance 12.0
set reach [expr {80 * [$block getDbUnitsPerMicron]}]
set wire_cost 0.4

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

# Bypass the tree builder's delay buffers
# They delay the whole register tree by about 180 ps at SS to meet the gates' estimated latency, and the gates
# are then brought to the registers by choosing their nets instead.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bypassed
}
estimate_parasitics -placement
puts "clock_balance: $bypassed delay buffers bypassed"

for {set pass 1} {$pass <= 3} {incr pass} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict lappend groups [gate_of $inst] [arrival [$inst getName]/CLK]
    }
  }
  if {![dict exists $groups port:clk_core]} {
    error "clock_balance: no ungated clk_core register"
  }
  set free [dict get $groups port:clk_core]
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]

  # Tree nets that a gate may join, with their arrival
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_.*_clk_core(_regs)?$} $name]} {
      set net [[$inst findITerm Y] getNet]
      if {[gate_above $net] ne "port:clk_core"} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend candidates [list $net [arrival $name/Y] $x $y]
    }
  }

  set moved 0
  dict for {gate members} $groups {
    if {[string match port:* $gate] || $gate eq ""} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$members] / [llength $members]}]
    if {abs($mean - $target) < $tolerance} {
      continue
    }
    set inst [$block findInst $gate]
    set pin [$inst findITerm CLK]
    if {[gate_above [$pin getNet]] ne "port:clk_core"} {
      continue
    }
    set need [expr {[arrival $gate/CLK] - ($mean - $target)}]
    lassign [$inst getLocation] gate_x gate_y
    set best ""
    set best_cost 0
    foreach candidate $candidates {
      lassign $candidate net net_arrival x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance > $reach} {
        continue
      }
      set cost [expr {abs($net_arrival - $need) + $wire_cost * $distance / [$block getDbUnitsPerMicron]}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq "" || $best eq [$pin getNet]} {
      continue
    }
    $pin disconnect
    $pin connect $best
    incr moved
    puts [format "clock_balance: pass %d, %s at %.0f ps, gate moved to %s" $pass $gate $mean \
      [$best getName]]
  }

  estimate_parasitics -placement
  puts [format "clock_balance: pass %d moved %d gates, ungated mean %.0f ps" $pass $moved $target]
}
