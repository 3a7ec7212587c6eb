# Hanoi-ChEst integration figures

set session_corner $::env(CORNERS)
if {[llength $session_corner] != 1} {
  error "integration_figures: load one corner a session, not '$session_corner'"
}
set folder $::env(INTEGRATION_FIGURES_DIR)
set results $::env(RESULTS_DIR)

# Report a failure and stop
proc fail {message} {
  puts "integration_figures: FAIL $message"
  exit 1
}

foreach name {6_final.odb 6_final.spef scan_chains.txt} {
  if {![file readable $results/$name]} {
    fail "missing file $results/$name"
  }
}

# Load the routed block with its extraction and the driverless functional constraints, as the views were written
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
set ::hanoi_views 1
source $::env(HANOI_SDC)
set_clock_latency -source 0 [all_clocks]
set report [open $folder/session_$session_corner.txt w]
puts $report "corner $session_corner"
puts "integration_figures: $results/6_final.odb loaded at the $session_corner corner"

# Record the die and the core
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $report [format "%s %.3f %.3f %.3f %.3f" $name [expr {double([$box xMin]) / $units}] \
    [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# Record the supply pins
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "no supply pin $net_name in the database"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $report [format "strap %s %s %.3f %.3f %.3f %.3f" $net_name [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
}

# Record each clock's insertion delay at the registers, with derates, the SRAMs apart
set clocks {clk_core clk_ring}
set clock_of [dict create]
foreach clock $clocks {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram_* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no $clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
    dict lappend clock_of [get_full_name $cell] $clock
  }
  if {[llength $arrivals] == 0} {
    fail "$clock reaches no register"
  }
  set sorted [lsort -real $arrivals]
  set total 0.0
  foreach arrival $sorted {
    set total [expr {$total + $arrival}]
  }
  puts $report [format "clock %s %.3f %.3f %.3f %.3f %d" $clock [get_property [get_clocks $clock] period] \
    [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end] [llength $sorted]]
}
puts "integration_figures: insertion delays recorded"

# Record the clock of every scan chain
# The chain file escapes the brackets of instance names, which the timer's names carry bare.
set source [open $results/scan_chains.txt]
gets $source header
if {$header ne "chain position instance inversion"} {
  fail "$results/scan_chains.txt: unexpected header '$header'"
}
set chains [dict create]
set number 1
while {[gets $source line] >= 0} {
  incr number
  if {![regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position instance inversion]} {
    fail "$results/scan_chains.txt:$number: unparsed line '$line'"
  }
  set name [string map {\\ {}} $instance]
  if {![dict exists $clock_of $name]} {
    fail "scan flip-flop $name of chain $chain is no register of either clock"
  }
  foreach clock [dict get $clock_of $name] {
    dict set chains $chain $clock [expr {[dict exists $chains $chain $clock] ? [dict get $chains $chain $clock] + 1 : 1}]
  }
}
close $source
dict for {chain counts} $chains {
  dict for {clock count} $counts {
    puts $report "chain $chain $clock $count"
  }
}

# Launch the ring inputs from a probe clock, late for their worst setup path and at the edge for their worst hold path
# The uncertainty is left out, since the neighbour's own timing adds it.
set_clock_uncertainty 0 [all_clocks]
set late 10000.0
create_clock -name probe_clk_ring -period [get_property [get_clocks clk_ring] period]
set_false_path -from [get_clocks probe_clk_ring] -to [get_clocks clk_core]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay -max $late -clock probe_clk_ring -add_delay $ring_inputs
set_input_delay -min 0 -clock probe_clk_ring -add_delay $ring_inputs

# Record the ring link's setup, hold and clock-to-output figures, with and then without derates
proc record_ring {report prefix inputs outputs} {
  global late
  foreach port $inputs {
    set name [get_full_name $port]
    set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 2} {
      fail "$name has [llength $paths] timed paths, expected a setup and a hold path"
    }
    foreach path $paths {
      set launch [get_name [get_property $path startpoint_clock]]
      if {$launch ne "probe_clk_ring"} {
        fail "$name: worst path launched by $launch, not by probe_clk_ring"
      }
      set start [get_property [lindex [get_property $path points] 0] arrival]
      set slack [get_property $path slack]
      if {$start >= $late} {
        set period [get_property [get_clocks clk_ring] period]
        puts $report [format "%s_setup %s %.3f" $prefix $name [expr {$period - $slack - $start}]]
      } else {
        puts $report [format "%s_hold %s %.3f" $prefix $name [expr {$start - $slack}]]
      }
    }
  }
  foreach {delay kind} {max latest min earliest} {
    set paths [find_timing_paths -to $outputs -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint]
    if {[llength $paths] != [llength $outputs]} {
      fail "[llength $paths] $kind ring output paths for [llength $outputs] ring outputs"
    }
    foreach path $paths {
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      puts $report [format "%s_%s %s %.3f" $prefix $kind [get_full_name [get_property $path endpoint]] $arrival]
    }
  }
}

record_ring $report ocv_ring $ring_inputs $ring_outputs
puts "integration_figures: ring link timed with derates"

# Remove the derates, as write_timing_model sets them aside
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram_*]
record_ring $report ring $ring_inputs $ring_outputs
puts "integration_figures: ring link timed without derates"

# Record the block's own clock-to-output against the load outside, one output at a time
set sample_outputs {est_data[115] est_data[5] ring_out_data[3]}
set sample_loads {0 1.9 4 5.76 8}
set constraint_load [sta::port_ext_pin_cap [lindex [all_outputs] 0] max]
foreach name $sample_outputs {
  set port [get_ports $name]
  foreach load $sample_loads {
    set_load $load $port
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$path eq ""} {
      fail "no timed path to $name"
    }
    puts $report [format "own_load %s %s %.3f" $name $load [get_property [lindex [get_property $path points] end] arrival]]
  }
  set_load [expr {$constraint_load * 1e15}] $port
}
puts "integration_figures: sample outputs timed at [llength $sample_loads] loads"

puts $report "complete"
close $report
puts "integration_figures: figures of the $session_corner corner written to $folder/session_$session_corner.txt"
