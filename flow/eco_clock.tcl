# Hanoi-ChEst clock corrections on the routed database, ahead of repair
# Sourced by eco.tcl when ECO_CLOCK names rules, after the extracted parasitics are read and before any estimate.
# ECO_CLOCK is 0 (none), 1 (leaves, gates and registers) or a comma-separated list of the rules leaves, gates, groups
# and registers. Every rule reads the extracted timing. The nets that the rules change are then timed on estimates
# from global routes until the round routes and extracts them (see the end); every other net keeps its extracted
# parasitics. Each change goes to the stage's report as one line.
#
# Run r19e, the first whole sign-off run with every check but three passing, left these misses, each traced to the
# tree (runs/r19_scan_branches_local_gates.rst):
# - setup -24.2 ps between two copies of the estimate output's rotation gate: the fourth copy hung on a leaf net and
#   its registers arrived 100 ps after those of its siblings (rule 2, gates);
# - clock slew of 120 ps at TT on 26 register clock pins: the coefficient path's gate copies and their leaf buffers
#   stand east of window SRAM 2, their registers west of it, so each leaf net crosses the macro (rule 1, leaves);
# - three port registers (the ends of scan chains 8 and 9) 46 to 82 ps after the mean arrival (rule 4, registers).
# Run r24 left whole groups of port registers outside the window: ten leaf buffers of the estimate output 61 to 68 ps
# early and the pass-through bus's first gate copy 42 to 47 ps late (rule 3, groups).

source [file join [file dirname [info script]] clock_procs.tcl]

if {$::env(ECO_CLOCK) eq "1"} {
  set clock_rules {leaves gates registers}
} else {
  set clock_rules [split $::env(ECO_CLOCK) ,]
}
foreach rule $clock_rules {
  if {$rule ni {leaves gates groups registers}} {
    error "eco_clock: ECO_CLOCK names '$rule', not leaves, gates, groups or registers"
  }
}
set clock_wire_cost 0.4
# Tree nets without loads are left out. Such a leaf buffer, left by earlier re-hangs, has neither wire nor global
# route in the routed database, so a gate copy hung on it is timed with no wire until the round routes it: in run
# r22, lane 0's gate copies part5, part6 and part9 went onto clknet_leaf_7_clk_core and clknet_leaf_60_clk_core so,
# and the hold repair then left one of their scan inputs at -74.0 ps at FF.
proc loaded_tree_nets {block} {
  set nets {}
  foreach entry [ungated_tree_nets $block] {
    if {[llength [[lindex $entry 0] getITerms]] > 1} {
      lappend nets $entry
    }
  }
  return $nets
}

set clock_units [$block getDbUnitsPerMicron]
set clock_edited {}
set clock_changes 0
set clock_moved_cells {}

proc clock_report {text} {
  global report round clock_changes
  if {[string match *_moved* $text]} {
    incr clock_changes
  }
  puts $report "round $round $text"
  flush $report
  puts "eco: round $round $text"
}

proc clock_note_inst {inst} {
  global clock_edited
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend clock_edited [$net getName]
    }
  }
}

proc clock_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers below a clock net, through buffers
proc clock_registers {net} {
  set registers {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Worst setup slack over the named pins of one register, or start when none is lower, in the SDC's unit (ps)
proc worst_pin_slack {name pin_names start} {
  foreach pin_name $pin_names {
    set pin [sta::find_pin $name/$pin_name]
    if {$pin ne "NULL" && $pin ne ""} {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && abs($value) < 1e5} {
        set start [expr {min($start, $value)}]
      }
    }
  }
  return $start
}

# Worst slack of the registers' inputs (capture) and outputs (launch), at any corner, in the SDC's unit (ps)
proc clock_slacks {registers} {
  set capture 1e6
  set launch 1e6
  foreach inst $registers {
    set capture [worst_pin_slack [$inst getName] {D SI} $capture]
    set launch [worst_pin_slack [$inst getName] {QN Q} $launch]
  }
  return [list $capture $launch]
}

# Rule 1: a leaf buffer whose loads lie close together moves to their centre, when its register clock pins exceed
# ECO_CLOCK_SLEW at the slow corner
# A clock pin's slew behind a BUFx12 is set by its wire, so the corners read about alike. Sign-off holds clock pins
# to 60 ps at TT. On run r19e the flow's extraction read some pins lower than sign-off did (a lane gate's leaf net
# across window SRAM 2: 67 to 69 ps at sign-off, under 50 ps here), so a wire across a macro used to count as well.
# On run r26 the two agree: the only leaf net over 50 ps at SS in the flow's extraction (95.6 ps, lane 0's
# clknet_2_2__leaf_gen_lane[0].u_filter_lane/lane_clock_part10, round window SRAM 2) is the only one that sign-off
# reads over 60 ps at TT (91.8 ps), while the macro test picked eleven more leaf buffers at 24 to 40 ps, whose new
# wires would be drawn for no gain (run r23's moved coefficient path leaf took a routed detour and lost 107 ps of
# hold). The slew alone decides now.
# Only leaf buffers move: a branch buffer's loads are spread by design.
if {"leaves" in $clock_rules} {
  set clock_slew_limit $::env(ECO_CLOCK_SLEW)
  set clock_spread [expr {40 * $clock_units}]
  set clock_offset [expr {10 * $clock_units}]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    set xs {}
    set ys {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      # The tree builder's dummy loads (clkload*) add load to balance the leaf's delay: they stay beside the buffer
      # and move with it, and do not count towards the registers' centre. Run r26's lane 0 leaf net
      # clknet_2_2__leaf_gen_lane[0].u_filter_lane/lane_clock_part10 drove a dummy beside its buffer west of window
      # SRAM 2 and seven registers east of it, 91.8 ps at TT at sign-off: counted with the registers, the dummy drew
      # the centre 3 um back towards the macro.
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
        continue
      }
      if {[$load findITerm CLK] eq "NULL" || [string match ICG* [[$load getMaster] getName]]} {
        set leaf 0
        break
      }
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
      set slew [get_property [sta::find_pin [$load getName]/CLK] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {!$leaf || [llength $xs] == 0} {
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]}]
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [clock_centre $inst] x y
    set offset [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$spread > $clock_spread || $offset <= $clock_offset
        || $worst <= $clock_slew_limit} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend clock_moved_cells [$inst getName]
    clock_note_inst $inst
    foreach dummy $dummies {
      set dummy_master [$dummy getMaster]
      $dummy setLocation [expr {$cx - [$dummy_master getWidth] / 2}] [expr {$cy - [$dummy_master getHeight] / 2}]
      $dummy setPlacementStatus PLACED
      lappend clock_moved_cells [$dummy getName]
      clock_note_inst $dummy
    }
    clock_report [format "clock_moved %s slew_ps %.1f from %.1f,%.1f to %.1f,%.1f" [$inst getName] $worst \
      [expr {$x / double($clock_units)}] [expr {$y / double($clock_units)}] [expr {$cx / double($clock_units)}] \
      [expr {$cy / double($clock_units)}]]
  }

  # Legalize the moved buffers now, every other cell locked
  # A centre can fall on an SRAM (a lane gate's leaf buffer whose registers lie on both sides of window SRAM 2); left
  # there, its pins sat under the macro's blockage, and the first repair's global routing stopped with GRT-0232
  # ("Routing congestion too high").
  if {$clock_changes > 0} {
    set clock_locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $clock_moved_cells [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend clock_locked $inst
      }
    }
    detailed_placement
    foreach inst $clock_locked {
      $inst setPlacementStatus PLACED
    }
  }
  step_done clock_leaves
}

# Rule 2: a clock gate copy whose registers launch or capture a failing path, while their other side has slack to
# spare, hangs on the ungated tree net that brings the failing side to the setup margin
# The gate copies of one enable were hung on tree nets from placement estimates (flow/clock_balance.tcl); on the
# routed block a copy that arrives late against its siblings starves the paths it launches. The shift moves the
# slack from the side that has it to the side that lacks it; hold repair follows in the round. A first trial that
# also shifted copies with slack under the margin but above zero moved one by 96 ps.
if {"gates" in $clock_rules} {
  set clock_margin $::env(ECO_SETUP_MARGIN)
  set clock_reach [expr {40 * $clock_units}]
  set tree_nets [loaded_tree_nets $block]
  set clock_gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      set registers [clock_registers [[$inst findITerm GCLK] getNet]]
      if {[llength $registers] == 0} {
        continue
      }
      lassign [clock_slacks $registers] capture launch
      if {min($capture, $launch) < 0 && abs($capture - $launch) > 2 * $clock_margin} {
        lappend clock_gates [list $inst [expr {min($capture, $launch)}] $registers]
      }
    }
  }
  # Worst first; each copy's slacks are read again after the moves before it
  foreach entry [lsort -real -index 1 $clock_gates] {
    lassign $entry inst worst registers
    lassign [clock_slacks $registers] capture launch
    if {min($capture, $launch) >= 0 || abs($capture - $launch) <= 2 * $clock_margin} {
      clock_report [format "clock_gate_kept %s capture_ps %.1f launch_ps %.1f" [$inst getName] $capture $launch]
      continue
    }
    set pin [$inst findITerm CLK]
    set now [arrival [$inst getName]/CLK]
    # Later when capture lacks slack, earlier when launch does: by what brings the missing side to the margin, and at
    # most by half the difference
    set shift [expr {min(abs($launch - $capture) / 2.0, $clock_margin - min($capture, $launch))}]
    if {$launch < $capture} {
      set shift [expr {-$shift}]
    }
    set need [expr {$now + $shift}]
    lassign [pin_centre $pin] x y
    lassign [best_tree_net $tree_nets $x $y $need $clock_reach $clock_wire_cost] net net_arrival distance
    if {$net eq "" || $net eq [$pin getNet]} {
      clock_report [format "clock_gate_kept %s capture_ps %.1f launch_ps %.1f" [$inst getName] $capture $launch]
      continue
    }
    set estimate [expr {$net_arrival + $clock_wire_cost * $distance / double($clock_units)}]
    if {abs($estimate - $need) > abs($now - $need) - 10.0} {
      clock_report [format "clock_gate_kept %s capture_ps %.1f launch_ps %.1f" [$inst getName] $capture $launch]
      continue
    }
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    lappend clock_edited [$old getName] [$net getName]
    clock_report [format "clock_gate_moved %s capture_ps %.1f launch_ps %.1f from %s to %s arrival_ps %.1f to %.1f" \
      [$inst getName] $capture $launch [$old getName] [$net getName] $now [arrival [$inst getName]/CLK]]
  }

  step_done clock_gates
}

# Port registers and the mean register arrival, for rules 3 and 4
# Sign-off holds registers on port paths to 5% of the period about the mean register arrival.
if {"groups" in $clock_rules || "registers" in $clock_rules} {
  set port_window [expr {max(0.05 * [get_property [get_clocks clk_core] period], 30.0)}]
  set port_aim $port_window
  set port_reach [expr {40 * $clock_units}]
  # The test controls are left out: sign-off's functional mode holds them low, and scan_en reaches every scan flip-flop
  # Every register that an input reaches or that reaches an output through logic, as the sign-off run counts them
  # A chain's last register reaches its scan output through the test-mode gate, though the worst path to that output
  # starts at test_mode: a first trial that took the registers from each output's worst path (as
  # flow/clock_port_balance.tcl does) missed scan chain 8's last register, 61 ps after the mean on run r19e.
  proc port_cone {net direction} {
    set found {}
    set seen [dict create]
    set todo [list $net]
    while {[llength $todo] > 0 && [dict size $seen] < 5000} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        set register [expr {[$inst findITerm CLK] ne "NULL"}]
        if {$direction eq "out" && [$iterm isInputSignal]} {
          if {$register} {
            lappend found $inst
          } else {
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal]} {
                lappend todo [$other getNet]
              }
            }
          }
        } elseif {$direction eq "in" && [$iterm isOutputSignal]} {
          if {$register} {
            lappend found $inst
          } else {
            foreach other [$inst getITerms] {
              if {[$other isInputSignal]} {
                lappend todo [$other getNet]
              }
            }
          }
        }
      }
    }
    return $found
  }
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk_core clk_ring scan_en test_mode}} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
    foreach inst [port_cone [$bterm getNet] $direction] {
      dict set port_registers [string map {\\ ""} [$inst getName]] 1
    }
  }
  if {[dict size $port_registers] == 0} {
    error "eco_clock: no port register found"
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$total / $count}]
}

# Clock nets below the given clock gates (or below no gate: "port:clk_core"), with their drivers' arrivals: the
# gates' own outputs and every buffered net under them
proc clock_nets_below {block gates} {
  set nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [$inst getName] in $gates} {
      set pin GCLK
    } elseif {[string match clkbuf_* [$inst getName]] && [string match BUF* $master]} {
      set pin Y
    } else {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [gate_above $net] ni $gates} {
      continue
    }
    lassign [clock_centre $inst] x y
    lappend nets [list $net [arrival [$inst getName]/$pin] $x $y]
  }
  return $nets
}

proc clock_same_gate {inst} {
  set block [ord::get_db_block]
  set gate [gate_of $inst]
  if {![string match port:* $gate]} {
    set gate_inst [$block findInst $gate]
    set base [regsub {_part[0-9]+$} $gate ""]
    set enable [[$gate_inst findITerm ENA] getNet]
    set test [[$gate_inst findITerm SE] getNet]
    set gates {}
    foreach other [$block getInsts] {
      set name [$other getName]
      if {[string match ICG* [[$other getMaster] getName]] && [regsub {_part[0-9]+$} $name ""] eq $base
          && [[$other findITerm ENA] getNet] eq $enable && [[$other findITerm SE] getNet] eq $test} {
        lappend gates $name
      }
    }
    return $gates
  }
  return [list $gate]
}

# Rule 3: a group of port registers off the window's centre moves as a whole, by its clock gate or its leaf buffer
# A clock gate on the ungated tree, or an ungated leaf buffer, whose registers are mostly port registers and whose
# port registers arrive on average more than half the window from the mean, hangs on the ungated tree net that
# brings that average nearest the mean, at 0.4 ps for each micron of wire to it. On run r24 the tree's port balancing
# had hung ten of the estimate output's leaf buffers on two leaf nets from figures that the SRAM clock pins, still on
# the tree then, had slowed; extracted, their registers arrived 61 to 68 ps before the mean. Moving each register
# alone (rule 4) would load many leaf nets. Each input hung on a net here counts 3 ps more on that net for the next
# choice, since the arrivals are read once, before any move. Gates go first; a leaf buffer under a gate stays.
set group_moved [dict create]
if {"groups" in $clock_rules} {
  set group_tolerance [expr {$port_window / 2.0}]
  set group_reach [expr {40 * $clock_units}]
  set group_load_cost 3.0
  set group_nets [loaded_tree_nets $block]
  set group_added [dict create]
  set group_candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
      set output [[$inst findITerm GCLK] getNet]
      set kind gate
    } elseif {[string match clkbuf_* [$inst getName]] && [string match BUF* $master]} {
      set input [$inst findITerm A]
      set output [[$inst findITerm Y] getNet]
      set kind leaf
    } else {
      continue
    }
    if {[$input getNet] eq "NULL" || $output eq "NULL" || [gate_above [$input getNet]] ne "port:clk_core"} {
      continue
    }
    if {$kind eq "leaf"} {
      # A leaf buffer drives registers only (and the tree builder's dummy loads)
      set registers {}
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match clkload* [$load getName]]} {
          continue
        }
        if {[$load findITerm CLK] eq "NULL" || [string match ICG* [[$load getMaster] getName]]} {
          set registers {}
          break
        }
        lappend registers $load
      }
    } else {
      set registers [clock_registers $output]
    }
    if {[llength $registers] == 0} {
      continue
    }
    set arrivals {}
    foreach register $registers {
      if {[dict exists $port_registers [string map {\\ ""} [$register getName]]]} {
        lappend arrivals [get_property [sta::find_pin [$register getName]/CLK] arrival_max_rise]
      }
    }
    if {2 * [llength $arrivals] < [llength $registers]} {
      continue
    }
    set deviation [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    if {abs($deviation) <= $group_tolerance} {
      continue
    }
    lappend group_candidates [list $inst $kind $input $deviation $registers]
  }
  foreach entry [lsort -index 1 $group_candidates] {
    lassign $entry inst kind input deviation registers
    set name [$inst getName]
    if {$kind eq "leaf" && [gate_above [$input getNet]] ne "port:clk_core"} {
      continue
    }
    set skip 0
    foreach register $registers {
      if {[dict exists $group_moved [$register getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set pin_name [expr {$kind eq "gate" ? "CLK" : "A"}]
    set now [arrival $name/$pin_name]
    set need [expr {$now - $deviation}]
    set candidates {}
    foreach candidate $group_nets {
      lassign $candidate net net_arrival x y
      if {$net eq [$input getNet]} {
        continue
      }
      if {[dict exists $group_added [$net getName]]} {
        set net_arrival [expr {$net_arrival + $group_load_cost * [dict get $group_added [$net getName]]}]
      }
      lappend candidates [list $net $net_arrival $x $y]
    }
    lassign [pin_centre $input] x y
    lassign [best_tree_net $candidates $x $y $need $group_reach $clock_wire_cost] net net_arrival distance
    if {$net eq ""} {
      clock_report [format "clock_group_kept %s %s registers %d deviation_ps %+.1f no net in reach" $kind $name \
        [llength $registers] $deviation]
      continue
    }
    set estimate [expr {$net_arrival + $clock_wire_cost * $distance / double($clock_units)}]
    if {abs($estimate - $need) >= abs($deviation) - 10.0} {
      clock_report [format "clock_group_kept %s %s registers %d deviation_ps %+.1f best %s predicted_ps %+.1f" \
        $kind $name [llength $registers] $deviation [$net getName] [expr {$estimate - $need}]]
      continue
    }
    set old [$input getNet]
    $input disconnect
    $input connect $net
    dict incr group_added [$net getName]
    lappend clock_edited [$old getName] [$net getName]
    foreach register $registers {
      dict set group_moved [$register getName] 1
    }
    set text "clock_group_moved %s %s registers %d deviation_ps %+.1f from %s to %s"
    append text " input_ps %.1f need_ps %.1f predicted_ps %+.1f"
    clock_report [format $text \
      $kind $name [llength $registers] $deviation [$old getName] [$net getName] $now $need [expr {$estimate - $need}]]
  }
  step_done clock_groups
}

# Rule 4: a port register outside the sign-off window hangs on the net of its own clock (a gate's output or any
# buffered net under it) that brings it nearest the mean arrival
# A gated register may move only to a copy of its own gate with the same enable and test enable, so that its clock
# stays the same function; an ungated one to an ungated leaf net. Registers whose group rule 3 moved are left out:
# their arrivals read here are those from before the move.
if {"registers" in $clock_rules} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $port_registers [string map {\\ ""} $name]] || [$inst findITerm CLK] eq "NULL"
        || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[gate_of $inst] eq "port:clk_ring" || [gate_of $inst] eq ""} {
      continue
    }
    if {[dict exists $group_moved $name]} {
      continue
    }
    set now [get_property [sta::find_pin $name/CLK] arrival_max_rise]
    if {![string is double -strict $now] || abs($now - $mean) <= $port_aim} {
      continue
    }
    set pin [$inst findITerm CLK]
    lassign [pin_centre $pin] x y
    set candidates [clock_nets_below $block [clock_same_gate $inst]]
    lassign [best_tree_net $candidates $x $y $mean $port_reach $clock_wire_cost] net net_arrival distance
    set estimate [expr {$net eq "" ? $now : $net_arrival + $clock_wire_cost * $distance / double($clock_units)}]
    if {$net eq "" || $net eq [$pin getNet] || abs($estimate - $mean) >= abs($now - $mean) - 5.0} {
      clock_report [format "clock_register_kept %s arrival_ps %.1f mean_ps %.1f" $name $now $mean]
      continue
    }
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    lappend clock_edited [$old getName] [$net getName]
    clock_report [format "clock_register_moved %s from %s to %s arrival_ps %.1f to %.1f mean_ps %.1f" $name \
      [$old getName] [$net getName] $now [get_property [sta::find_pin $name/CLK] arrival_max_rise] $mean]
  }
}
puts $report [format "round %d clock_changes %d" $round $clock_changes]
flush $report

# eco.tcl then estimates every net from its global route and reads the input's parasitics again with the changed
# nets' estimates in place of their extracted wires (flow/spef_drop.py), until the round routes them. Those estimates
# come from the nets' old global routes, which miss a re-hung pin (EST-0026) and reach a moved buffer's old place:
# routing the changed nets globally here first (global_route -end_incremental, then -start_incremental) left the
# router's incremental state without the routes of other nets, and the next repair stopped with RSZ-0074 on a signal
# net ("found route to 1 pins, expected 5"); run r21's probe session, with the routes loaded before the changes,
# stopped the same way ("found route to 2 pins").
if {$clock_changes > 0} {
  set clock_names_file $::env(OBJECTS_DIR)/$::env(ECO_OUTPUT)_clock_nets.txt
  set stream [open $clock_names_file w]
  foreach name [lsort -unique $clock_edited] {
    puts $stream [string map {\\ ""} $name]
  }
  close $stream
}
