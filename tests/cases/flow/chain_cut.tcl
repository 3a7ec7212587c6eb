# Scan chain cut in the middle

# Tie the scan input of the fifth flip-flop of chain 3 to its own output
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set stage 0} {$stage < 5} {incr stage} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    error "chain_cut: chain 3 has no direct scan input after stage $stage"
  }
  set net [[$next findITerm QN] getNet]
}
set scan_input [$next findITerm SI]
$scan_input disconnect
$scan_input connect [[$next findITerm QN] getNet]
puts "chain_cut: [$next getName] takes its own output on SI"
