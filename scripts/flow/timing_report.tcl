# Hanoi-ChEst timing report of a flow stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file tail $::env(FLOW_DB)]
load_design $stage 2_floorplan.sdc

# Read the project's constraints again, with propagated clocks once the tree is built
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
source $::env(FLOW_REPORT_SDC)

source [file join [file dirname [info script]] parasitics.tcl]

# Slack at the slow corner, then the worst paths
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report [open $::env(FLOW_REPORT) w]
puts $report "design $stage, $parasitics parasitics, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $report [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
puts $report [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $report [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
puts $report [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]
close $report

# Worst endpoint of each unit
set units {u_pilot_intake u_offset_unit u_offset_tracker u_window u_lane_sequencer u_coef_path gen_lane
           u_estimate_output u_pass_through u_ring_node u_core_reset u_ring_reset}
set report [open $::env(FLOW_REPORT) a]
puts $report "\nworst setup slack per unit (ps)"
foreach unit $units {
  set pins [get_pins -quiet "${unit}*/D"]
  if {[llength $pins] == 0} {
    puts $report [format "%-20s %s" $unit "no registers"]
    continue
  }
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts $report [format "%-20s %8s %6d registers" $unit [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}] \
    [llength $pins]]
}
close $report

report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  >> $::env(FLOW_REPORT)
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $::env(FLOW_REPORT)
report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $::env(FLOW_REPORT)
# The worst path with its launch and capture clock paths in full, to tell wire from skew
if {$::clock_tree_built} {
  report_checks -path_group clk_core -scenes slow -path_delay max -format full_clock_expanded -fields {cap fanout} \
    -digits 1 \
    >> $::env(FLOW_REPORT)
}
puts "timing_report: written to $::env(FLOW_REPORT)"
