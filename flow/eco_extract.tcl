# Hanoi-ChEst: extract the ECO stage's input in a session of its own
# extract_parasitics rewrites the wires of the database that it reads, so the ECO stage (flow/eco.tcl) loads the
# routed database untouched and reads these parasitics instead.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
file delete $::env(DESIGN_NAME).totCap
