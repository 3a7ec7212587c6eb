# Hanoi-ChEst scan flip-flops

# Swap every DFFHQN (DFFLQN) for the SDFH (SDFL) of the same drive and flavour
# Both types give QN = !D when scan_en is low, so D and QN keep their nets and the function is unchanged.
# Until the chains are stitched by placement, SI takes the flip-flop's own QN.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the scan_en port drives no net"
}

set swapped 0
set enables {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$data eq "NULL" || $clock eq "NULL" || $output eq "NULL"} {
    error "scan_swap: $name has an unconnected D, CLK or QN"
  }

  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  lappend enables [list $name [$scan_inst findITerm SE]]
  incr swapped
}

# Drive the scan enables through two levels of buffers, 32 loads each
# A net may not share its buffer's name, since the netlist would then declare one name twice.
# One net of 17,000 loads keeps the resizer busy for hours. Groups in name order keep each buffer's loads in one
# register bank, so that placement puts the buffer among them. The buffers stay dont_touch until global placement
# is done (release_scan_enable.tcl), since its buffer removal would undo the tree.
set group 32
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_R]
set leaves {}
set pins [lmap entry [lsort -index 0 $enables] {lindex $entry 1}]
for {set first 0} {$first < [llength $pins]} {incr first $group} {
  set name scan_enable_leaf_[llength $leaves]
  set net [odb::dbNet_create $block ${name}_output]
  set buffer [odb::dbInst_create $block $leaf_master $name]
  [$buffer findITerm Y] connect $net
  foreach pin [lrange $pins $first [expr {$first + $group - 1}]] {
    $pin connect $net
  }
  lappend leaves [$buffer findITerm A]
}
set trunks 0
for {set first 0} {$first < [llength $leaves]} {incr first $group} {
  set name scan_enable_trunk_$trunks
  set net [odb::dbNet_create $block ${name}_output]
  set buffer [odb::dbInst_create $block $trunk_master $name]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  foreach pin [lrange $leaves $first [expr {$first + $group - 1}]] {
    $pin connect $net
  }
  incr trunks
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
# Their nets and the port's net too: the flow times scan_en (flow.sdc), and global placement's repair would
# otherwise try to buffer them in front of the dont_touch buffers (RSZ-3006)
$scan_enable setDoNotTouch 1
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

# Check that no flip-flop without a scan twin is left
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF|DH|DL)} [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $plain] > 0} {
  error "scan_swap: [llength $plain] storage cells have no scan twin: [lrange $plain 0 9]"
}
if {$swapped == 0} {
  error "scan_swap: no DFFHQN or DFFLQN flip-flop found"
}
puts "scan_swap: $swapped flip-flops swapped for scan flip-flops"
puts "scan_swap: scan enable through $trunks trunk and [llength $leaves] leaf buffers"
