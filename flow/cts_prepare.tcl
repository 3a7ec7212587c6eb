# Hanoi-ChEst clock tree preparation

# Estimate clock wires on M5
# Clock nets route on M4 to M7, and the platform's default clock estimate is that of the thin lower layers.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would put the seven macros on a tree of their own and clock them well before the flops.
# post_cts.tcl hangs each one on the register tree beside it.
set ::hanoi_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts_prepare: [$inst getName] has no clock net"
  }
  lappend ::hanoi_macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
if {[llength $::hanoi_macro_clocks] != 7} {
  error "cts_prepare: found [llength $::hanoi_macro_clocks] SRAM clock pins, expected 7"
}
puts "cts_prepare: [llength $::hanoi_macro_clocks] SRAM clock pins taken off the tree"

# Copy the clock gates of wide groups next to their registers
source [file join [file dirname [info script]] clock_gate_split.tcl]
