# ============================================================================
# eco_extract.tcl  Extracted timing of the routed database
# ============================================================================

source flow/pnr/settings.tcl

read_db $results/9_route.odb
read_repair_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/9_eco_route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $results/9_eco_route.spef
}

utl::teeFileBegin $results/9_eco.rpt
puts "Routed, extracted parasitics"
report_stage
puts [format "%-24s %10d" "slew violations" [sta::max_slew_violation_count]]
utl::teeFileEnd
