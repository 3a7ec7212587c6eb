# Hanoi-ChEst scan input branches
# Sourced by post_cts.tcl ahead of timing repair.

# Give each scan input that needs hold repair a buffer of its own
# A flip-flop's QN drives both the next stage's logic and the next flip-flop's scan input. Hold repair put its
# buffers on that shared net, so the functional path took their delay: in run r17 two BUFx2 hold buffers ahead of a
# functional load cost the worst setup path 195 ps at global routing. A scan input whose hold slack at FF is below
# the flow's margin, on a net that also drives other loads, moves behind a buffer of its own next to it; hold repair
# then delays that branch alone. On run r18's tree, 3,925 scan inputs got a branch; the tree stage's repair then
# added 7,723 hold buffers against 11,504 without them, and global routes before repair gave hold -75.1 ps (total
# -8.4 ns) against -120.5 ps (-24.4 ns), setup -279.0 ps against -309.0 ps.
set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$branch_master eq "NULL"} {
  error "scan_branch: no BUFx2_ASAP7_75t_R"
}
set branch_limit $::env(HOLD_SLACK_MARGIN)
set branched 0
set shared 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $si} {
      incr others
    }
  }
  if {$others == 0} {
    continue
  }
  incr shared
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  if {![string is double -strict $slack] || $slack >= $branch_limit} {
    continue
  }
  set name scan_branch_$branched
  set buffer [odb::dbInst_create $block $branch_master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $si disconnect
  $si connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr branched
}
global_connect
estimate_parasitics -placement
puts "scan_branch: $branched of $shared scan inputs on shared nets given a branch buffer"
