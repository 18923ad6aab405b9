# ============================================================================
# detail_route.tcl  Filler cells and detailed routing
# ============================================================================

source flow/pnr/settings.tcl

set_thread_count $route_threads
read_db $results/8_groute.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# ============================================================================
# Filler cells
# ============================================================================

# Fillers go in ahead of the router, so its checks cover them
filler_placement $filler_cells
check_placement -verbose
global_connect

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -output_drc      $results/9_route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose         1

set violations [drt::detailed_route_num_drvs]

# ============================================================================
# Report
# ============================================================================

utl::teeFileBegin $results/9_route.rpt
puts [format "%-24s %10d" "router violations" $violations]
puts [format "%-24s %10d" "antenna violations" [check_antennas -report_file $results/9_route_antennas.rpt]]
report_design_area
utl::teeFileEnd

if {$violations > 0} {
  write_db $results/9_route_failed.odb
  error "detailed routing left $violations violations, listed in $results/9_route_drc.rpt"
}

write_db $results/9_route.odb
