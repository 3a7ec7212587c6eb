# Hanoi-ChEst constraints of the flow

# The functional mode's constraints with the test controls free
# Held low, scan_en and test_mode make the scan enable tree and the shift paths constants to the resizer, which
# then repairs neither their slew nor their hold: run r10 signed off 2,795 scan enable pins over the slew limit,
# the scan_en port net at 6.5 ns. Sign-off reads func.sdc and shift.sdc, which hold them by case analysis.
set ::hanoi_free_test_controls 1
source $::env(HANOI_SDC)
