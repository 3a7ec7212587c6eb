# Hanoi-ChEst hand-off view read-back

set step $::env(VIEWS_CHECK_STEP)
set folder $::env(VIEWS_CHECK_DIR)
set views $::env(VIEWS_DIR)
set problems 0

# Report a problem
proc fail {message} {
  global problems
  puts "views_check: FAIL $message"
  incr problems
}

# End the step with its verdict
proc finish {} {
  global problems step
  if {$problems > 0} {
    puts "views_check: FAIL, $problems problems in the $step step"
    exit 1
  }
  puts "views_check: PASS, $step step"
  exit 0
}

# Stop at a missing file
proc require {path} {
  if {![file readable $path]} {
    fail "missing file $path"
    finish
  }
}

# Name the port bits of a list of {direction name width}
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction name width
    if {$width == 1} {
      dict set bits $name $direction
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        dict set bits "$name\[$bit\]" $direction
      }
    }
  }
  return $bits
}

# Compare the RTL's port bits with a view's pins, names and directions
proc compare_ports {rtl_bits view_bits view} {
  dict for {name direction} $rtl_bits {
    if {![dict exists $view_bits $name]} {
      fail "RTL port $name is no pin of $view"
    } elseif {[dict get $view_bits $name] ne $direction} {
      fail "RTL port $name is an $direction, in $view an [dict get $view_bits $name]"
    }
  }
  dict for {name direction} $view_bits {
    if {![dict exists $rtl_bits $name]} {
      fail "$view pin $name is no RTL port"
    }
  }
}

# Read the port list of the RTL top, as yosys portlist writes it
proc read_rtl_ports {path} {
  require $path
  set ports {}
  set source [open $path]
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    if {[regexp {^module (\S+)$} $line -> top]} {
      if {$top ne "hanoi_chest"} {
        fail "$path:$number: top is $top, not hanoi_chest"
      }
    } elseif {[regexp {^(input|output) \[(\d+):0\] (\w+)$} $line -> direction high name]} {
      lappend ports [list $direction $name [expr {$high + 1}]]
    } else {
      fail "$path:$number: unparsed line '$line'"
    }
  }
  close $source
  if {[llength $ports] == 0} {
    fail "$path: no ports"
  }
  return $ports
}

# Read the block's own figures, in ps and um
proc read_block_figures {path} {
  require $path
  set figures [dict create]
  set source [open $path]
  set number 0
  set value {-?[0-9]+\.[0-9]+}
  while {[gets $source line] >= 0} {
    incr number
    if {[regexp "^die ($value) ($value)\$" $line -> width height]} {
      dict set figures die [list $width $height]
    } elseif {[regexp "^clock (\\w+) ($value) ($value) ($value) ($value) (\\d+)\$" $line -> clock period low mean high \
                count]} {
      dict set figures clock $clock [list $period $low $mean $high $count]
    } elseif {[regexp "^load ($value)\$" $line -> load]} {
      dict set figures load $load
    } elseif {[regexp "^((?:ocv_)?(?:setup|hold|clock_to_output|clock_to_output_min)) (\\S+) (\\w+) ($value)( sram)?\$" \
                $line -> kind port clock figure sram]} {
      dict set figures $kind [list $port $clock] $figure
      if {$sram ne ""} {
        dict set figures sram [list $kind $port $clock] 1
      }
    } elseif {[regexp {^skip (\S+) (.+)$} $line -> port reason]} {
      dict set figures skip $port $reason
    } else {
      fail "$path:$number: unparsed line '$line'"
    }
  }
  close $source
  foreach key {die clock load setup hold clock_to_output ocv_setup ocv_hold ocv_clock_to_output
                ocv_clock_to_output_min} {
    if {![dict exists $figures $key]} {
      fail "$path: no $key figures"
    }
  }
  return $figures
}

# Time the routed block alone at one corner, with the constraints that its timing model was written from
if {$step eq "block"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  set block_corner $::env(CORNERS)
  if {[llength $block_corner] != 1} {
    error "views_check: load one corner a session, not '$block_corner'"
  }
  require $::env(RESULTS_DIR)/6_final.odb
  require $::env(RESULTS_DIR)/6_final.spef
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  set ::hanoi_views 1
  source $::env(HANOI_SDC)
  set_clock_latency -source 0 [all_clocks]
  set report [open $folder/block_$block_corner.txt w]

  # Record the die
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "die does not start at the origin"
  }
  puts $report [format "die %.3f %.3f" [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

  # Record the output load, the same on every output
  set loads {}
  foreach port [all_outputs] {
    lappend loads [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  }
  set loads [lsort -unique $loads]
  if {[llength $loads] != 1} {
    fail "the outputs carry different loads: $loads fF"
  }
  puts $report "load [lindex $loads 0]"

  # Record each clock's insertion delay at the registers
  set clocks {clk_core clk_ring}
  foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set sorted [lsort -real $arrivals]
    set total 0.0
    foreach arrival $sorted {
      set total [expr {$total + $arrival}]
    }
    puts $report [format "clock %s %.3f %.3f %.3f %.3f %d" $clock [get_property [get_clocks $clock] period] \
      [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end] [llength $sorted]]
  }

  # Launch every data input from a probe clock of each real clock, late enough to give each port's worst setup
  # path and early enough to give its worst hold path
  # The model carries no uncertainty, since the integrating level adds its own.
  set_clock_uncertainty 0 [all_clocks]
  set late 10000.0
  foreach clock $clocks {
    create_clock -name probe_$clock -period [get_property [get_clocks $clock] period]
  }
  set_false_path -from [get_clocks probe_clk_core] -to [get_clocks clk_ring]
  set_false_path -from [get_clocks probe_clk_ring] -to [get_clocks clk_core]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clocks} {
      continue
    }
    # The reset pins are asynchronous and bounded by a maximum delay that ignores the clock latency, which a
    # timing model can't carry.
    if {$name in {rst_core_n rst_ring_n}} {
      puts $report "skip $name asynchronous, bounded by set_max_delay -ignore_clock_latency"
      continue
    }
    lappend inputs $port
  }
  foreach clock $clocks {
    set_input_delay -max $late -clock probe_$clock -add_delay $inputs
    set_input_delay -min 0 -clock probe_$clock -add_delay $inputs
  }

  # Mark figures that rest on the SRAMs' typical-only timing view
  proc sram_mark {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match fakeram_* [get_property $cell ref_name]]} {
      return " sram"
    }
    return ""
  }

  # Record the setup and hold figures of each input, and the latest and earliest clock-to-output of each output
  proc record_figures {report prefix inputs} {
    global late
    set done 0
    foreach port $inputs {
      set name [get_full_name $port]
      foreach path [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set launch [get_name [get_property $path startpoint_clock]]
        set capture [get_name [get_property $path endpoint_clock]]
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        if {$launch ne "probe_$capture"} {
          fail "$name: worst path launched by $launch, not by probe_$capture"
          continue
        }
        set sram [sram_mark [get_property $path endpoint]]
        if {$start >= $late} {
          set period [get_property [get_clocks $capture] period]
          puts $report [format "%ssetup %s %s %.3f%s" $prefix $name $capture [expr {$period - $slack - $start}] $sram]
        } else {
          puts $report [format "%shold %s %s %.3f%s" $prefix $name $capture [expr {$start - $slack}] $sram]
        }
      }
      incr done
      if {$done % 200 == 0} {
        puts "views_check: $done inputs timed"
      }
    }
    foreach delay {max min} {
      set kind [expr {$delay eq "max" ? "clock_to_output" : "clock_to_output_min"}]
      foreach path [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set launch [get_name [get_property $path startpoint_clock]]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts $report [format "%s%s %s %s %.3f%s" $prefix $kind [get_full_name [get_property $path endpoint]] $launch \
          $arrival [sram_mark [get_property $path startpoint]]]
      }
    }
  }

  # Record the figures with the block's derates, as the margin that the model leaves out
  puts "views_check: timing [llength $inputs] inputs at the $block_corner corner, with derates"
  record_figures $report ocv_ $inputs

  # Record the figures without derates, as write_timing_model sets them aside
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram_*]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram_*]
  puts "views_check: timing [llength $inputs] inputs at the $block_corner corner, without derates"
  record_figures $report "" $inputs
  close $report
  puts "views_check: block figures of the $block_corner corner written"
  finish
}

if {$step ne "readback"} {
  error "views_check: unknown step $step"
}

# Read the views as the integrating level does
set corners {slow fast}
set rtl_ports [read_rtl_ports $folder/rtl_ports.txt]
set rtl_bits [port_bits $rtl_ports]
foreach corner $corners {
  set block($corner) [read_block_figures $folder/block_$corner.txt]
}
set lef $::env(VIEWS_LEF)
require $::env(TECH_LEF)
require $lef
foreach corner $corners {
  require $views/hanoi_chest_$corner.lib
}
if {$problems > 0} {
  finish
}
read_lef $::env(TECH_LEF)
read_lef $lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/hanoi_chest_$corner.lib
}

# Check the outline against the die
set master [[ord::get_db] findMaster hanoi_chest]
if {$master eq "NULL"} {
  fail "$lef has no macro hanoi_chest"
  finish
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
lassign [dict get $block(slow) die] die_width die_height
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fail "abstract is $width by $height um, the die of 6_final.odb $die_width by $die_height um"
}
puts "views_check: outline $width by $height um, die $die_width by $die_height um"

# Check every RTL port against the abstract's pins, their edges and layers
# West and east pins lie on M4 and M6, north and south pins on M5 and M7.
set layers_of_edge {west {M4 M6} east {M4 M6} south {M5 M7} north {M5 M7}}
set full_width [$master getWidth]
set full_height [$master getHeight]
set pin_map [dict create]
set lef_bits [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  dict set lef_bits $name [string tolower [$mterm getIoType]]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    fail "pin $name has [llength $shapes] shapes, expected one"
    continue
  }
  set box [lindex $shapes 0]
  set layer [[$box getTechLayer] getName]
  set edge ""
  if {[$box xMin] == 0} {
    set edge west
    set position [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
  } elseif {[$box xMax] == $full_width} {
    set edge east
    set position [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
  } elseif {[$box yMin] == 0} {
    set edge south
    set position [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
  } elseif {[$box yMax] == $full_height} {
    set edge north
    set position [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
  }
  if {$edge eq ""} {
    fail "pin $name on $layer touches no edge of the outline"
    continue
  }
  if {$layer ni [dict get $layers_of_edge $edge]} {
    fail "pin $name on the $edge edge is on $layer, not on [dict get $layers_of_edge $edge]"
  }
  regsub {\[\d+\]$} $name {} bus
  dict lappend pin_map [list $bus $edge] [list $layer $position]
}
compare_ports $rtl_bits $lef_bits "the abstract"
puts "views_check: [dict size $rtl_bits] RTL port bits, [dict size $lef_bits] signal pins in the abstract"

# Check the supply pins on M8 and M9, and the obstructions
foreach net_name {VDD VSS} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    fail "no supply pin $net_name"
    continue
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort [dict keys $layers]] ne {M8 M9}} {
    fail "supply pin $net_name is on [lsort [dict keys $layers]], not on M8 and M9"
  }
  puts "views_check: supply pin $net_name, [dict get $layers M8] straps on M8, [dict get $layers M9] on M9"
}
set covered {}
set open_layers {M9}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $full_width && [$box yMax] >= $full_height} {
    lappend covered $layer
  }
  if {$layer in $open_layers} {
    fail "the abstract obstructs $layer, which holds only the supply straps"
  }
}
foreach layer {M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    fail "the abstract leaves $layer open over the block"
  }
}

# Check every RTL port against each timing model
# The models list the supply pins as inputs without timing, and those are left out.
foreach corner $corners {
  set cell [lindex [get_lib_cells -quiet hanoi_chest_$corner/hanoi_chest] 0]
  if {$cell eq ""} {
    fail "hanoi_chest_$corner.lib has no cell hanoi_chest"
    continue
  }
  set lib_bits [dict create]
  set buses [dict create]
  foreach port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction in {power ground} || $name in $supplies} {
      continue
    }
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
    dict set lib_bits $name $direction
  }
  foreach bus [dict keys $buses] {
    dict unset lib_bits $bus
  }
  compare_ports $rtl_bits $lib_bits hanoi_chest_$corner.lib
}
if {$problems > 0} {
  finish
}

# Instantiate the block in a top level of its own ports
set top [open $folder/views_top.v w]
set names {}
foreach port $rtl_ports {
  lappend names [lindex $port 1]
}
puts $top "module views_top ([join $names {, }]);"
foreach port $rtl_ports {
  lassign $port direction name width
  puts $top [expr {$width == 1 ? "  $direction $name;" : "  $direction \[[expr {$width - 1}]:0\] $name;"}]
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $top "  hanoi_chest u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $folder/views_top.v
link_design views_top

# Constrain the top with ideal inputs at the clock edge, the block's own output load and no uncertainty
set clocks [dict keys [dict get $block(slow) clock]]
foreach clock $clocks {
  create_clock -name $clock -period [lindex [dict get $block(slow) clock $clock] 0] [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_false_path -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -from [get_clocks clk_ring] -to [get_clocks clk_core]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} {
    lappend data_inputs $port
  }
}
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_load [dict get $block(slow) load] [all_outputs]

# Read the models' setup, hold and clock-to-output figures
foreach corner $corners {
  set model [dict create]
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [get_full_name [get_property $path endpoint]]
      set capture [get_name [get_property $path endpoint_clock]]
      set slack [get_property $path slack]
      if {![string match u_block/* $end]} {
        if {$delay eq "max"} {
          set launch [get_name [get_property $path startpoint_clock]]
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          dict set model clock_to_output [list $end $launch] $arrival
        }
        continue
      }
      set port [string range $end [string length u_block/] end]
      if {$delay eq "max"} {
        set period [get_property [get_clocks $capture] period]
        dict set model setup [list $port $capture] [expr {$period - $slack}]
      } else {
        dict set model hold [list $port $capture] [expr {-$slack}]
      }
    }
  }
  set liberty($corner) $model
}

# Compare the models with the block's own timing of the same corner
# write_timing_model sets the block's derates aside, so a model is compared with the block's timing without them,
# and the table gives the margin that the derates add. Setup and hold are scalars in a model, and its
# clock-to-output is read from its table at the block's load.
set tolerance 1.0
proc interface {port} {
  foreach {pattern name} {pilot_* pilots pass_in_* "bus in" pass_out_* "bus out" est_* estimates slot_* descriptor
                          ring_* ring scan_* test test_mode test rst_* resets} {
    if {[string match $pattern $port]} {
      return $name
    }
  }
  return other
}
set table [open $folder/readback.txt w]
puts $table "Read-back of $views against the block's own timing, tolerance $tolerance ps"
puts $table "model and block: worst figures without derates; ocv: worst figure with the block's derates; margin: the
largest amount by which a port's figure with derates exceeds the model's. Rows marked estimate hold a figure through
an SRAM, whose timing view is typical-only."
puts $table [format "\n%-6s %-16s %-11s %6s %9s %9s %8s %9s %9s" corner figure interface ports model_ps block_ps \
  diff_ps ocv_ps margin_ps]
foreach corner $corners {
  set skipped [expr {[dict exists $block($corner) skip] ? [dict get $block($corner) skip] : {}}]
  foreach kind {setup hold clock_to_output} {
    set own [dict get $block($corner) $kind]
    set theirs [expr {[dict exists $liberty($corner) $kind] ? [dict get $liberty($corner) $kind] : {}}]
    set summary [dict create]
    foreach key [lsort -unique [concat [dict keys $own] [dict keys $theirs]]] {
      lassign $key port clock
      if {[dict exists $skipped $port]} {
        continue
      }
      set where "$corner $kind of $port ($clock)"
      if {![dict exists $own $key]} {
        fail "$where is in the model, not in the block's timing"
        continue
      }
      if {![dict exists $theirs $key]} {
        fail "$where is in the block's timing, not in the model"
        continue
      }
      set model_value [dict get $theirs $key]
      set block_value [dict get $own $key]
      set difference [expr {$model_value - $block_value}]
      if {abs($difference) > $tolerance} {
        fail [format "%s: model %.1f ps, block %.1f ps" $where $model_value $block_value]
      }
      if {![dict exists $block($corner) ocv_$kind $key]} {
        fail "$where has no figure with derates"
        continue
      }
      set ocv_value [dict get $block($corner) ocv_$kind $key]
      set group [interface $port]
      if {![dict exists $summary $group]} {
        dict set summary $group [list 0 -1e9 -1e9 0.0 -1e9 -1e9 ""]
      }
      lassign [dict get $summary $group] count worst_model worst_block worst_difference worst_ocv margin note
      if {[dict exists $block($corner) sram [list $kind $port $clock]]} {
        set note estimate
      }
      dict set summary $group [list [incr count] [expr {max($worst_model, $model_value)}] \
        [expr {max($worst_block, $block_value)}] [expr {max($worst_difference, abs($difference))}] \
        [expr {max($worst_ocv, $ocv_value)}] [expr {max($margin, $ocv_value - $model_value)}] $note]
    }
    foreach group [lsort [dict keys $summary]] {
      lassign [dict get $summary $group] count worst_model worst_block worst_difference worst_ocv margin note
      puts $table [format "%-6s %-16s %-11s %6d %9.1f %9.1f %8.2f %9.1f %9.1f %s" $corner $kind $group $count \
        $worst_model $worst_block $worst_difference $worst_ocv $margin $note]
    }
  }
  dict for {port reason} $skipped {
    puts $table "$corner $port not compared: $reason"
  }
}

# Report the insertion delays and the earliest clock-to-output
puts $table [format "\n%-6s %-9s %9s %9s %9s %9s" corner clock min_ps mean_ps max_ps registers]
foreach corner $corners {
  dict for {clock figures} [dict get $block($corner) clock] {
    lassign $figures period low mean high count
    puts $table [format "%-6s %-9s %9.1f %9.1f %9.1f %9d" $corner $clock $low $mean $high $count]
  }
}
puts $table "\nEarliest clock-to-output with derates, against the model's, which is the latest: gap is the largest"
puts $table "amount by which a port's model figure exceeds its earliest"
puts $table [format "%-6s %-11s %12s %12s %9s" corner interface earliest_ps model_ps gap_ps]
foreach corner $corners {
  set spread [dict create]
  dict for {key value} [dict get $block($corner) ocv_clock_to_output_min] {
    if {![dict exists $liberty($corner) clock_to_output $key]} {
      fail "$corner clock-to-output of [lindex $key 0] is not in the model"
      continue
    }
    set group [interface [lindex $key 0]]
    set model_value [dict get $liberty($corner) clock_to_output $key]
    if {![dict exists $spread $group]} {
      dict set spread $group [list 1e9 1e9 -1e9]
    }
    lassign [dict get $spread $group] low model_low gap
    dict set spread $group [list [expr {min($low, $value)}] [expr {min($model_low, $model_value)}] \
      [expr {max($gap, $model_value - $value)}]]
  }
  foreach group [lsort [dict keys $spread]] {
    lassign [dict get $spread $group] low model_low gap
    puts $table [format "%-6s %-11s %12.1f %12.1f %9.1f" $corner $group $low $model_low $gap]
  }
}

# Report the pin map
puts $table [format "\n%-16s %-6s %-8s %5s %10s %10s" port edge layers bits from_um to_um]
foreach key [lsort [dict keys $pin_map]] {
  lassign $key bus edge
  set layers {}
  set positions {}
  foreach pin [dict get $pin_map $key] {
    lassign $pin layer position
    dict incr layers $layer
    lappend positions $position
  }
  set positions [lsort -real $positions]
  puts $table [format "%-16s %-6s %-8s %5d %10.3f %10.3f" $bus $edge [join [lsort [dict keys $layers]] ,] \
    [llength $positions] [lindex $positions 0] [lindex $positions end]]
}
close $table
puts "views_check: table written to $folder/readback.txt"
finish
