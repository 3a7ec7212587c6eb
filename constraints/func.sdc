# Hanoi-ChEst functional mode

# Clocks
create_clock -name clk_core -period 813.8 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Functional mode never shifts, so the scan enables and clock-gate test enables stay low, and it resets through
# the synchronizers, so their test bypass stays off. The flow leaves both free (flow.sdc), so that the resizer
# sees the scan enable tree and the shift paths.
if {![info exists ::hanoi_free_test_controls] || !$::hanoi_free_test_controls} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# The hand-off timing views leave the driver out, since a timing model would count it into every arc and the
# integrating level sees its own drivers.
if {![info exists ::hanoi_views] || !$::hanoi_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is a typical-only view, so its delays carry 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Pilot stream on clk_core, west
set pilot_inputs [get_ports {pilot_valid pilot_last pilot_data[*]}]
set_input_delay {*}$core_clock -max 440 $pilot_inputs
set_input_delay {*}$core_clock -min 0 $pilot_inputs
set_output_delay {*}$core_clock -max 440 [get_ports pilot_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pilot_ready]

# Pass-through bus on clk_core, west in and east out
set bus_inputs [get_ports {pass_in_valid pass_in_data[*]}]
set bus_outputs [get_ports {pass_out_valid pass_out_data[*]}]
set_input_delay {*}$core_clock -max 365 $bus_inputs
set_input_delay {*}$core_clock -min 0 $bus_inputs
set_output_delay {*}$core_clock -max 365 $bus_outputs
set_output_delay {*}$core_clock -min 0 $bus_outputs

# Estimates on clk_core, east
set estimate_outputs [get_ports {est_valid est_last est_data[*]}]
set_input_delay {*}$core_clock -max 325 [get_ports est_ready]
set_input_delay {*}$core_clock -min 0 [get_ports est_ready]
set_output_delay {*}$core_clock -max 325 $estimate_outputs
set_output_delay {*}$core_clock -min 0 $estimate_outputs

# Slot descriptor on clk_core, north
set slot_inputs [get_ports {slot_valid slot_data[*]}]
set_input_delay {*}$core_clock -max 410 $slot_inputs
set_input_delay {*}$core_clock -min 0 $slot_inputs
set_output_delay {*}$core_clock -max 410 [get_ports slot_ready]
set_output_delay {*}$core_clock -min 0 [get_ports slot_ready]

# Configuration ring on clk_ring, north
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan inputs, idle in this mode
# scan_en is 0, so every scan flip-flop takes D and no scan input reaches a timing check. They carry a budget like
# the other core inputs only so that no input is left unconstrained; the chains are timed in the shift mode.
set core_scan_in {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
}
set_input_delay {*}$core_clock -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_input_delay {*}$ring_clock -max 400 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[16]}]

# Crossings between clk_core and clk_ring
# Handshake data is held stable while its request passes a two-flop synchronizer, so one core period bounds its skew.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The clocks are asynchronous, so a hold check between them means nothing and the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Handshake data is held stable while its request passes a two-flop synchronizer, so one core period bounds its skew.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The clocks are asynchronous, so a hold check between them means nothing and the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Asynchronous reset inputs, clocked by their own domain only to be timed
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$ring_clock 0 [get_ports rst_ring_n]
# The reset pins are asynchronous and reach only their two-flop synchronizers here, bounded to one core period.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
