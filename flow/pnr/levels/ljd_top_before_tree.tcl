# ============================================================================
# ljd_top_before_tree.tcl  Slice root gates moved beside the slices
# ============================================================================

# At the top, each slice's root clock gate drives that slice's clock pin
# alone. The gate moves beside the pin, so the slice clock leaves the top's
# tree there and its wire to the slice is short.
#
# The gate's enable register stays among the core registers. Moved beside
# the gate, it hung alone on the ungated tree up to 131 ps after the
# register mean at SS. The gate's clock runs about 300 ps ahead of the
# register mean, and the long enable wire still kept 127 ps of setup at SS
# on the tree stage's estimate.
set slices [get_cells -hierarchical -filter "ref_name == ljd_slice"]
foreach pin [get_pins -of_objects $slices -filter is_clock] {
  set iterm  [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate   [$driver getInst]
  set height [[$gate getMaster] getHeight]
  lassign [$iterm getAvgXY] found x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y + $height}]
  $gate setPlacementStatus PLACED
  puts "Moved [$gate getName] beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
detailed_placement
