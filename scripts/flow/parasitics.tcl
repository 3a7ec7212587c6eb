# Hanoi-ChEst parasitics for a stage report
# Sourced after the design and constraints are loaded; sets parasitics to what was used.

# Extracted on the final database, from global routes on a routed stage, else estimated from placement
set final_spef [file join $::env(RESULTS_DIR) 6_final.spef]
if {$stage eq "6_final.odb" && [file exists $final_spef]} {
  read_spef $final_spef
  set parasitics "extracted"
} elseif {[string match 5_* $stage]} {
  # The global routes are kept in the database; without them this stage's report means nothing
  if {![grt::have_routes]} {
    error "[file tail [info script]]: $stage holds no global routes"
  }
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement"
}

