# ECO helpers for a routed database

# Upsize the drivers of the nets on which a load's slew exceeds threshold,
# then report the loads over limit. Both are in the SDC's time unit.
proc eco_upsize_slow_drivers {threshold limit} {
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
  set drivers {}
  set channel [open $build_dir/eco.slew.rpt]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  close $channel
  set upsized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> size flavor] || ![dict exists $larger $size]} {
      puts "eco: $name ($master) left for repair"
      continue
    }
    replace_cell $cell [get_lib_cells */[dict get $larger $size]$flavor]
    incr upsized
  }
  report_check_types -max_slew -violators > $build_dir/eco.slew_after.rpt
  puts "eco: [dict size $drivers] drivers of slow loads, $upsized upsized"
}

# Legalize added and resized cells around the others, which are locked
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]} continue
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
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# Rip up the touched nets, give every net new guides by a full global route,
# and let the detailed router route what has no wires. Incremental global
# routing on a database read from disk did not end in 45 minutes on the lane,
# where the full global route takes a few.
proc eco_route {before fillers drc_report {force 0}} {
  set touched [eco_touched_nets $before]
  puts "eco: [dict size $touched] nets touched"
  if {[dict size $touched] == 0 && !$force} {
    filler_placement $fillers
    global_connect
    return 0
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
  set log $build_dir/eco.log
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
