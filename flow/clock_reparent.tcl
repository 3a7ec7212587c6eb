# Hanoi-ChEst clock tree re-parenting
# Sourced by post_cts.tcl before clock_balance.tcl; its procedures are in clock_procs.tcl.

# Hang each tree buffer on the nearest buffer of the level above in its own subtree
# The tree builder assigns buffers to branches of its H-tree by count, not by place: in run r08 a level-3 buffer of
# lane 0's gated clock stood 70 um from the eight leaf buffers that it drove, and with global-route parasitics that
# one net made the worst setup (-271.0 ps) and hold (-184.7 ps) paths. Each level is taken from the top; a buffer
# goes to the nearest driver of the level above with room left (at most 1.5 times the level's mean fanout), the
# buffers farthest from their present driver choosing first.
set block [ord::get_db_block]

proc is_tree_buffer {inst} {
  return [string match clkbuf_* [$inst getName]]
}

# The topmost tree buffer above a buffer, and the buffer's depth below it
proc subtree_of {inst} {
  set depth 0
  set current $inst
  while 1 {
    set driver [clock_driver [[$current findITerm A] getNet]]
    if {$driver eq "" || ![is_tree_buffer $driver]} {
      return [list [$current getName] $depth]
    }
    incr depth
    set current $driver
  }
}

proc manhattan {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set levels [dict create]
foreach inst [$block getInsts] {
  if {[is_tree_buffer $inst]} {
    lassign [subtree_of $inst] top depth
    dict lappend levels "$top $depth" $inst
  }
}

set moved 0
set worst_before 0
set worst_after 0
foreach key [lsort -dictionary [dict keys $levels]] {
  lassign $key top depth
  set above "$top [expr {$depth - 1}]"
  if {$depth == 0 || ![dict exists $levels $above]} {
    continue
  }
  set parents [dict get $levels $above]
  set children [dict get $levels $key]
  if {[llength $parents] < 2} {
    continue
  }
  set room [expr {int(ceil(1.5 * [llength $children] / double([llength $parents])))}]
  set load [dict create]
  foreach parent $parents {
    dict set load $parent 0
  }
  set order {}
  foreach child $children {
    set distance [manhattan $child [clock_driver [[$child findITerm A] getNet]]]
    set worst_before [expr {max($worst_before, $distance)}]
    lappend order [list $child $distance]
  }
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set child [lindex $entry 0]
    set best ""
    set best_distance 0
    foreach parent $parents {
      if {[dict get $load $parent] >= $room} {
        continue
      }
      set distance [manhattan $child $parent]
      if {$best eq "" || $distance < $best_distance} {
        set best $parent
        set best_distance $distance
      }
    }
    dict incr load $best
    set worst_after [expr {max($worst_after, $best_distance)}]
    set input [$child findITerm A]
    set net [[$best findITerm Y] getNet]
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
      incr moved
    }
  }
}

# Remove tree buffers left without a load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set again 1
  }
}
estimate_parasitics -placement
puts "clock_reparent: $removed buffers without a load removed"
puts [format "clock_reparent: %d buffers moved; farthest buffer from its driver %.1f um before, %.1f um after" \
  $moved [expr {$worst_before / double([$block getDbUnitsPerMicron])}] \
  [expr {$worst_after / double([$block getDbUnitsPerMicron])}]]
