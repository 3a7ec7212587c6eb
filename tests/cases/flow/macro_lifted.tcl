# Upper estimate buffer lifted 2.16 um, twice the plan's gap between stacked macros

set macro [[ord::get_db_block] findInst u_estimate_output.u_estimate1.u_macro]
if {$macro eq "NULL"} {
  error "macro_lifted: u_estimate_output.u_estimate1.u_macro not found"
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + 2160}]
$macro setPlacementStatus FIRM
puts "macro_lifted: u_estimate_output.u_estimate1.u_macro moved from y $y to [expr {$y + 2160}]"
