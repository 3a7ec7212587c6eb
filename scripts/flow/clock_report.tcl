# Hanoi-ChEst clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file tail $::env(FLOW_DB)]
load_design $stage 2_floorplan.sdc
set ::clock_tree_built 1
source $::env(FLOW_REPORT_SDC)
source [file join [file dirname [info script]] parasitics.tcl]

# Insertion delay and skew at the slow corner, registers and SRAMs apart
set report [open $::env(FLOW_REPORT) w]
puts $report "design $stage, slow corner, $parasitics parasitics, propagated clocks"
puts $report [format "%-10s %-10s %7s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps skew_ps]
set failed 0
set means [dict create]
foreach clock {clk_core clk_ring} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set groups [dict create registers {} macros {}]
  foreach pin $pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match fakeram_* $cell] ? "macros" : "registers"}]
    dict lappend groups $kind $pin
  }
  dict for {kind members} $groups {
    if {[llength $members] == 0} {
      continue
    }
    set arrivals {}
    foreach pin $members {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        puts "clock_report: no arrival at [get_full_name $pin]"
        incr failed
        continue
      }
      lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set sorted [lsort -real $arrivals]
    set total 0.0
    foreach arrival $sorted {
      set total [expr {$total + $arrival}]
    }
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    puts $report [format "%-10s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $sorted] $low \
      [expr {$total / [llength $sorted]}] $high [expr {$high - $low}]]
    if {$kind eq "registers"} {
      dict set means $clock [expr {$total / [llength $sorted]}]
    }
  }
}

# Registers on port paths against their clock's mean register arrival, at SS
# Port budgets count from that mean, so a register far from it shifts its port's budget. The window is 5% of the
# period or 30 ps, whichever is larger.
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact {clk_core clk_ring} [get_full_name $port]] < 0} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach path [find_timing_paths -from $inputs -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]] > 0} {
    continue
  }
  dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
}
puts $report [format "\n%-10s %-20s %7s %9s %9s %9s %9s" clock unit port_regs window_ps outside min_dev max_dev]
foreach clock {clk_core clk_ring} {
  set period [get_property [get_clocks $clock] period]
  set window [expr {max(0.05 * $period, 30.0)}]
  set units [dict create]
  dict for {cell unused} $port_registers {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin eq ""} {
      set pin [get_pins -quiet $cell/clk]
    }
    if {$pin eq ""} {
      continue
    }
    set names {}
    foreach pin_clock [get_property $pin clocks] {
      lappend names [get_name $pin_clock]
    }
    if {[lsearch -exact $names $clock] < 0} {
      continue
    }
    set deviation [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
    dict lappend units [lindex [split $cell ./] 0] $deviation
  }
  dict for {unit deviations} $units {
    set outside 0
    foreach deviation $deviations {
      if {abs($deviation) > $window} {
        incr outside
      }
    }
    set deviations [lsort -real $deviations]
    puts $report [format "%-10s %-20s %7d %9.1f %9d %9.1f %9.1f" $clock $unit [llength $deviations] $window $outside \
      [lindex $deviations 0] [lindex $deviations end]]
  }
}

# Hold at every SRAM input at FF, with the macro's clock arrival at SS
# The plan sets the macro clocks early at SS and checks their inputs' hold at FF.
puts $report [format "\n%-40s %10s %8s %14s %14s" sram arrival_ps inputs worst_hold_ps worst_setup_ps]
foreach cell [get_cells -hierarchical *] {
  if {![string match fakeram_* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  set clock_pin [get_pins $name/clk]
  set worst ""
  set worst_setup ""
  set count 0
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "$name/clk"} {
      continue
    }
    set paths [find_timing_paths -to $pin -path_delay min -scenes fast]
    if {[llength $paths] == 0} {
      continue
    }
    incr count
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set paths [find_timing_paths -to $pin -path_delay max -scenes slow]
    set slack [get_property [lindex $paths 0] slack]
    if {$worst_setup eq "" || $slack < $worst_setup} {
      set worst_setup $slack
    }
  }
  if {$count == 0} {
    puts "clock_report: no timed input at $name"
    incr failed
    continue
  }
  puts $report [format "%-40s %10.1f %8d %14.1f %14.1f" $name [get_property $clock_pin arrival_max_rise] $count \
    $worst $worst_setup]
}

# Utilization of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $report [format "core_um2 %.1f cells_um2 %.1f macros_um2 %.1f utilization_pct %.1f" $core_area $cell_area \
  $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

set table [open $::env(FLOW_REPORT)]
puts [read $table]
close $table
if {$failed > 0} {
  puts "clock_report: FAIL, $failed clock pins without an arrival"
  exit 1
}
