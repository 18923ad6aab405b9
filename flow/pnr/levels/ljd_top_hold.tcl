# ============================================================================
# ljd_top_hold.tcl  Hold buffers at pins with setup to spare
# ============================================================================

# Each pin whose hold slack on the present parasitics is under the margin,
# and that has setup slack to spare, gets a chain of buffers: one for each
# 10 ps that it lacks, as long as 25 ps of setup a buffer and the setup to
# keep, 50 ps unless given, remain. Paths may be limited to those from a list
# of ports. Returns the number of buffers put in.
proc insert_hold_buffers {round {margin 0} {from {}} {setup_keep 50.0}} {
  set block       [ord::get_db_block]
  set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set hold_stage  10.0
  set setup_stage 25.0

  # Pins first, since a slack query frees the path ends, and slacks before
  # any edit, since each edit would time the design again
  set pins {}
  set scope [expr {[llength $from] ? [list -from $from] : {}}]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin {*}$scope] {
    dict set pins [get_full_name [$path_end pin]] [$path_end pin]
  }
  set needs {}
  dict for {name pin} $pins {
    if {[sta::sta_to_db_pin $pin] eq "NULL" && [$block findBTerm $name] eq "NULL"} {
      continue
    }
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
      set setup 1e6
    }
    set buffers [expr {min(int(ceil(($margin - $hold) / $hold_stage)), int(($setup - $setup_keep) / $setup_stage))}]
    if {$buffers > 0} {
      dict set needs $name [list [sta::sta_to_db_pin $pin] $buffers]
    }
  }
  puts [format "Round %s: %d pins under %.0f ps of hold, %d with setup slack to spare" $round [dict size $pins] $margin [dict size $needs]]
  if {![dict size $needs]} {
    return 0
  }

  # Names go on from the last buffer of an earlier pass
  set added 0
  while {[$block findInst hold_pin_$added] ne "NULL"} {
    incr added
  }

  set count 0
  dict for {name need} $needs {
    lassign $need iterm buffers

    # An output port keeps its net, which carries the port's name in the
    # netlist, and its driver moves to the head of the chain
    if {$iterm eq "NULL"} {
      set last   [[$block findBTerm $name] getNet]
      set driver [$last getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      set previous [odb::dbNet_create $block hold_pin_net_$added]
      $driver disconnect
      $driver connect $previous
    } else {
      set last     ""
      set previous [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      $iterm disconnect
    }
    for {set buffer 0} {$buffer < $buffers} {incr buffer} {
      set inst [odb::dbInst_create $block $hold_buffer hold_pin_$added]
      [$inst findITerm A] connect $previous
      if {$last ne "" && $buffer == $buffers - 1} {
        set previous $last
      } else {
        set previous [odb::dbNet_create $block hold_pin_net_${added}_out]
      }
      [$inst findITerm Y] connect $previous
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr added
      incr count
    }
    if {$last eq ""} {
      $iterm connect $previous
    }
  }
  puts "Round $round: $count buffers"
  global_connect
  detailed_placement
  return $count
}
