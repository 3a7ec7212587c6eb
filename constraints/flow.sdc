# Hanoi-ChEst constraints of the flow

# The functional mode's constraints with the test controls free
# Held low, scan_en and test_mode make the scan enable tree and the shift paths constants to the resizer, which
# then repairs neither their slew nor their hold: run r10 signed off 2,795 scan enable pins over the slew limit,
# the scan_en port net at 6.5 ns. Sign-off reads func.sdc and shift.sdc, which hold them by case analysis.
set ::hanoi_free_test_controls 1
source $::env(HANOI_SDC)

# The scan inputs get the whole core period
# With the test controls free, each scan input reaches a scan flip-flop's SI pin within one functional period, and
# func.sdc's 400 ps input budget (there only so that no input is unconstrained) left a long scan input path no
# room between setup and hold: in run r17e's ECO stage scan_in[9] ended at setup -29.8 ps with seven hold buffers,
# and a repair with a setup margin left its hold at -41.0 ps. Sign-off times these paths in shift mode alone, with
# a 10 ns period and a 4 ns input budget, so an input budget of 0 here is still the tighter constraint.
set_input_delay {*}$core_clock -max 0 [get_ports $core_scan_in]
set_input_delay {*}$ring_clock -max 0 [get_ports {scan_in[16]}]
