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
# A buffer's input adds about 2 fF to a tree net, so the wire to it costs less than a gate's whole group does in
# clock_balance.tcl (0.4 ps/um); a first trial at 0.4 left two macros 72 and 87 ps early rather than reach further.
set macro_wire_cost 0.15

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

# Each SRAM has a clock buffer of its own beside its clock pin (post_cts.tcl)
# Hung on a tree net directly, the macro's pin and wire slowed that net: in a first trial three macros shared one
# net and arrived 72 to 180 ps after its 342 ps. The buffer keeps the macro's load off the tree, and the passes below
# correct each choice by the arrival measured at the pin.
set macro_buffer_delay 25.0
set macro_tolerance 8.0
set macro_buffers $::hanoi_macro_buffers
if {[llength $macro_buffers] != 7} {
  error "macro_clocks: [llength $macro_buffers] SRAM clock buffers, expected 7"
}
foreach entry $macro_buffers {
  lassign $entry name buffer x y
  lassign [best_tree_net $macro_candidates $x $y [expr {$macro_target - $macro_buffer_delay}] $macro_reach \
    $macro_wire_cost] best
  if {$best eq ""} {
    error "macro_clocks: no ungated clk_core tree net within reach of $name"
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $best
}
estimate_parasitics -placement

# Correct each buffer's input net by the arrival measured at its macro
# The tree nets' arrivals are read again in each pass, since the buffers' inputs load them.
for {set pass 1} {$pass <= 4} {incr pass} {
  set macro_candidates [ungated_tree_nets $block]
  set moved 0
  foreach entry $macro_buffers {
    lassign $entry name buffer x y
    set error [expr {[arrival $name/clk] - $macro_target}]
    if {abs($error) < $macro_tolerance} {
      continue
    }
    set input [$buffer findITerm A]
    set need [expr {[arrival [$buffer getName]/A] - $error}]
    lassign [best_tree_net $macro_candidates $x $y $need $macro_reach $macro_wire_cost] best best_arrival
    if {$best eq "" || $best eq [$input getNet]} {
      continue
    }
    puts [format "macro_clocks: pass %d, %s %+.0f ps off, buffer input from %s to %s (%.0f ps)" $pass $name \
      $error [[$input getNet] getName] [$best getName] $best_arrival]
    $input disconnect
    $input connect $best
    incr moved
  }
  estimate_parasitics -placement
  puts "macro_clocks: pass $pass moved $moved buffer inputs"
}

set spread {}
foreach entry $macro_buffers {
  lassign $entry name buffer
  set value [arrival $name/clk]
  lappend spread $value
  puts [format "macro_clocks: %s clocked by %s from %s, arrives at %.0f ps (target %.0f ps)" $name \
    [$buffer getName] [[[$buffer findITerm A] getNet] getName] $value $macro_target]
}
set spread [lsort -real $spread]
puts [format "macro_clocks: SRAM clock arrivals %.0f to %.0f ps" [lindex $spread 0] [lindex $spread end]]
