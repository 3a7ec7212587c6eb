# Hanoi-ChEst timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set report [open $::env(ECO_REPORT) a]

# Log wall time and peak memory of each step
# Writing 5 to clear_refs resets the peak, so that each step gets its own.
set step_start [clock milliseconds]
proc step_done {name} {
  global step_start report round
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
  close $status
  set line [format "round %d step %-18s %7.0f s %6.1f GB" $round $name \
    [expr {([clock milliseconds] - $step_start) / 1000.0}] [expr {$peak / 1048576.0}]]
  puts $report $line
  flush $report
  puts "eco: $line"
  set clear [open /proc/self/clear_refs w]
  puts -nonewline $clear 5
  close $clear
  set step_start [clock milliseconds]
}

source [file join [file dirname [info script]] eco_unhold.tcl]

# Extract the routed wires and read them at each corner
# The input was extracted in a session of its own (flow/eco_extract.tcl): extract_parasitics rewrites every net's
# wire and drops the router's patch wires, so a database extracted here would reach the router with about 32,000
# M2 minimum-area gaps on nets that repair never touched (run r17e's sign-off routing check found them in its
# output). Only the repaired database is extracted here, after it has been written.
# The SDC is read again after the parasitics, because its port budgets count from the clock arrivals they give.
define_process_corner -ext_model_index 0 X
set spef $::env(OBJECTS_DIR)/$::env(ECO_OUTPUT).spef
proc extract {} {
  global spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
}
# A path may hold @CORNER@, for a file of each corner
proc read_extracted {path} {
  foreach corner $::env(CORNERS) {
    set file [string map [list @CORNER@ $corner] $path]
    if {![file exists $file]} {
      error "eco: no parasitics $file"
    }
    read_spef -corner $corner $file
  }
  set ::clock_tree_built 1
  source $::env(HANOI_FLOW_SDC)
}

# Report setup and hold at each corner
# A slack beyond a microsecond is the tool's infinity, so nothing was timed there.
proc report_slack {when} {
  global report round
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
                     [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]] {
      if {abs($value) > 1e-6} {
        error "eco: no timed path at corner $corner"
      }
      lappend figures [expr {1e12 * $value}]
    }
    set line [format "round %d %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $round $when $corner {*}$figures]
    puts $report $line
    puts "eco: $line"
  }
  flush $report
}

# Pins of each signal net with their shapes, to find the nets that repair changed
# A Vt swap keeps every pin shape, so its nets keep their wires.
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend names [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Take out the filler cells, open the global routes and read the input's parasitics
# The extracted parasitics are read over estimates from the global routes. A net that repair changes loses its
# extracted parasitics and is estimated again from its new global route. Without the estimates first, the resizer
# took such nets as bare pins (EST-0027, "using wire load models"; the platform has none): run r17e's repair read
# +0.6 ps of setup, and its new hold buffers, judged without their wires, left -37.2 ps after routing.
remove_fillers

# Route every net globally again when the input comes from an earlier round
# Round 1 on run r24 left the guides of scan_enable_leaf_122_output short of a scan input that its legalization had
# moved (31 of 32 pins), and round 2's repair_design stopped on that net (RSZ-0074); on run r26's round-1 result the
# same happened on the estimate output's net _001955_, whose guides end 6 nm into a scan input that the global router
# places in the next routing cell. So a later round draws fresh global routes for every net. The global router skips
# a net that has wires. A round that redraws every net removes every signal wire now rather than before detailed
# routing. A round that routes the touched nets alone keeps the other nets' wires: they are detached from their nets
# while the global router runs and attached again after it, so that those nets come out of the round as they were
# timed. Run r27's round 2, which redrew every net, found two untouched lane 0 nets across the SRAMs at up to twice
# their round-1 resistance and lost 76 ps of setup (runs/r27_second_round_fresh_routes.rst). The layer use is the
# stage's own (flow/global_route.tcl).
if {[string match 5_4_eco_* $::env(ECO_INPUT)]} {
  set detached {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      if {$::env(ECO_REROUTE) eq "all"} {
        odb::dbWire_destroy [$net getWire]
      } else {
        set wire [$net getWire]
        $wire detach
        lappend detached $wire $net
      }
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2 0.6
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4 0.3
  set_global_routing_layer_adjustment M5-M7 0.1
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_input_congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
  foreach {wire net} $detached {
    $wire attach $net
  }
  foreach {wire net} $detached {
    if {[$net getWire] ne $wire} {
      error "eco: the wire of [$net getName] was not attached again"
    }
  }
  puts $report [format "round %d wires_kept %d" $round [expr {[llength $detached] / 2}]]
  flush $report
  step_done input_global_route
}
global_route -start_incremental
# Load the global routes from the database's guides now, before any change
# The global router loads them at its first query, and only while every net of more than one pin has guides. In
# run r21's round the first query was the estimate after the clock corrections, by then some changed net had none,
# and the round stopped with EST-0005 ("Run global_route before estimating parasitics"); with the routes queried
# here first, the same corrections on the same database reached that estimate and passed it.
if {![grt::have_routes]} {
  error "eco: no global routes in the guides of $::env(ECO_INPUT).odb"
}

# Record cells and pins before repair
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]

# Clock corrections on the extracted timing (flow/eco_clock.tcl), recorded as changes so that their cells are
# legalized and their nets routed again
# They come before the estimates: the estimator tracks every change made after it, and the next repair stopped with
# EST-0104 ("inconsistent parasitics state") when the corrections followed it. The rules time the block on the
# extracted parasitics alone; the changed nets are then estimated, below, from their global routes.
set clock_on [expr {$::env(ECO_CLOCK) ni {0 ""}}]
set enable_on [expr {$::env(ECO_ENABLE_MARGIN) > 0}]
if {$clock_on || $enable_on} {
  read_extracted $::env(ECO_INPUT_SPEF)
  report_slack before
  step_done read_input
}
if {$clock_on} {
  source [file join [file dirname [info script]] eco_clock.tcl]
  step_done clock
}

# Size up the scan enable leaf buffers whose scan inputs come near the slew limit at SS
# Sign-off's extraction read seven offset tracker scan inputs of run r24 up to 0.3249 ns against the limit of 0.32,
# where the flow's read them under it. repair_design with a 5% slew margin then stopped on that leaf net
# (RSZ-0074, its global route reaching 31 of the 32 pins). A bigger buffer keeps the net and its route. It goes in
# before the estimates below, as the clock corrections do (EST-0104 after them). ECO_ENABLE_MARGIN is the margin
# kept below ECO_ENABLE_LIMIT (ps), in percent, 0 for none.
set enable_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set enable_aim [expr {$::env(ECO_ENABLE_LIMIT) * (1.0 - $::env(ECO_ENABLE_MARGIN) / 100.0)}]
proc enable_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
set enable_sized 0
if {$enable_on} {
  foreach inst [$block getInsts] {
    if {![string match scan_enable_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set before [enable_worst $net]
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $enable_sizes $master]
    if {$before <= $enable_aim || $size < 0} {
      continue
    }
    set after $before
    while {$after > $enable_aim && $size < [llength $enable_sizes] - 1} {
      incr size
      set bigger [[ord::get_db] findMaster [lindex $enable_sizes $size]]
      if {$bigger eq "NULL"} {
        error "eco: no master [lindex $enable_sizes $size]"
      }
      $inst swapMaster $bigger
      set after [enable_worst $net]
    }
    incr enable_sized
    puts $report [format "round %d enable_sized %s from %s to %s slew_ps %.1f to %.1f" $round [$inst getName] \
      $master [[$inst getMaster] getName] $before $after]
  }
}
puts $report [format "round %d enable_buffers_sized %d aim_ps %.1f" $round $enable_sized $enable_aim]
flush $report
step_done enable_sizing

# Reading a SPEF replaces all the parasitics of its corner, so the nets that the corrections changed are put into
# the input's SPEF with their estimates from the estimator's SPEF of each corner (flow/spef_drop.py). Run r21's round,
# which read the input's SPEF without those nets, timed them with no wire and read setup -114.9 ps after the
# corrections; its repair worked on that figure.
if {$clock_on && $clock_changes > 0} {
  set estimate_spef $::env(OBJECTS_DIR)/$::env(ECO_OUTPUT)_estimate.spef
  estimate_parasitics -global_routing -spef_file $estimate_spef
  set input_spef $::env(OBJECTS_DIR)/$::env(ECO_OUTPUT)_input_@CORNER@.spef
  foreach corner $::env(CORNERS) {
    set corner_estimate [file rootname $estimate_spef]_$corner.spef
    if {![file exists $corner_estimate]} {
      error "eco: the estimator wrote no $corner_estimate"
    }
    puts [exec python3 [file join [file dirname [info script]] spef_drop.py] $::env(ECO_INPUT_SPEF) \
      $clock_names_file [string map [list @CORNER@ $corner] $input_spef] $corner_estimate]
    file delete $corner_estimate
  }
  read_extracted $input_spef
  foreach corner $::env(CORNERS) {
    file delete [string map [list @CORNER@ $corner] $input_spef]
  }
} else {
  estimate_parasitics -global_routing
  read_extracted $::env(ECO_INPUT_SPEF)
}
if {!$clock_on && !$enable_on} {
  report_slack before
  step_done read_input
} else {
  report_slack clock
  step_done estimate
}

# Repair slew and capacitance at both corners
# The resizer warns that it estimates the untouched nets' wires from their global routes (EST-0027); their
# extracted parasitics stay in use for timing. This first repair also sets up the detailed placer's grid, without
# which insert_buffer stops in its legality check (signal 8, run r17f's first attempt).
# Sign-off extracts the block afresh: run r19e's round, which repaired without a margin, left 25 pins at SS up to 2.2%
# over the slew limit (0.327 ns against 0.32). ECO_SLEW_MARGIN is the margin kept below the slew and capacitance
# limits, in percent.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
step_done repair_design

# Buffer every port that meets logic directly
# The scan chains are stitched after the port buffers are placed, so their ports reach a flip-flop's scan input or
# the test-mode gate of the chain's end. A buffer goes next to the port, on the port's side of the net.
proc buffer_bare_ports {} {
  global block
  set master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  if {$master eq "NULL"} {
    error "eco: no $::env(ECO_PORT_BUFFER) in the libraries"
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    # The kit's buffers are named BUF and HB; no other cell of it starts so
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set x [expr {min(max($x, [$core xMin] / double($units) + 1.0), [$core xMax] / double($units) - 1.0)}]
    set y [expr {min(max($y, [$core yMin] / double($units) + 1.0), [$core yMax] / double($units) - 1.0)}]
    insert_buffer -net [sta::find_net [$net getName]] -buffer_cell $::env(ECO_PORT_BUFFER) -location [list $x $y] \
      -buffer_name "port_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    lappend buffered [$bterm getName]
  }
  return $buffered
}
set buffered_ports [buffer_bare_ports]
puts $report [string trimright [format "round %d ports_buffered %d %s" $round [llength $buffered_ports] \
  [join $buffered_ports " "]]]
flush $report
step_done port_buffers

# Repair slew and capacitance again for the port buffers' nets
# Run r17e repaired only before buffering the ports, and its scan_out port buffers then stood at the ports with
# 0.80 ns of slew at SS on their inputs, at the end of long nets.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
step_done repair_ports

# Take surplus hold buffers off setup-critical paths (flow/eco_unhold.tcl)
# A hold buffer goes where one of its loads misses the repair's setup margin and keeps ECO_UNHOLD_HOLD_MARGIN of
# hold without it; the hold repair below gives the loads that needed the delay buffers of their own.
if {$::env(ECO_UNHOLD)} {
  lassign [remove_surplus_hold_buffers $::env(ECO_SETUP_MARGIN) $::env(ECO_UNHOLD_HOLD_MARGIN) $report] \
    unhold_removed unhold_moved
  puts $report [format "round %d unhold_removed %d unhold_moved %d" $round $unhold_removed $unhold_moved]
  flush $report
  step_done unhold
}

# Repair setup, then hold, at both corners
# The resizer keeps the extracted parasitics of nets it leaves alone and estimates the others from global routes.
# In runs r15 to r17e, which read the extracted parasitics with no estimate behind them, buffering stopped on a
# routed net (RSZ-0074) and buffer removal crashed (signal 11). With the global-route estimates behind them, a trial
# on r17's routed database removed and inserted buffers and reached -24.3 ps of setup, against -33.3 ps by sizing
# alone, so ECO_SETUP_MOVES may name them.
# Setup repair keeps ECO_SETUP_MARGIN; hold repair keeps the flow's HOLD_SLACK_MARGIN of hold and may spend setup
# down to zero, since a hold miss fails at any clock: with the margin kept there, the same trial left one endpoint
# at -26.4 ps of hold.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
repair_timing_helper -setup -sequence $::env(ECO_SETUP_MOVES)
step_done repair_setup
if {$::env(ECO_HOLD)} {
  set ::env(SETUP_SLACK_MARGIN) 0
  repair_timing_helper -hold
  step_done repair_hold
}
# Mend the hold endpoints that the repair leaves with a buffer in front of each failing load pin
# (flow/eco_hold_mend.tcl); ECO_HOLD_MEND_LIMIT buffers at most for each pin, none when it is 0.
if {$::env(ECO_HOLD) && $::env(ECO_HOLD_MEND_LIMIT) > 0} {
  source [file join [file dirname [info script]] eco_hold_mend.tcl]
  mend_hold $::env(ECO_HOLD_MEND_CELL) $::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MEND_SETUP) \
    $::env(ECO_HOLD_MEND_LIMIT) $report $round
  step_done hold_mend
}
report_slack repaired

# Legalize only the new and resized cells
# Every other cell is locked around the placer, so that no routed neighbour moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set added 0
set changed 0
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    lappend moved_cells $inst
  } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
    lappend moved_cells $inst
  }
}
step_done placement

# Remove the wires of every net whose pins changed or moved
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
# Remove the wires of the nets that the routed input's violations name, so that the router draws them anew
# The input's report must exist: without it the round could not tell whether it added violations.
set input_drc $::env(REPORTS_DIR)/$::env(ECO_INPUT)_drc.rpt
if {![file exists $input_drc]} {
  error "eco: no routing report $input_drc of the input"
}
set stream [open $input_drc]
set input_violations 0
set named {}
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr input_violations
  } elseif {[regexp {^\s*srcs:} $line]} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      lappend named $name
    }
  }
}
close $stream
# The sign-off routing check's markers on the input (ECO_MARKERS, a copy of its routing/violations.txt), whose
# nets are drawn anew in the same way
# The router's own check after a round can miss a marker that sign-off's finds: run r24's ECO round ended with
# none, and sign-off read one M3 corner spacing violation between two nets of lane 1. A line that does not parse
# stops the round.
set markers 0
if {$::env(ECO_MARKERS) ne ""} {
  set stream [open $::env(ECO_MARKERS)]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {![regexp {^([^:]+): (\S+) and (\S+) at (-?[0-9.]+) (-?[0-9.]+) um$} $line -> rule first second x y]} {
      error "eco: marker line not understood: $line"
    }
    incr markers
    foreach name [list $first $second] {
      lappend named [string map {[ \\[ ] \\]} $name]
    }
    puts $report [format "round %d marker %s %s %s at %s %s um" $round [string map {" " _} $rule] $first $second $x $y]
  }
  close $stream
  if {$markers == 0} {
    error "eco: no marker in $::env(ECO_MARKERS)"
  }
}
foreach name [lsort -unique $named] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: net $name of $input_drc is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[lsearch -exact $touched [$net getName]] < 0} {
    lappend touched [$net getName]
  }
}
puts $report [format "round %d input_violations %d markers %d nets_named %d" $round $input_violations $markers \
  [llength [lsort -unique $named]]]

# Remove the wires of the nets of each new or changed cell's neighbours in its row, when only touched nets are routed
# The router computes pin access only for cells whose nets it routes. Run r19's round, which routed the touched
# nets alone, stopped in its third pass on a scan input beside a new hold buffer whose wires it had kept
# (DRT-1231); the neighbours' nets are routed with the touched ones instead. Nets of more than
# ECO_NEIGHBOUR_PINS pins keep their wires.
if {$::env(ECO_REROUTE) eq "touched"} {
  set rows [dict create]
  set row_step [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $row_step}]} {$x <= [$box xMax] / $row_step} {incr x} {
      dict lappend rows [list [$box yMin] $x] $inst
    }
  }
  set neighbour_nets 0
  foreach inst $moved_cells {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $row_step - 1}]} {$x <= [$box xMax] / $row_step + 1} {incr x} {
      if {![dict exists $rows [list [$box yMin] $x]]} {
        continue
      }
      foreach other [dict get $rows [list [$box yMin] $x]] {
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}
              || [llength [$net getITerms]] > $::env(ECO_NEIGHBOUR_PINS)} {
            continue
          }
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend touched [$net getName]
            incr neighbour_nets
          }
        }
      }
    }
  }
  set touched [lsort -unique $touched]
  puts $report [format "round %d neighbour_nets %d" $round $neighbour_nets]
}
puts $report [format "round %d cells_added %d cells_changed %d nets_rerouted %d" $round $added $changed \
  [llength $touched]]

# Route the touched nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt
step_done global_route

# Keep only the global routes when the round reroutes every net
# Runs r16 and r17 routed the touched nets alone on a database that the stage had extracted itself, so every
# untouched net had lost its patch wires (on the flow's gcd design, the routed DEF's 507 patch rectangles were all
# gone after extract_parasitics). r16's first pass counted 2,367,000 violations at 70% of its tiles, and
# r17's filled the machine's memory by 20%. The input is now extracted in a session of its own (flow/eco_extract.tcl),
# so its wires reach the router as the routing stage left them. ECO_REROUTE = all removes every signal wire and
# routes the block again from the global routes, as in r17e.
if {$::env(ECO_REROUTE) eq "all"} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched [$net getName]
  }
  puts $report [format "round %d nets_rerouted_all %d" $round [llength $touched]]
  flush $report
} elseif {$::env(ECO_REROUTE) ne "touched"} {
  error "eco: ECO_REROUTE is '$::env(ECO_REROUTE)', not all or touched"
}

# Route the touched nets in detail
# Nets that keep their wires are left alone for the router's first three passes. The router can stop on a pin
# without an access point (DRT-1231), also on a net that kept its wires; that net's wire is removed too and the
# router runs again.
# The error that the router raises names only its code: the pin stands in the message that it logged before, so
# the session's log is read back. Run r19's round stopped so, 36 minutes into its routing, at a scan input
# ("Pin gen_lane\[3\].u_filter_lane/stage8_products\[67\]$_DFF_P_/SI does not have access point"), and the
# pattern that the stage looked for did not match it.
# A round that moved no pin has nothing to route.
proc unreachable_pin {message} {
  foreach pattern {{No access point for (\S+)/([^/\s]+) } {Pin (\S+)/([^/\s]+) does not have access point}} {
    if {[regexp $pattern $message -> inst_name pin_name]} {
      return [list $inst_name $pin_name]
    }
  }
  if {![string match *DRT-1231* $message] || ![info exists ::env(RUN_LOG_NAME_STEM)]} {
    return {}
  }
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  after 2000
  if {![file readable $log]} {
    return {}
  }
  set stream [open $log]
  set found {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name]} {
      set found [list $inst_name $pin_name]
    }
  }
  close $stream
  return $found
}
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set violations 0
set retries 0
set retried {}
while {[llength $touched] > 0 && [catch {detailed_route {*}$route_args} message]} {
  set pin [unreachable_pin $message]
  if {$pin eq "" || $pin in $retried || [incr retries] > 5} {
    error $message
  }
  lappend retried $pin
  lassign $pin inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: the router names $inst_name, which is not in the design"
  }
  set net [[$inst findITerm $pin_name] getNet]
  puts "eco: $inst_name/$pin_name has no access point, rerouting [$net getName]"
  puts $report [format "round %d unreachable_pin %s/%s" $round $inst_name $pin_name]
  flush $report
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[lsearch -exact $touched [$net getName]] < 0} {
    lappend touched [$net getName]
  }
}
set output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt
if {[llength $touched] > 0} {
  set violations [drt::detailed_route_num_drvs]
  if {![file exists $output_drc] && $violations == 0} {
    close [open $output_drc w]
  }
} else {
  file copy -force $input_drc $output_drc
  set violations $input_violations
}
if {![file exists $output_drc]} {
  error "eco: the router wrote no report $output_drc"
}
puts $report [format "round %d routing_violations %d" $round $violations]
flush $report
step_done detailed_route
if {![design_is_routed]} {
  error "eco: unrouted nets after detailed routing"
}

# Fill the gaps again and tie the new supply pins
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
step_done fill

# Save the routed database before extraction
# extract_parasitics drops the router's patch wires, so a database written after it broke the M2 minimum area
# 31,992 times in run r17e's sign-off routing check. The saved database becomes the result below.
set routed_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)-routed.odb
write_db $routed_db

# Extract the repaired database
extract
read_extracted $spef
report_slack after
step_done extract_output

# Save the result, or keep a failed one apart
# Timing is reported first either way, so that a failed round still shows what it gained.
# A round may not add routing violations to its input; the sign-off run judges those that stay
close $report
if {$violations > $input_violations} {
  file rename -force $routed_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)-failed.odb
  error "eco: $violations routing violations after detailed routing, $input_violations before"
}
file rename -force $routed_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
