# ============================================================================
# eco.tcl  Threshold swaps on the routed database
# ============================================================================

source flow/pnr/settings.tcl

# Without hold buffers the swaps start from the routed database
if {$::env(ECO_BUFFERS)} {
  read_db $results/9_eco_buffers.odb
  set eco_spef    $results/9_eco_buffers.spef
  set input_title "Hold buffers routed, extracted parasitics"
} else {
  read_db $results/9_route.odb
  set eco_spef    $results/9_eco_route.spef
  set input_title "No hold buffers, extracted parasitics"
}
read_repair_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Read the extraction of another session. An extraction in this session
# rewrites the wires without the router's M2 patches, and the database that
# it wrote gave 34,055 V1.M2.EN.2 markers at stacked VIA12 and VIA23 cuts
# (run T16).
foreach corner $repair_corners {
  read_spef -corner $corner $eco_spef
}

utl::teeFileAppendBegin $results/9_eco.rpt
puts "\n$input_title"
report_stage
puts [format "%-24s %10d" "slew violations" [sta::max_slew_violation_count]]
utl::teeFileEnd

# ============================================================================
# Swaps
# ============================================================================

# Swap flavors only, since the three flavors of a cell share their layout
# but for the implant and the routed wires stay as they are. Tree cells,
# delay chains, clock gates and the registers that end a path keep their
# flavor.
set flavors {R L SL}

proc swap_target {inst step} {
  global flavors
  if {[regexp {^(clk|delaybuf)} [$inst getName]]} {
    return NULL
  }
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavor]} {
    return NULL
  }
  set index [expr {[lsearch $flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $flavors]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[lindex $flavors $index]]
}

# Worst slack of a kind over an instance's outputs
proc output_slack {inst kind} {
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin $kind]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Instances along each missing path, endpoint first. Paths are read whole
# before any slack query, which frees them.
proc failing_paths {delay} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set end   [[$path_end pin] instance]
    set insts {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne $end && [get_property $pin direction] eq "output"} {
        lappend insts [[sta::sta_to_db_inst $inst] getName]
      }
    }
    lappend paths $insts
  }
  return $paths
}

# One swap a missing path and round, at the first cell from its end that has
# a flavor to go to and slack of the other kind to give
proc swap_round {delay step guard_kind guard} {
  global block
  set swapped [dict create]
  set paths   [failing_paths $delay]
  foreach insts $paths {
    foreach name $insts {
      if {[dict exists $swapped $name]} {
        break
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set target [swap_target $inst $step]
      if {$target eq "NULL" || [output_slack $inst $guard_kind] < $guard} {
        continue
      }
      dict set swapped $name [$inst getMaster]
      $inst swapMaster $target
      break
    }
  }
  return [list [llength $paths] $swapped]
}

proc worst_slack {kind} {
  global repair_corners
  set worst 1e6
  foreach corner $repair_corners {
    set worst [expr {min($worst, [sta::worst_slack -scene $corner $kind])}]
  }
  return $worst
}

# Read the SPEF again after swaps, since a swap drops the parasitics of the
# cell's nets (setup read -1,231.6 ps on run T15's probe route). A flavor
# swap keeps every wire, so the routed extraction still holds.
proc reload_parasitics {} {
  global repair_corners eco_spef
  foreach corner $repair_corners {
    read_spef -corner $corner $eco_spef
  }
}

# Undo a round that takes the guarded kind below its level before the round,
# or below zero, and end the swaps there
proc undo_if_worse {swapped kind before} {
  global block
  if {![dict size $swapped]} {
    return 0
  }
  reload_parasitics
  if {[worst_slack $kind] >= min($before, 0.0) - 0.01} {
    return 0
  }
  dict for {name master} $swapped {
    [$block findInst $name] swapMaster $master
  }
  reload_parasitics
  return 1
}

set swap_setup_guard 30
set swap_hold_guard  5
set swap_rounds      8
set swap_log         {}

# Setup first, to faster flavors that keep hold
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set before [worst_slack -min]
  lassign [swap_round max 1 slack_min $swap_hold_guard] misses swapped
  lappend swap_log [format "setup round %d: %d endpoints miss, %d cells swapped faster %s" $round $misses \
    [dict size $swapped] [lrange [dict keys $swapped] 0 4]]
  if {[undo_if_worse $swapped -min $before]} {
    lappend swap_log [format "setup round %d undone, hold now %.1f ps" $round [worst_slack -min]]
    break
  }
  if {![dict size $swapped]} {
    break
  }
}

# Hold, to slower flavors that keep setup
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set before [worst_slack -max]
  lassign [swap_round min -1 slack_max $swap_setup_guard] misses swapped
  lappend swap_log [format "hold round %d: %d endpoints miss, %d cells swapped slower %s" $round $misses \
    [dict size $swapped] [lrange [dict keys $swapped] 0 4]]
  if {[undo_if_worse $swapped -max $before]} {
    lappend swap_log [format "hold round %d undone, setup now %.1f ps" $round [worst_slack -max]]
    break
  }
  if {![dict size $swapped]} {
    break
  }
}

# Slew, by a faster flavor of each driver over the limit that keeps hold
with_output_to_variable slews { report_check_types -max_slew -violators }
set drivers [dict create]
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $slews] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    dict set drivers [[sta::sta_to_db_inst [$driver instance]] getName] 1
  }
}
set count 0
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set target [swap_target $inst 1]
  if {$target ne "NULL" && [output_slack $inst slack_min] >= $swap_hold_guard} {
    $inst swapMaster $target
    incr count
  }
}
reload_parasitics
lappend swap_log [format "slew: %d drivers over the limit, %d swapped faster" [dict size $drivers] $count]

utl::teeFileAppendBegin $results/9_eco.rpt
puts ""
puts [join $swap_log \n]
puts "\nAfter the swaps"
report_stage
puts [format "%-24s %10d" "slew violations" [sta::max_slew_violation_count]]
utl::teeFileEnd

write_db $results/9_eco.odb
