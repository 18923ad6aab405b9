# ============================================================================
# ljd_top_after_route.tcl  Hold buffers on global route parasitics
# ============================================================================

# Repair slew against a tighter limit here, since run T14 ended with 4 slew
# misses on these parasitics and 58 on the extracted wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
detailed_placement
global_route -end_incremental

# The tree stage's hold pass read placement parasitics, and routed clock leaf
# nets come out longer. Pins under the margin then get buffers again, and
# only the nets that change are routed anew. Extraction took up to 11 ps of
# hold at FF past these parasitics in run T14, hence the margin.
source flow/pnr/levels/ljd_top_hold.tcl
foreach round {route-1 route-2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set count [insert_hold_buffers $round $route_hold_margin]
  global_route -end_incremental
  if {!$count} {
    break
  }
}

# Paths from the input ports count from the register mean, which moved by up
# to 20 ps from this stage to the final extraction, and they held most of
# run T18's hold misses, so they take a margin of their own and keep less
# setup
estimate_parasitics -global_routing
global_route -start_incremental
insert_hold_buffers route-ports $route_port_hold_margin [all_inputs -no_clocks] $route_port_setup_keep
global_route -end_incremental
estimate_parasitics -global_routing

# Repair setup once more after the hold buffers. In run T17 they took the
# route's setup TNS from -1.5 to -4.5 ns, with chains of up to five buffers
# at the estimate store's write data costing about 48 ps a buffer at SS,
# where the rounds allow 25. The repair keeps the hold buffers. A placement
# estimate first clears the nets that the rounds' database edits left
# marked, which a route estimate does not, and on which repair_timing
# stopped with EST-0104.
if {[sta::worst_slack -scene [lindex $repair_corners 0] -max] < 0} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
