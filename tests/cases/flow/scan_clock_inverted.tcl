# Scan flip-flop clocked through an inverter

# Invert the clock of the first scan flip-flop found
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "scan_clock_inverted: no scan flip-flop found"
}
set clock_pin [$flop findITerm CLK]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_case_clock_inverter]
set inverted [odb::dbNet_create $block scan_case_inverted_clock]
[$inverter findITerm A] connect [$clock_pin getNet]
[$inverter findITerm Y] connect $inverted
$clock_pin connect $inverted
lassign [$flop getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
puts "scan_clock_inverted: [$flop getName] clocked through scan_case_clock_inverter"
