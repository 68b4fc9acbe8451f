# ECO helpers for a routed database

# Split the nets on which a load's slew exceeds threshold (in the SDC's time
# unit): upsize the driver, and drive each group of at most 12 nearby loads
# from a buffer of its own at the group's centre. The slow loads hang on long
# wires of about 50 loads, so upsizing alone gains a few ps.
proc eco_split_slow_nets {threshold limit} {
  global build_dir
  set larger {
    BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx10
    BUFx8 BUFx12 BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24
    INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 INVx4 INVx6 INVx5 INVx8 INVx6 INVx11 INVx8 INVx13
    INVx11 INVx13
  }
  set_max_transition $threshold [current_design]
  report_check_types -max_slew -violators > $build_dir/eco.slew.rpt
  set_max_transition $limit [current_design]
  set nets {}
  set channel [open $build_dir/eco.slew.rpt]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  close $channel

  set block [ord::get_db_block]
  set buffers 0
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> size flavor] && [dict exists $larger $size]} {
        replace_cell $cell [lindex [get_lib_cells */[dict get $larger $size]$flavor] 0]
      }
    }

    # Group the loads by bisecting along the longer side
    set loads {}
    # Escaped hierarchical names differ between the timer and the database
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set groups [list $loads]
    set done {}
    while {[llength $groups] > 0} {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      if {[llength $group] <= 12} {
        lappend done $group
        continue
      }
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -real -index $axis $group]
      set half [expr {[llength $sorted] / 2}]
      lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    foreach group $done {
      set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]] / [llength $group]}]
      set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]] / [llength $group]}]
      set pins [lmap load $group {sta::find_pin [lindex $load 0]}]
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0] -net $net -load_pins $pins \
        -location [list $x $y] -buffer_name eco_split_$buffers -net_name eco_split_net_$buffers
      incr buffers
    }
  }
  puts "eco: [dict size $nets] nets with slow loads split by $buffers buffers"
}

# Legalize added and resized cells around the others, which are locked.
# Cells swapped to another threshold in place stay where they are.
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set was [dict get $before $name]
    if {[lrange $was 1 2] ne [list [$inst getOrigin] [$inst getOrient]]} continue
    if {[lindex $was 0] ne [[$inst getMaster] getName] && ![eco_same_pins [[ord::get_db] findMaster [lindex $was 0]] [$inst getMaster]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: [llength $locked] cells locked for legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Master and origin of every instance
proc eco_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  return $snapshot
}

# Signal nets on every instance that was added, resized or moved since the snapshot
proc eco_touched_nets {before} {
  set touched {}
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    # Keep the wires of a cell swapped in place to another threshold, whose pins
    # are drawn alike. Rerouting such nets in the first ECO detoured them by up
    # to 60 um around the lane's input pins.
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [lrange $now 1 2]
        && [eco_same_pins [[ord::get_db] findMaster [lindex [dict get $before $name] 0]] [$inst getMaster]]} {
      incr swapped
      continue
    }
    if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: $swapped cells swapped in place with their wires kept"
  return $touched
}

# Whether two masters have the same size and the same signal pin shapes
proc eco_same_pins {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $others]} {
      return 0
    }
  }
  return 1
}

# Rip up the touched nets, give every net new guides by a full global route,
# and let the detailed router route what has no wires. Incremental global
# routing on a database read from disk did not end in 45 minutes on the lane,
# where the full global route takes a few. With rip_all, every signal net is
# routed again from its new guides.
proc eco_route {before fillers drc_report {force 0} {rip_all 0}} {
  set touched [eco_touched_nets $before]
  puts "eco: [dict size $touched] nets touched"
  if {[dict size $touched] == 0 && !$force} {
    filler_placement $fillers
    global_connect
    return 0
  }
  if {$rip_all} {
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    puts "eco: every signal net ripped up, [dict size $touched] nets"
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -allow_congestion -congestion_iterations 30
  filler_placement $fillers
  global_connect
  check_placement -verbose

  # The router can stop on a pin without an access point on a net that was not
  # touched (DRT-1231). Rip up every net of that pin's instance and route again.
  global build_dir
  set log $build_dir/[lindex [split [file tail $drc_report] .] 0].log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} break
    set pin ""
    if {[file exists $log]} {
      set channel [open $log]
      foreach line [split [read $channel] "\n"] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
      }
      close $channel
    }
    if {$attempt >= 4 || ![string match *DRT-1231* $message] || $pin eq ""} {
      error "eco: detailed route failed: $message"
    }
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: attempt $attempt stopped at $pin, its instance's nets ripped up"
  }
  return [dict size $touched]
}

# Filler and decap cells of every threshold
proc eco_fillers {} {
  set fillers {}
  foreach flavor {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavor
    }
  }
  return $fillers
}
