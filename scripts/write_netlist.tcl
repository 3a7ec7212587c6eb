# Simulation netlist from a database

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
puts "write_netlist: [llength [$block getInsts]] instances in $::env(NETLIST_DB)"

# Collect taps, fillers and decaps, which have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist without them
set removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $physical [[$inst getMaster] getName]] >= 0} {
    incr removed
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write_netlist: $removed physical-only instances left out, netlist $::env(NETLIST_FILE)"
