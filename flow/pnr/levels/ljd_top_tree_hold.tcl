# ============================================================================
# ljd_top_tree_hold.tcl  Port register clocks and hold buffers
# ============================================================================

# ============================================================================
# SRAM clock trim
# ============================================================================

# The branch rounds can move a late SRAM one tree net up in their fourth
# round and leave no round to add delay after it. This put
# u_llr_merge.u_high.u_macro 63 ps ahead of the register mean at SS on a
# tree stage probe, past the memories' window of 60 ps. Each SRAM more than
# half a stage ahead of its target gets buffers ahead of its branch's last
# buffer, as far as its read paths keep sram_setup_keep.
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
set register_mean [mean_arrival [dict keys $clock_registers]]
dict for {index branch} $branches {
  lassign $branch sram iterms
  set arrival [get_property [iterm_pin [lindex $iterms 0]] arrival_max_rise]
  set outputs {}
  foreach iterm [[[lindex $iterms 0] getInst] getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  set latest [expr {$arrival + [worst_slack $outputs] - $sram_setup_keep}]
  set target [expr {min($register_mean - $sram_clock_early, $latest)}]
  set stages [expr {int(round(($target - $arrival) / $stage_delay))}]
  if {$stages < 1} {
    continue
  }
  set last [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  lassign [$last getLocation] x y
  insert_chain [$last findITerm A] $x $y $stages
  puts [format "SRAM %s at %+.1f ps against the register mean, %d buffers" \
    $sram [expr {$arrival - $register_mean}] $stages]
}
detailed_placement

# ============================================================================
# Port registers
# ============================================================================

# Sign-off holds the registers on port paths within 47 ps of the register
# mean at every corner, and times port budgets from a register near the
# mean, with the 5% derate on both clock paths. A port register that runs
# early at SS and late at FF narrows its path's window from both sides, as
# on m_llr_tready in runs T20 to T23. With the wire share taken out by the
# repeaters, each leaf or gate that clocks port registers early gets the
# chain that brings them nearest the mean at both corners. This runs after
# the SRAM branches, which move the register mean.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set port_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk ring_clk scan_clk test_mode scan_en}} {
    lappend port_inputs $port
  }
}
# Each search frees the paths of the one before, so each is read at once
set port_registers {}
foreach search [list [list -from $port_inputs] [list -to [all_outputs]]] {
  foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [$pin instance]
      set inst [sta::sta_to_db_inst $cell]
      if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]
          && [$inst findITerm CLK] ne "NULL"} {
        dict set port_registers [get_full_name $cell] 1
      }
    }
  }
}

# Register mean of clk at each repair corner, in ps
proc register_means {} {
  global repair_corners
  set means {}
  foreach corner $repair_corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  return $means
}

# Offsets from those means
proc port_offsets {names means} {
  set found {}
  foreach name $names {
    set pin    [get_pins $name/CLK]
    set vertex [lindex [$pin vertices] 0]
    set times  [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk]} {
      continue
    }
    dict for {corner time} [dict get $times clk] {
      dict set found $name $corner [expr {[sta::time_sta_ui $time] - [dict get $means $corner]}]
    }
  }
  return $found
}

# Port registers by the driver of their clock pin
set port_drivers {}
foreach name [dict keys $port_registers] {
  set driver [[[sta::sta_to_db_pin [get_pins $name/CLK]] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend port_drivers [$driver getInst] $name
  }
}
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set means [register_means]

  # Stage delay at each corner, from the ratio of the register means
  set scale {}
  foreach corner $repair_corners {
    dict set scale $corner [expr {[dict get $means $corner] / [dict get $means [lindex $repair_corners 0]]}]
  }
  set moved 0
  dict for {driver names} $port_drivers {
    set offsets [port_offsets $names $means]
    set best_stages 0
    set best_worst  1e6
    for {set stages 0} {$stages <= 6} {incr stages} {
      set worst 0.0
      dict for {name corners} $offsets {
        dict for {corner offset} $corners {
          set shifted [expr {$offset + $stages * $stage_delay * [dict get $scale $corner]}]
          set worst   [expr {max($worst, abs($shifted))}]
        }
      }
      # A longer chain has to gain 2 ps
      if {$worst < $best_worst - 2.0} {
        set best_worst  $worst
        set best_stages $stages
      }
    }
    if {$best_stages < 1} {
      continue
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      insert_gate_chain $driver $best_stages
    } else {
      lassign [$driver getLocation] x y
      insert_chain [$driver findITerm A] $x $y $best_stages
    }
    incr moved
    puts [format "Round %d port leaf %s (%d port registers) %d buffers, worst offset %.1f ps after" \
      $round [$driver getName] [llength $names] $best_stages $best_worst]
  }
  detailed_placement
  if {!$moved} {
    break
  }
}

estimate_parasitics -placement
set offsets [port_offsets [dict keys $port_registers] [register_means]]
foreach corner $repair_corners {
  set values [lmap name [dict keys $offsets] {dict get $offsets $name $corner}]
  puts [format "Port registers at %s: %d, offsets %+.1f to %+.1f ps from the register mean" \
    $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
unset_case_analysis [get_ports {test_mode scan_en}]

# ============================================================================
# Hold pass
# ============================================================================

# The top's own hold pass buffers each pin under zero that has setup to
# spare, since hold repair mended such pins at about a hundred a minute. After
# the SRAM branches and the slices' delay chains, the largest needs left were
# the slices' outputs, register to register paths and the input ports (run
# T20's tree probe).
source flow/pnr/levels/ljd_top_hold.tcl
set added 0
foreach round {1 2 3} {
  estimate_parasitics -placement
  set count [insert_hold_buffers $round]
  if {!$count} {
    break
  }
  incr added $count
}
puts "Put $added hold buffers at pins with setup slack to spare"

# Hold the clock nets from here on, so that the later repairs leave the
# tree that the clock tree budget was judged on
set clock_nets [get_nets -quiet [lmap net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net getName
}]]
set_dont_touch $clock_nets
puts "Held [llength $clock_nets] clock nets"
