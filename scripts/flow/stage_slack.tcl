# Worst setup slack per lane pipeline stage

# Load the design at both corners, with the extracted parasitics where a SPEF of the same name lies beside the
# database (the final stage), else with placement parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)
set ::clock_tree_built [expr {[string index [file tail $::env(FLOW_DB)] 0] >= 4}]
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(FLOW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Group the flip-flops by stage: pilot_window stage0 and stage2, filter_lane stage3 to stage11, the ramp loop
set groups [dict create]
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  set register [lindex [split $name "\$"] 0]
  if {[regexp {^u_window[0-9][./]stage([0-9]+)_} $register -> stage]} {
    set group "stage$stage window"
  } elseif {[regexp {u_filter_lane/stage([0-9]+)_} $register -> stage]} {
    set group "stage$stage lane"
  } elseif {[regexp {^u_offset_unit[./](ramp|base)_(low|high|carry)\[} $register]} {
    set group "phase loop"
  } else {
    continue
  }
  set data [get_pins -quiet $name/D]
  if {[llength $data] == 1} {
    dict lappend groups $group $data
  }
}

# Worst slack of each group's data pins
set expected {"stage0 window" "stage2 window" "stage3 lane" "stage4 lane" "stage5 lane" "stage6 lane" "stage7 lane"
              "stage8 lane" "stage9 lane" "stage10 lane" "stage11 lane" "phase loop"}
set report [open $::env(FLOW_REPORT) w]
puts $report [format "%-14s %9s %12s" group registers worst_ps]
set missing {}
foreach group $expected {
  if {![dict exists $groups $group]} {
    lappend missing $group
    puts $report [format "%-14s %9s %12s" $group 0 missing]
    continue
  }
  set worst ""
  foreach pin [dict get $groups $group] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  set count [llength [dict get $groups $group]]
  puts $report [format "%-14s %9d %12s" $group $count [expr {$worst eq "" ? "unconstrained" : [format %.1f $worst]}]]
  if {$worst eq ""} {
    lappend missing $group
  }
}
puts $report "parasitics: $parasitics"
close $report

set table [open $::env(FLOW_REPORT)]
puts [read $table]
close $table
if {[llength $missing] > 0} {
  puts "stage_slack: FAIL, no timed register in: [join $missing {, }]"
  exit 1
}
puts "stage_slack: table written to $::env(FLOW_REPORT), $parasitics parasitics"
