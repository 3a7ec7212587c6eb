# Hanoi-ChEst scan chains

# Find the scan ports
if {![info exists ::env(SCAN_CHAINS)] || $::env(SCAN_CHAINS) eq ""} {
  error "scan_stitch: SCAN_CHAINS names no chain file"
}
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
set core_chains 16
set chain_count 17
foreach name {scan_en test_mode clk_core clk_ring} {
  if {[$block findBTerm $name] eq "NULL"} {
    error "scan_stitch: no port $name"
  }
}
set scan_ins {}
set scan_outs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  lappend scan_ins $scan_in
  lappend scan_outs $scan_out
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_stitch: the scan_en port drives no net"
}

# Collect the scan flip-flops
# Every register is a rising-edge SDFH after scan_swap, so any other storage cell is an error here.
set flops {}
set clock_nets [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master_name]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "scan_stitch: [$inst getName] has no clock"
    }
    lappend flops $inst
    dict lappend clock_nets [$clock getName] $inst
  } elseif {[regexp {^(DFF|SDFL|ASYNC_DFF|DHL|DLL)} $master_name]} {
    error "scan_stitch: [$inst getName] ($master_name) cannot be stitched"
  }
}
if {[llength $flops] == 0} {
  error "scan_stitch: no scan flip-flop found"
}
puts "scan_stitch: [llength $flops] scan flip-flops on [dict size $clock_nets] clock nets"

# Trace each clock net back through clock gates and buffers to its port
set domains [dict create clk_core {} clk_ring {}]
dict for {net_name members} $clock_nets {
  set net [$block findNet $net_name]
  set path $net_name
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net $path has no driver"
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "scan_stitch: clock net $path is driven by $cell, which is neither a clock gate nor a buffer"
    }
    if {$net eq "NULL" || [llength $path] > 32} {
      error "scan_stitch: clock net $path leads to no port"
    }
    lappend path [$net getName]
  }
  set port [[lindex [$net getBTerms] 0] getName]
  if {![dict exists $domains $port]} {
    error "scan_stitch: clock net $path comes from port $port, not clk_core or clk_ring"
  }
  dict set domains $port [concat [dict get $domains $port] $members]
}
set core_count [llength [dict get $domains clk_core]]
set ring_count [llength [dict get $domains clk_ring]]
puts "scan_stitch: $core_count flip-flops on clk_core, $ring_count on clk_ring"
if {$core_count < $core_chains || $ring_count == 0} {
  error "scan_stitch: too few flip-flops for the chains"
}

# Split a list of {inst x y} into parts of equal count along one coordinate
proc scan_split {flops parts axis} {
  set sorted [lsort -integer -index $axis $flops]
  set result {}
  set first 0
  for {set part 1} {$part <= $parts} {incr part} {
    set last [expr {$part * [llength $sorted] / $parts}]
    lappend result [lrange $sorted $first [expr {$last - 1}]]
    set first $last
  }
  return $result
}

# Order flip-flops by nearest neighbour from a start point
proc scan_nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign $flop -> x y
  }
  return $order
}

# Locate the flip-flops by their centres
proc scan_locate {insts} {
  set located {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $located
}

# Cut clk_core into columns and rows of equal count, in serpentine order
# The grid is chosen so that each bin comes out as close to square as the flip-flops' spread allows.
set core_flops [scan_locate [dict get $domains clk_core]]
set xs [lsort -integer [lmap flop $core_flops {lindex $flop 1}]]
set ys [lsort -integer [lmap flop $core_flops {lindex $flop 2}]]
set spread_x [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
set spread_y [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
set columns 1
set best_shape -1
foreach candidate {1 2 4 8 16} {
  set rows [expr {$core_chains / $candidate}]
  set shape [expr {abs(log((double($spread_x) / $candidate) / (double($spread_y) / $rows)))}]
  if {$best_shape < 0 || $shape < $best_shape} {
    set columns $candidate
    set best_shape $shape
  }
}
set rows [expr {$core_chains / $columns}]
set bins {}
set column_index 0
foreach column [scan_split $core_flops $columns 1] {
  set column_bins [scan_split $column $rows 2]
  if {$column_index % 2 == 1} {
    set column_bins [lreverse $column_bins]
  }
  lappend bins {*}$column_bins
  incr column_index
}
lappend bins [scan_locate [dict get $domains clk_ring]]
puts "scan_stitch: clk_core cut into $columns columns of $rows bins"

# Order each chain from the flip-flop nearest its scan_in pin
# A chain must not end on a synchronizer's first stage, whose output would then reach scan_out through logic,
# so the last flip-flop that is not one moves to the end.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [[lindex $scan_ins $chain] getFirstPinLocation] placed pin_x pin_y
  if {!$placed} {
    error "scan_stitch: scan_in\[$chain\] is not placed"
  }
  set order [scan_nearest_order [lindex $bins $chain] $pin_x $pin_y]
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [regexp {(^|[./])first_stage} [[lindex $order $last 0] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  if {$last < [llength $order] - 1} {
    set flop [lindex $order $last]
    set order [lreplace $order $last $last]
    lappend order $flop
    puts "scan_stitch: chain $chain moved [[lindex $flop 0] getName] to its end, after a synchronizer first stage"
  }
  lappend chains $order
}

# Remove a driver of scan_out that nothing else reads, and its own unread drivers
proc scan_remove_unread {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  puts "scan_stitch: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers $pin
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach pin $drivers {
        set driver [$pin getInst]
        $pin disconnect
        scan_remove_unread $driver
      }
      odb::dbNet_destroy $net
    }
  }
}

# Stitch QN to SI, and gate each chain's end with scan_en onto scan_out
# The shifted bit inverts at every stage, since the scan flip-flops have only QN. Each chain keeps to one clock,
# so none needs a lockup latch.
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
if {$gate_master eq "NULL"} {
  error "scan_stitch: no AND2x2_ASAP7_75t_R in the libraries"
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [lindex $scan_ins $chain]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_net_$chain"]
    $scan_in connect $previous
  }
  set order [lindex $chains $chain]
  foreach flop $order {
    set inst [lindex $flop 0]
    set select [$inst findITerm SI]
    $select disconnect
    $select connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  set scan_out [lindex $scan_outs $chain]
  set output [$scan_out getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "scan_out_net_$chain"]
    $scan_out connect $output
  }
  foreach pin [$output getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
      $pin disconnect
      scan_remove_unread $driver
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $output
  lassign [[lindex $order end 0] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# Walk each chain from its scan_in pin and check that every flip-flop is reached once
# The walk reads only the connections just made, so it catches a broken or crossed chain.
set reached [dict create]
set descriptions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[lindex $scan_ins $chain] getNet]
  set length 0
  set wire 0
  lassign [[lindex $scan_ins $chain] getFirstPinLocation] -> x y
  set first ""
  set last ""
  while {1} {
    set next ""
    foreach pin [$net getITerms] {
      set load [[$pin getInst] getName]
      if {[[$pin getMTerm] getName] eq "SI" || ($load eq "scan_out_gate_$chain" && [[$pin getMTerm] getName] eq "A")} {
        if {$next ne ""} {
          error "scan_stitch: net [$net getName] of chain $chain feeds more than one chain input"
        }
        set next [$pin getInst]
      }
    }
    if {$next eq ""} {
      error "scan_stitch: chain $chain breaks after [$net getName]"
    }
    set box [$next getBBox]
    set next_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set next_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
    if {[$next getName] eq "scan_out_gate_$chain"} {
      break
    }
    set name [$next getName]
    if {[dict exists $reached $name]} {
      error "scan_stitch: $name is reached twice"
    }
    dict set reached $name $chain
    if {$first eq ""} {
      set first $name
    }
    set last $name
    incr length
    lappend descriptions [list $chain $length $name [expr {$length % 2}]]
    set net [[$next findITerm QN] getNet]
  }
  lassign [[lindex $scan_outs $chain] getFirstPinLocation] -> pin_x pin_y
  set wire [expr {$wire + abs($pin_x - $x) + abs($pin_y - $y)}]
  set clock [expr {$chain < $core_chains ? "clk_core" : "clk_ring"}]
  puts [format "scan_stitch: chain %2d %s %5d flip-flops, %7.0f um, first %s, last %s" \
    $chain $clock $length [expr {double($wire) / $microns}] $first $last]
  lappend lengths $length
}
if {[dict size $reached] != [llength $flops]} {
  error "scan_stitch: [expr {[llength $flops] - [dict size $reached]}] scan flip-flops are left unstitched"
}

# Report the balance against the plan's 10%
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
puts [format "scan_stitch: lengths %d to %d, spread %.1f%% of the shortest (clk_core chains %d to %d, clk_ring %d)" \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] \
  [tcl::mathfunc::min {*}$core_lengths] [tcl::mathfunc::max {*}$core_lengths] [lindex $lengths end]]
if {$longest > 1.1 * $shortest} {
  puts "scan_stitch: the chains are not balanced within 10%: clk_ring has $ring_count flip-flops against\
    [expr {$core_count / $core_chains}] in each clk_core chain"
}

# Write the chain file
# The inversion is 1 where the flip-flop's QN shows the shifted bit inverted. The last entry's inversion is the
# chain's own, since the scan_out gate does not invert.
set file [open $::env(SCAN_CHAINS) w]
puts $file "chain position instance inversion"
foreach description $descriptions {
  puts $file [join $description " "]
}
close $file
puts "scan_stitch: [llength $descriptions] flip-flops in $chain_count chains written to $::env(SCAN_CHAINS)"

# Tie the new gates' supply pins
global_connect
