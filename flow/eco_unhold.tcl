# Hanoi-ChEst: take surplus hold buffers off setup-critical paths
#
# The tree's and global routing's hold repairs judged hold and setup on estimated parasitics and skews. After
# routing, some paths carry more hold buffers than their hold check needs while missing setup: run r17e's worst
# path (lane stage 4 to 5, -37.2 ps at SS) ran through seven BUFx2 hold buffers, and its FF hold slack was
# still +60.5 ps. This procedure removes such buffers one at a time, worst setup first, where a load of the buffer
# misses the setup target and keeps the hold margin without the buffer's delay. Timing is updated after each
# removal, so the rest of a chain is judged on the new figures. The caller's hold repair then mends the hold checks
# that the removal breaks.
#
# Sourced by flow/eco.tcl; sets nothing else. Slacks and delays are in the libraries' unit (ps).

proc hold_buffer_slacks {name} {
  set out [get_pins $name/Y]
  set edge [get_timing_edges -from [get_pins $name/A] -to $out]
  set setup [get_property $out slack_max]
  set hold [get_property $out slack_min]
  # Each arc's fastest delay over both corners and both edges; the larger of rise and fall counts
  set delay [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
  if {$setup eq "INF" || $hold eq "INF"} {
    return {}
  }
  return [list $setup $hold $delay]
}

# Each line of log names a removed buffer and each load that it let go, with their figures; returns both counts
# A load may leave a hold buffer when its own setup slack is under the target and its hold slack, less the buffer's
# fast delay, stays at or above the margin. Run r17's worst path (lane stage 5 to 6, -136.1 ps) began on a
# flip-flop whose QN fed two hold buffers in series, and behind them both the next stage's logic (hold slack
# +103.7 ps) and the next scan input (+9.6 ps): the buffers served the scan input alone. A buffer with a load that
# may leave is removed; the loads that needed its delay then break hold, and the caller's hold repair gives them
# buffers of their own, which it inserts for the violating loads alone and only where setup keeps its margin.
# (Moving a single load with connect_pin left the estimator inconsistent, EST-0104, and insert_buffer -load_pins
# crashed in the detailed placer's legality check, so the buffer goes whole.)
proc remove_surplus_hold_buffers {setup_target hold_margin log} {
  set removed 0
  set moved 0
  set kept {}
  set passes 0
  while {[incr passes] <= 20} {
    set candidates {}
    foreach inst [get_cells -quiet hold*] {
      set name [get_full_name $inst]
      if {![regexp {^hold[0-9]+$} $name] || [lsearch -exact $kept $name] >= 0} {
        continue
      }
      set setup [get_property [get_pins $name/Y] slack_max]
      if {$setup ne "INF" && $setup < $setup_target} {
        lappend candidates [list $name $setup]
      }
    }
    set count 0
    foreach candidate [lsort -real -index 1 $candidates] {
      set name [lindex $candidate 0]
      # Judge again on the figures of now: an earlier edit on the same path may have used up the hold slack
      set figures [hold_buffer_slacks $name]
      if {$figures eq {}} {
        continue
      }
      lassign $figures setup hold delay
      if {$setup >= $setup_target} {
        continue
      }
      set out_net [get_nets -of_objects [get_pins $name/Y]]
      set loads [get_pins -of_objects $out_net -filter "direction==input"]
      if {[llength [get_ports -quiet -of_objects $out_net]] > 0 || [llength $loads] == 0} {
        continue
      }
      set movable {}
      foreach load $loads {
        set load_setup [get_property $load slack_max]
        set load_hold [get_property $load slack_min]
        if {$load_setup ne "INF" && $load_hold ne "INF" && $load_setup < $setup_target
            && $load_hold - $delay >= $hold_margin} {
          lappend movable [list $load $load_setup $load_hold]
        }
      }
      if {[llength $movable] == 0} {
        continue
      }
      # remove_buffers with an empty or unmatched argument strips every buffer: name exactly one
      if {[llength [get_cells -quiet $name]] != 1} {
        error "eco_unhold: $name is not one instance"
      }
      remove_buffers $name
      if {[llength [get_cells -quiet $name]] != 0} {
        # The resizer keeps a buffer that it may not remove: note it and go on
        puts $log [format "unhold_kept %s setup_ps %.1f hold_ps %.1f" $name $setup $hold]
        lappend kept $name
        continue
      }
      puts $log [format "unhold_removed %s setup_ps %.1f hold_ps %.1f fast_delay_ps %.1f" $name $setup $hold $delay]
      incr removed
      foreach entry $movable {
        lassign $entry load load_setup load_hold
        puts $log [format "unhold_moved %s from %s setup_ps %.1f hold_ps %.1f fast_delay_ps %.1f" \
          [get_full_name $load] $name $load_setup $load_hold $delay]
        incr moved
      }
      incr count
    }
    if {$count == 0} {
      break
    }
  }
  flush $log
  return [list $removed $moved]
}
