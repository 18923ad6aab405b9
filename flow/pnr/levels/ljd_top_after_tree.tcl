# ============================================================================
# ljd_top_after_tree.tcl  Tree repeaters and delay chains of the top
# ============================================================================

# The tree builder treats each clock gate as a macro sink. It delays the
# ungated registers by a chain of buffers to meet the slices' insertion, but
# leaves the gates on the early macro tree, so gated registers ran up to
# 190 ps ahead of the ungated ones (run T12). Each early gate gets a chain of
# tree buffers beside its clock pin, one buffer for each stage delay that its
# registers run ahead of the mean arrival of the ungated registers of its root.
set block [ord::get_db_block]

# ============================================================================
# Tree levels
# ============================================================================

# The tree builder leaves the level buffers of each tree within a few tens of
# microns of its root, so a leaf far from the root hangs on a long repeated
# wire and a leaf near it on a short one. The ungated core_clock_regs
# registers spread over 184.7 ps at SS in run T30. Each level buffer moves
# to the centre of its loads, deepest level first, before the repeaters
# below are placed. Each leaf's path then runs out along shared branches.
set level_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_([1-9][0-9]*)_} [$inst getName] -> depth]
      && [[$inst getMaster] getName] eq $cts_buffer} {
    dict lappend level_buffers $depth $inst
  }
}
set moved 0
foreach depth [lsort -integer -decreasing [dict keys $level_buffers]] {
  foreach inst [dict get $level_buffers $depth] {
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} {
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    incr moved
  }
}
puts "Moved $moved level buffers to their loads' centres"
detailed_placement

# ============================================================================
# Long tree nets
# ============================================================================

# Each copy of a split leaf buffer hangs on the leaf's parent net, and those
# nets spanned up to 234 um with up to 257 ps of slew at tree buffer inputs
# at TT in run T20. Repeaters on every clock net past clock_wire_length also
# take the wire share out of the insertion, which runs at one speed in every
# corner and shifted registers against the mean from SS to FF.
set clock_wire_length 60
set existing {}
foreach inst [$block getInsts] {
  dict set existing $inst 1
}
repair_clock_nets -max_wire_length $clock_wire_length

# Give the repeaters the tree buffer's master, since the walks of the gate
# chains and the SRAM branches pass tree buffers alone. With the repeaters'
# own masters, 5 gates got a chain against 55 in run T23, and the SRAM
# branches tapped the root of their subtree, with up to 14 delay buffers at
# a memory's clock pin.
set tree_master [[ord::get_db] findMaster $cts_buffer]
set repeaters   0
foreach inst [$block getInsts] {
  if {![dict exists $existing $inst]} {
    $inst swapMaster $tree_master
    incr repeaters
  }
}
puts "Put $repeaters repeaters on clock nets over $clock_wire_length um"
detailed_placement
estimate_parasitics -placement

# Latest arrival at a pin, over clocks and corners
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Walk up the clock buffers from a clock pin to the first clock gate, or to
# the net where the buffers end
proc tree_source {iterm} {
  global cts_buffer
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list net $net]
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return [list gate [$driver getInst]]
    }
    if {[$master getName] ne $cts_buffer} {
      return [list net $net]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# ============================================================================
# Registers of each gate and root
# ============================================================================

# Each source, a clock gate or the net where a tree starts, has the registers
# that it clocks without a further gate
proc collect_sinks {} {
  global sinks parents
  set sinks   {}
  set parents {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [tree_source $iterm] kind source
    dict lappend sinks $source $iterm
    while {$kind eq "gate" && ![dict exists $parents $source]} {
      lassign [tree_source [$source findITerm CLK]] kind parent
      dict set parents $source $parent
      set source $parent
    }
  }
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Gates in order of depth below their root, so that a gate's chain is in
# place before the gates inside its subtree are measured
collect_sinks
set depths {}
foreach gate [dict keys $parents] {
  set depth  1
  set source [dict get $parents $gate]
  while {[dict exists $parents $source]} {
    incr depth
    set source [dict get $parents $source]
  }
  dict lappend depths $depth [list $gate $source]
}

# Arrivals are taken in functional mode, where the clock multiplexers pass
# clk and ring_clk alone
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ============================================================================
# Delay chains
# ============================================================================

# One tree buffer driving the next beside it takes about 17 ps at SS, as in
# the builder's own delay chains
set stage_delay 17.0
set master      [[ord::get_db] findMaster $cts_buffer]

# Chain of buffers ahead of a clock pin, at the location given
set chains  0
set buffers 0
proc insert_chain {clock_pin x y stages} {
  global block master chains buffers
  set previous [$clock_pin getNet]
  $clock_pin disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master clkdelay_${chains}_$stage]
    set net    [odb::dbNet_create $block clkdelay_net_${chains}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $clock_pin connect $previous
  incr chains
  incr buffers $stages
}

# Chain beside a gate, ahead of its clock pin
proc insert_gate_chain {gate stages} {
  lassign [$gate getLocation] x y
  insert_chain [$gate findITerm CLK] $x $y $stages
}

foreach depth [lsort -integer [dict keys $depths]] {
  estimate_parasitics -placement
  foreach entry [dict get $depths $depth] {
    lassign $entry gate root
    if {![dict exists $sinks $gate] || ![dict exists $sinks $root]} {
      continue
    }
    set target  [mean_arrival [dict get $sinks $root]]
    set deficit [expr {$target - [mean_arrival [dict get $sinks $gate]]}]
    set stages  [expr {int(round($deficit / $stage_delay))}]
    if {$stages < 1} {
      continue
    }
    insert_gate_chain $gate $stages
    puts [format "Gate %s (depth %d, %d registers) %.1f ps ahead of the mean of %s, %d buffers" \
      [$gate getName] $depth [llength [dict get $sinks $gate]] $deficit [$root getName] $stages]
  }
}

# ============================================================================
# Early leaves
# ============================================================================

# A gate's chain brings the mean of its registers to the root's, but within a
# tree the leaves nearest its source still run ahead, up to 94 ps before the
# register mean at SS on the tree stage's estimate. Each leaf whose registers
# start more than leaf_early_limit ahead of the mean of all clk registers gets
# the chain that brings its first register within it.
set leaf_early_limit 35.0
estimate_parasitics -placement
set clock_registers {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set cell  [[$iterm getInst] getMaster]
  if {![$cell isBlock] && ![string match ICG* [$cell getName]]} {
    dict set clock_registers $iterm 1
  }
}
set register_mean [mean_arrival [dict keys $clock_registers]]

set early_leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
      || [[[$driver getInst] getMaster] getName] ne $cts_buffer} {
    continue
  }
  set loads [lmap load [$net getITerms] {
    if {$load eq $driver} continue
    set load
  }]
  set registers [lmap load $loads {
    if {![dict exists $clock_registers $load]} continue
    set load
  }]
  if {![llength $registers] || [llength $registers] != [llength $loads]} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}[lmap iterm $registers {pin_arrival $iterm}]]
  set deficit  [expr {$register_mean - $leaf_early_limit - $earliest}]
  if {$deficit > 0} {
    lappend early_leaves [list [$driver getInst] [expr {int(ceil($deficit / $stage_delay))}] $deficit]
  }
}
set padded 0
foreach leaf $early_leaves {
  lassign $leaf buffer stages deficit
  lassign [$buffer getLocation] x y
  insert_chain [$buffer findITerm A] $x $y $stages
  incr padded $stages
}
puts [format "Put %d buffers ahead of %d leaves over %.0f ps ahead of the register mean of %.1f ps" \
  $padded [llength $early_leaves] $leaf_early_limit $register_mean]
detailed_placement

# ============================================================================
# Slice clocks
# ============================================================================

# A slice's registers see its pin's arrival plus the slice's own insertion,
# the clock tree path of its timing view. A slice whose registers run ahead
# of the top's register mean gets a chain ahead of its root gate, since data
# from slices clocked 31 to 54 ps early asked for 12.6 ns of hold buffers
# into top registers at FF (run T20's tree probe).
estimate_parasitics -placement
set top_mean  [mean_arrival [concat {*}[dict values $sinks]]]
set insertion [slice_insertion ss clk]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == ljd_slice"] -filter "name == clk"] {
  set iterm  [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set deficit [expr {$top_mean - [pin_arrival $iterm] - $insertion}]
  set stages  [expr {int(round($deficit / $stage_delay))}]
  if {$stages < 1} {
    continue
  }
  insert_gate_chain [$driver getInst] $stages
  puts [format "Slice %s %.1f ps ahead of the register mean, %d buffers" [get_full_name $pin] $deficit $stages]
}

# ============================================================================
# Slice ring clocks in shift mode
# ============================================================================

# In shift mode a slice's clk and ring_clk pins carry one shift clock, and the
# slice's sign-off times them as one clock. The clk pin's path passes the
# slice's root gate and its delay chain, and in run T20's flat timing the
# ring_clk pins ran ahead far enough to cost 42 ps of hold inside slice 2 at
# FF. Each ring multiplexer's shift clock input gets a chain that meets the
# clk pin's arrival, so functional mode keeps its ring_clk tree.
#
# The arrivals are taken with the multiplexers passing their shift clock
# input alone. A held scan enable gives no arrival past the root gate, and a
# select input carries data arrivals that hid slice 0's shift clock.
set clock_muxes [get_cells -hierarchical -filter "ref_name == AO22x2_ASAP7_75t_R" *u_mux]
foreach input {A1 A2 B2} {
  set_disable_timing -from $input -to Y $clock_muxes
}
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
foreach slice [get_cells -hierarchical -filter "ref_name == ljd_slice"] {
  set core    [sta::sta_to_db_pin [get_pins [get_full_name $slice]/clk]]
  set ring    [sta::sta_to_db_pin [get_pins [get_full_name $slice]/ring_clk]]
  set deficit [expr {[pin_arrival $core] - [pin_arrival $ring]}]
  set stages  [expr {max(int(round($deficit / $stage_delay)), 0)}]
  puts [format "Slice %s ring_clk %.1f ps ahead of clk in shift mode, %d buffers" \
    [get_full_name $slice] $deficit $stages]
  if {$stages < 1} {
    continue
  }

  # Up the repair buffers to the multiplexer
  set mux [[[$ring getNet] getFirstOutput] getInst]
  while {[$mux findITerm B1] eq "NULL"} {
    set mux [[[[$mux findITerm A] getNet] getFirstOutput] getInst]
  }
  lassign [$mux getLocation] x y
  insert_chain [$mux findITerm B1] $x $y $stages
}
foreach input {A1 A2 B2} {
  unset_disable_timing -from $input -to Y $clock_muxes
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

puts "Put $buffers buffers in $chains chains"
global_connect
detailed_placement

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
puts [format "%-40s %6s %9s %9s %9s" gate registers "mean" "earliest" "latest"]
foreach depth [lsort -integer [dict keys $depths]] {
  foreach entry [dict get $depths $depth] {
    lassign $entry gate root
    if {![dict exists $sinks $gate] || ![dict exists $sinks $root]} {
      continue
    }
    set target [mean_arrival [dict get $sinks $root]]
    set times  [lmap iterm [dict get $sinks $gate] {expr {[pin_arrival $iterm] - $target}}]
    puts [format "%-40s %6d %+9.1f %+9.1f %+9.1f" [$gate getName] [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]
