# Hanoi-ChEst power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Row rails on M1 and M2, mesh on M8 and M9, whose straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M8 straps run along the rails, so each lies midway between two rails, narrow enough to clear the rails'
# via stacks. Over a rail, a strap would cut that rail's stacks off from M9 along its whole length.
# The offset counts to a strap's centre line: 5.265 um lies midway between two rails, 75 nm clear of the stacks'
# M8 pads on either side (run r10's 5.225 left 35 nm, 178 M8.S.1 and 90 V8.S.1-2 markers).
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 10.72 -pitch 21.6 -offset 5.265
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -starts_with GROUND

# Add M9 straps at row ends far from the pattern
# A row that ends at an SRAM halo or at the core edge is fed from one side only, so its drop grows with the square
# of the distance from its last strap. In run r10 the VSS rails west of window 1 ended 9.8 um past their last VSS
# strap and read 3.05% of drop (VDD, 4.4 um, 1.81%). Each net gets a strap within 5.4 um of every row end, as in
# the middle of a row between two straps of the pattern.
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set strap_reach 5.4
set strap_width 0.6
set strap_clearance 2.7
set strap_centres [dict create VSS {} VDD {}]
dict for {net first} {VSS 2.7 VDD 8.1} {
  for {set centre [expr {$core_x + $first}]} {$centre < [ord::dbu_to_microns [[$block getCoreArea] xMax]]} \
      {set centre [expr {$centre + 10.8}]} {
    dict lappend strap_centres $net $centre
  }
}

set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_segments [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set row_segments [lsort -unique $row_segments]

foreach segment $row_segments {
  lassign $segment west east
  foreach {end inward} [list $west 1 $east -1] {
    foreach net {VSS VDD} {
      set reach 1e9
      foreach centre [dict get $strap_centres $net] {
        if {$centre + 0.8 > $west && $centre - 0.8 < $east} {
          set reach [expr {min($reach, abs($centre - $end))}]
        }
      }
      if {$reach <= $strap_reach} {
        continue
      }
      set centre [expr {$end + $inward * 0.6}]
      set placed_centres [concat [dict get $strap_centres VSS] [dict get $strap_centres VDD]]
      foreach placed [lsort -real [expr {$inward > 0 ? "-increasing" : "-decreasing"}] $placed_centres] {
        if {abs($centre - $placed) < $strap_clearance - 0.001} {
          set centre [expr {$placed + $inward * $strap_clearance}]
        }
      }
      if {$centre - $strap_width / 2 < $west || $centre + $strap_width / 2 > $east} {
        error "pdn: no room for a $net strap at the row end $end"
      }
      dict lappend strap_centres $net $centre
      add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch 10.8 -offset [expr {$centre - $core_x}] \
        -number_of_straps 1 -nets $net
      puts [format "pdn: %s strap added at %.3f um, %.1f um from the row end at %.3f um" $net $centre \
        [expr {abs($centre - $end)}] $end]
    }
  }
}

# Via stacks from the mesh to the rails
# Two cut columns a stack keep the stacks narrow, so they block few M3 to M7 tracks; the cut pitch of 0.114 um
# keeps V6 and V8 arrays apart as the rule deck wants (pdngen's default stands 34 nm apart).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4, reached by via stacks from the M9 straps that cross them
define_pdn_grid -macro -name sram -cells {fakeram_256x128 fakeram_256x64} -orient {R0 MY} \
  -halo {2.16 2.16 2.16 2.16} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}
