# ============================================================================
# finish.tcl  Final checks, database, DEF and extracted timing
# ============================================================================

source flow/pnr/settings.tcl

# Both levels finish from their slew and hold ECO
read_db $results/9_eco.odb
read_repair_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Checks
# ============================================================================

global_connect

utl::teeFileBegin $results/final.rpt
check_placement -verbose
puts [format "%-24s %10d" "antenna violations" [check_antennas -report_file $results/final_antennas.rpt]]
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
utl::teeFileEnd

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db  $results/final.odb
write_def $results/final.def

# Netlist for the own gate-level simulations, without taps, fill and decaps
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    lappend physical_only [$master getName]
  }
}
set physical_only [lsort -unique $physical_only]
write_verilog -remove_cells $physical_only $results/final.v

# ============================================================================
# Extracted timing
# ============================================================================

# ASAP7 has one set of extraction rules, read into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $results/final.spef
}

utl::teeFileAppendBegin $results/final.rpt
puts "\nExtracted parasitics"
report_stage
puts [format "%-24s %10d" "slew violations" [sta::max_slew_violation_count]]
puts [format "%-24s %10d" "capacitance violations" [sta::max_capacitance_violation_count]]
foreach clock [all_clocks] {
  foreach corner $repair_corners {
    puts [format "\nClock %s at %s, mean register arrival %.1f ps" [get_name $clock] $corner \
      [mean_clock_arrival [get_name $clock] $corner]]
    report_clock_latency -clocks $clock -scenes $corner
  }
}
report_checks -path_delay max -scenes [lindex $repair_corners 0] -format full_clock_expanded
report_checks -path_delay min -scenes [lindex $repair_corners end] -format full_clock_expanded
utl::teeFileEnd

# ============================================================================
# Picture
# ============================================================================

save_image -resolution 0.16 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $results/final.png
