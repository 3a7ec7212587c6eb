# Hanoi-ChEst: mend the hold misses that the hold repair leaves
#
# repair_timing -hold can leave a few endpoints (RSZ-0064). In run r22's round it held lane 0's
# stage6_accumulators[95]/SI at -87.3 ps for 500 iterations and ended at -74.0 ps at FF: the scan input shares its
# net with the next stage's logic, whose setup the repair's buffers at the driver would break. This procedure puts
# a buffer in front of the failing load pin alone (insert_buffer -load_pins), so that the net's other loads keep
# their timing, one buffer at a time and worst endpoint first, until the pin keeps the hold margin. A pin is left,
# and reported, when it is a port, when its setup slack is under setup_floor (a buffer's slow delay and its wire),
# when a buffer gained it less than a picosecond, or after limit buffers. The sign-off run judges what is left.
#
# Sourced by flow/eco.tcl after the hold repair, once repair_design has set up the placer's grid (insert_buffer
# needs it). The new cells are legalized, and their nets routed, with the repair's. Slacks are in the libraries'
# unit (ps). Each line of log has a form that scripts/flow/eco_report.py reads.

proc mend_hold {cell margin setup_floor limit log round} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set per_pin [dict create]
  set left [dict create]
  while {1} {
    set target ""
    set slack 0
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $left $name]} {
        set target $name
        set slack [get_property $path slack]
        break
      }
    }
    if {$target eq ""} {
      break
    }
    set pin [get_pins -quiet $target]
    set reason ""
    if {[llength $pin] != 1} {
      set reason port
    } else {
      set setup [get_property $pin slack_max]
      set used [expr {[dict exists $per_pin $target] ? [dict get $per_pin $target] : 0}]
      if {$setup ne "INF" && $setup < $setup_floor} {
        set reason setup
      } elseif {$used >= $limit} {
        set reason limit
      }
    }
    if {$reason ne ""} {
      dict set left $target 1
      puts $log [format "round %d hold_mend_left %s hold_ps %.1f reason %s" $round $target $slack $reason]
      flush $log
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    insert_buffer -load_pins $pin -buffer_cell $cell -location [list $x $y] -buffer_name "hold_mend_${round}_$count"
    incr count
    dict set per_pin $target [expr {$used + 1}]
    set now [get_property $pin slack_min]
    set setup_now [get_property $pin slack_max]
    if {$setup_now eq "INF"} {
      set setup_now 1e6
    }
    puts $log [format "round %d hold_mend %s hold_ps %.1f to %.1f setup_ps %.1f" $round $target $slack $now $setup_now]
    flush $log
    if {$now - $slack < 1.0} {
      dict set left $target 1
      puts $log [format "round %d hold_mend_left %s hold_ps %.1f reason gain" $round $target $now]
      flush $log
    }
  }
  puts $log [format "round %d hold_mended %d left %d" $round $count [dict size $left]]
  flush $log
  return $count
}
