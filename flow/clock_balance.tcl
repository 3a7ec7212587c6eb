# Hanoi-ChEst clock gate balancing

# Hang each clock gate on the tree net whose arrival brings its registers to the mean of the ungated ones
# The tree builder clocks the gates on a tree of their own and balances it with delay buffers from estimates,
# which left the gated groups from 260 to 440 ps at SS in run r04 against about 340 for the ungated registers.
# The gate moves to an existing net of the clk_core tree, and no cell is added.
# A gate may join a net whose driver is at most 40 um away, at a cost of 1 ps for each micron. With 80 um and
# 0.4 ps (run r18), 26 gates and gate-tree buffers of lane 0 shared one net (clknet_3_4_0_clk_core): the gate at
# its far end took 136 ps at the tree stage's estimate and 267 ps on global routes, one near the driver 93 and
# 119 ps, so the worst path on global routes began 174 ps late. On r18's placement, with the scan branches and the
# port balancing in both trees, global routes before repair gave at 80 um and 0.4 ps, and at 40 um and 1 ps:
# setup -206.5 and -268.2 ps (totals -16.5 and -15.2 ns; the second's worst path starts at a flip-flop that drives
# 28 fF, which repair sizes), hold -71.1 and -25.0 ps (totals -11.0 and -1.8 ns), and 129 and 7 port registers
# outside the window.
set block [ord::get_db_block]
set tolerance 12.0
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set wire_cost 1.0

source [file join [file dirname [info script]] clock_procs.tcl]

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

# A gate moves only where the new net is predicted to bring its registers nearer the mean by more than half the
# tolerance, and the passes stop once none moves. In run r15 the passes moved 170, 104 and 104 gates: the same
# gates went back and forth between two nets whose arrivals were about equally far from the mean. Letting each gate
# move only once (a first try in run r17) left the first pass's moves uncorrected while the loads that they added
# raised the ungated mean from 344 to 377 ps, and 394 port registers fell outside the window, against 76 in r15.
for {set pass 1} {$pass <= 5} {incr pass} {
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
  set candidates [ungated_tree_nets $block]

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
    lassign [best_tree_net $candidates $gate_x $gate_y $need $reach $wire_cost] best best_arrival best_distance
    if {$best eq "" || $best eq [$pin getNet]} {
      continue
    }
    set predicted [expr {abs($best_arrival - $need) + $wire_cost * $best_distance / double([$block getDbUnitsPerMicron])}]
    if {$predicted > abs($mean - $target) - $tolerance / 2} {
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
  if {$moved == 0} {
    break
  }
}
