# Hanoi-ChEst clock gate cloning

# Split every gated group that spreads wider than a leaf cluster
# Flat synthesis gives one gate to each enable, and placement spreads some groups across the die: in run r14 each
# lane's gate drove 1,217 registers over 270 x 60 um, and the estimate rotation's gate 814. The tree builder then
# drew one long gated tree per gate, 100 to 250 ps later than the ungated registers. Each group is cut in halves
# along its longer side until it spans at most 50 um (half-perimeter), and each part gets a copy of the gate at its
# centre, with the same clock, enable and test enable. The copies are functionally the gate itself, so the netlist
# stays equivalent.
# Run r15 also stopped cutting at 48 sinks or fewer, and one such part of the offset unit's advance gate spread
# over 147 um: its tree's first buffer drove 12 loads over 234 um of wire, with 107 ps of clock slew at TT against
# the specification's 60 ps. A part is now cut by its span alone, down to a single sink.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {50 * $dbu}]
set group_floor 1

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks {sinks span_limit group_floor} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_point $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span_limit || [llength $sinks] <= $group_floor} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [sink_point $sink] $axis] $sink]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span_limit $group_floor] \
    [split_sinks [lrange $sorted $half end] $span_limit $group_floor]]
}

proc centre_of {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [sink_point $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc place_at {inst centre} {
  lassign $centre x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Collect the gates first, since copies join the block
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "clock_gate_split: no clock gate found"
}

# Copy each wide gate once for each further part
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks $iterm
    }
  }
  set parts [split_sinks $sinks $span_limit $group_floor]
  if {[llength $parts] < 2} {
    continue
  }

  place_at $gate [centre_of [lindex $parts 0]]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set name "[$gate getName]_part$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "clock_gate_split: [$gate getName] has no net on $pin"
      }
      [$copy findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block "[$output getName]_part$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $part {
      $sink disconnect
      $sink connect $net
    }
    place_at $copy [centre_of $part]
    incr copies
  }
  puts [format "clock_gate_split: %s, %d sinks in %d parts" [$gate getName] [llength $sinks] [llength $parts]]
}
global_connect
puts "clock_gate_split: [llength $gates] gates, $copies copies added"

# Buffer the enables that now reach several copies
estimate_parasitics -placement
repair_design
