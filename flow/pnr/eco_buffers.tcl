# ============================================================================
# eco_buffers.tcl  Hold buffers on the routed database
# ============================================================================

source flow/pnr/settings.tcl
source flow/pnr/levels/ljd_top_hold.tcl

set_thread_count $route_threads
read_db $results/9_route.odb
read_repair_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# Read the extraction of a session of its own. After an extraction in this
# session the router started over on the whole top (run T16).
foreach corner $repair_corners {
  read_spef -corner $corner $results/9_eco_route.spef
}

set block [ord::get_db_block]

# ============================================================================
# Hold buffers
# ============================================================================

# Lock every placed cell, so that legalization moves only the new buffers and
# only the nets that they touch are routed again. Run T15's first probe left
# the cells free and the detailed route started over on the whole top.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set first 0
while {[$block findInst hold_pin_$first] ne "NULL"} {
  incr first
}

global_route -start_incremental
set hold_count [insert_hold_buffers eco $eco_hold_margin]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set nets [dict create]
for {set index $first} {[$block findInst hold_pin_$index] ne "NULL"} {incr index} {
  foreach iterm [[$block findInst hold_pin_$index] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

filler_placement $filler_cells
check_placement -verbose
global_connect

set violations 0
if {$hold_count} {
  detailed_route \
    -output_drc      $results/9_eco_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose         1
  set violations [drt::detailed_route_num_drvs]
}

utl::teeFileAppendBegin $results/9_eco.rpt
puts [format "\n%-24s %10d" "hold buffers added" $hold_count]
puts [format "%-24s %10d" "nets routed again" [dict size $nets]]
puts [format "%-24s %10d" "router violations" $violations]
puts [format "%-24s %10d" "antenna violations" [check_antennas -report_file $results/9_eco_antennas.rpt]]
utl::teeFileEnd

if {$violations > 0} {
  write_db $results/9_eco_failed.odb
  error "the ECO's route left $violations violations, listed in $results/9_eco_drc.rpt"
}

write_db $results/9_eco_buffers.odb
