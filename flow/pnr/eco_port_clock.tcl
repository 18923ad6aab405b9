# ============================================================================
# eco_port_clock.tcl  Faster clock paths of the top's port registers
# ============================================================================

source flow/pnr/settings.tcl

read_db $results/9_eco.odb
read_repair_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read the extraction of the eco stage's first session, as the swaps do
set eco_spef $results/9_eco_route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $eco_spef
}

# ============================================================================
# Registers and levels
# ============================================================================

# Sign-off times a port path from the register nearest the mean clock arrival
# of one corner, with no reconvergence credit on the shared tree, so it reads
# the hold of m_llr_tready into the merge queue count 5 to 6 ps below the
# flow's (run T30). It also holds each port register within 5% of the period
# of the mean. Each register below runs its clock through this many levels
# of SLVT buffers above it, counted from its leaf buffer, which moves it
# earlier against the mean.
#
# queue_count[2]_reg is left out, since it hangs on a leaf of its own and
# has the least setup of the three.
#
#   register                           reason                      levels
#   u_llr_merge.queue_count[0..1]_reg  hold from m_llr_tready           5
#   u_re_ingress.edge_valid_reg        67 ps after the mean at SS       7
set port_clock_registers {
  u_llr_merge.queue_count[0]_reg 5
  u_llr_merge.queue_count[1]_reg 5
  u_re_ingress.edge_valid_reg    7
}

# ============================================================================
# Clock paths
# ============================================================================

# Buffers from a register's clock pin up to the given level. The walk ends at
# a clock gate, a multiplexer or a delay chain, whose cells keep their flavor.
proc clock_buffers {register levels} {
  set cell [get_cells -quiet $register]
  if {[llength $cell] != 1} {
    error "register $register is not in the database"
  }
  set iterm   [[sta::sta_to_db_inst $cell] findITerm CLK]
  set buffers {}
  while {[llength $buffers] < $levels} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {![string match BUF* $master] || [regexp {^(delaybuf|clkdelay)} [$buffer getName]]} {
      break
    }
    lappend buffers $buffer
    set iterm [$buffer findITerm A]
  }
  if {[llength $buffers] < $levels} {
    error "register $register has [llength $buffers] clock buffers above it, short of $levels"
  }
  return $buffers
}

# Arrival of a register's clock after the mean of its clock, at each corner
proc mean_offsets {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set lines {}
  foreach register $registers {
    set pin [sta::find_pin $register/CLK]
    set offsets {}
    dict for {corner time} [dict get $pins $pin] {
      lappend offsets [format "%s %6.1f" $corner [expr {($time - [dict get $means $corner]) * 1e12}]]
    }
    lappend lines [format "  %-34s %s" $register [join $offsets "   "]]
  }
  return [join $lines \n]
}

proc port_hold {registers} {
  set lines {}
  foreach register $registers {
    set pin [get_pins $register/D]
    lappend lines [format "  %-34s %6.1f ps" $register [get_property $pin slack_min]]
  }
  return [join $lines \n]
}

set registers [dict keys $port_clock_registers]

utl::teeFileAppendBegin $results/9_eco.rpt
puts "\nPort registers before the clock swaps, ps after the mean"
puts [mean_offsets $registers]
puts "Hold at their data pins"
puts [port_hold $registers]
utl::teeFileEnd

# ============================================================================
# Swaps
# ============================================================================

set swapped [dict create]
dict for {register levels} $port_clock_registers {
  foreach buffer [clock_buffers $register $levels] {
    set name [[$buffer getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base]} {
      continue
    }
    if {![dict exists $swapped [$buffer getName]]} {
      dict set swapped [$buffer getName] $name
      $buffer swapMaster [[ord::get_db] findMaster ${base}SL]
    }
  }
}

# A swap drops the parasitics of the cell's nets, and the routed extraction
# still holds, since a flavor keeps every wire
foreach corner $repair_corners {
  read_spef -corner $corner $eco_spef
}

utl::teeFileAppendBegin $results/9_eco.rpt
puts [format "\nPort register clock buffers swapped to SLVT: %d" [dict size $swapped]]
dict for {name master} $swapped {
  puts [format "  %-34s %s" $name $master]
}
puts "Port registers after the clock swaps, ps after the mean"
puts [mean_offsets $registers]
puts "Hold at their data pins"
puts [port_hold $registers]
puts "\nAfter the clock swaps"
report_stage
puts [format "%-24s %10d" "slew violations" [sta::max_slew_violation_count]]
utl::teeFileEnd

write_db $results/9_eco.odb
