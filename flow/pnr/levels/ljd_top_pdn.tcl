# ============================================================================
# ljd_top_pdn.tcl  Top grid from M1 to the M9 bump straps
# ============================================================================

# The M9 straps are the top's supply pins, where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_width   0.544
set strap_spacing 0.512
set strap_pitch   10.8
set strap_offset  2.0
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 12.0 -offset 4.0

# ============================================================================
# Straps at row ends
# ============================================================================

# Give each row end beside a memory halo its own M7 pair when the nearest
# strap of either rail stops more than a quarter pitch short of it. Such an
# end is fed from one side only, and the clock buffers at the east end of a
# bank channel dropped 2.3% on VSS through 10 um of M2 rail (run T14).
#
# Count a strap only where its whole width lies over the row. pdngen drops
# most stacks of a strap that overhangs the row end, and the VDD strap 0.09 um
# past the east end of the bank 0 channel had stacks on 33 of its 155 rails
# there, so a repeater at that end dropped 1.91% (run T24).
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_box   [$block getCoreArea]
set core_left  [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]

set straps {}
for {set x [expr {$core_left + $strap_offset}]} {$x < $core_right} {set x [expr {$x + $strap_pitch}]} {
  lappend straps [list VSS $x] [list VDD [expr {$x + $strap_width + $strap_spacing}]]
}

proc strap_reach {centre segment_left segment_right side} {
  global strap_width
  set left  [expr {max($centre - $strap_width / 2, $segment_left)}]
  set right [expr {min($centre + $strap_width / 2, $segment_right)}]
  if {$right - $left < $strap_width - 0.001} {
    return 1e6
  }
  if {$side eq "east"} {
    return [expr {$segment_right - $right}]
  }
  return [expr {$left - $segment_left}]
}

proc pair_is_clear {pair_left} {
  global straps strap_width strap_spacing
  set pair_right [expr {$pair_left + 2 * $strap_width + $strap_spacing}]
  foreach strap $straps {
    set centre [lindex $strap 1]
    if {$centre + $strap_width / 2 + $strap_spacing > $pair_left && $centre - $strap_width / 2 - $strap_spacing < $pair_right} {
      return 0
    }
  }
  return 1
}

set row_ends {}
foreach row [$block getRows] {
  set box   [$row getBBox]
  set left  [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {$right < $core_right - 0.01} {
    dict set row_ends east-[format %.3f $right] [list east $left $right]
  }
  if {$left > $core_left + 0.01} {
    dict set row_ends west-[format %.3f $left] [list west $left $right]
  }
}

set end_reach     [expr {$strap_pitch / 4}]
set end_clearance 0.3
set pair_width    [expr {2 * $strap_width + $strap_spacing}]
set end_pairs     {}
dict for {end spec} $row_ends {
  lassign $spec side left right
  set reach [dict create VSS 1e6 VDD 1e6]
  foreach strap $straps {
    lassign $strap net centre
    dict set reach $net [expr {min([dict get $reach $net], [strap_reach $centre $left $right $side])}]
  }
  if {max([dict get $reach VSS], [dict get $reach VDD]) <= $end_reach} {
    continue
  }

  # Step inwards from the end until the pair clears every strap
  if {$side eq "east"} {
    set pair_left [expr {$right - $end_clearance - $pair_width}]
    set step      -0.064
  } else {
    set pair_left [expr {$left + $end_clearance}]
    set step      0.064
  }
  while {![pair_is_clear $pair_left]} {
    set pair_left [expr {$pair_left + $step}]
  }

  # Leave out a pair that the straps push beyond reach of the end
  if {$side eq "east"} {
    set gap [expr {$right - $pair_left - $pair_width}]
  } else {
    set gap [expr {$pair_left - $left}]
  }
  if {$gap > $end_reach} {
    puts [format "Row end %s: no strap pair, the nearest clear place is %.3f um inside" $end $gap]
    continue
  }
  set ground [expr {$pair_left + $strap_width / 2}]
  lappend straps [list VSS $ground] [list VDD [expr {$ground + $strap_width + $strap_spacing}]]
  lappend end_pairs [expr {$ground - $core_left}]
  puts [format "Row end %s: strap pair at %.3f um" $end $ground]
}
foreach offset $end_pairs {
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $offset -number_of_straps 1 -starts_with GROUND
}

# ============================================================================
# Bump straps
# ============================================================================

# Two M9 straps of each rail lie under a column of bumps, both rails under
# every bump so that VDD and VSS bumps can alternate along the column, and a
# bump feeds both straps of its rail. The deck allows M9 2 um wide at most,
# and the M9 straps drew 43% of the worst VSS drop of run T18 at 1.6 um, one
# a rail. Strap centres lie 1.5 and 4.5 um either side of the column.
set top_width    [expr {[[$block getDieArea] dx] / double($dbu)}]
set top_height   [expr {[[$block getDieArea] dy] / double($dbu)}]
set bump_columns [expr {int(($top_width - $bump_pitch / 2) / $bump_pitch) + 1}]
set bump_rows    [expr {int(($top_height - $bump_pitch / 2) / $bump_pitch) + 1}]
set bump_left    [expr {($top_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_bottom  [expr {($top_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set bump_straps  {VDD -4.5 VDD -1.5 VSS 1.5 VSS 4.5}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $bump_pitch -nets {VDD VDD VSS VSS} \
  -offset [expr {$bump_left - 4.5 - $core_margin}]

# Each M2 to M7 stack takes one cut on every via layer. Arrays across the
# strap's width drew M3 and M5 pads 0.5 um long across the signal tracks,
# where each detailed route of runs T16 to T18 left one M3 spacing violation
# and peaked at 47.7 GB, and split V6 cuts joined their M6 pads into bent
# shapes (M6.AUX.3). One cut a layer adds about 55 ohm to a stack.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -max_columns 1
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs carry their own M5 and M6 straps up to the M7 straps. The M5 offset
# of half a pitch keeps the outer strap off the ends of the M4 pins, where
# no via fits. V6 arrays at the default cut pitch break the deck's V6 spacing.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -orient {R0 MY} \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.08

# Slices join their M6 pins from the top's M7 straps
define_pdn_grid -name slice -macro -cells ljd_slice -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.08

# The platform gives M8 and M9 no resistance, which stops drop analysis
# (PSM-0021), so they take the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
