# ECO helpers for a routed database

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
proc eco_route {before fillers drc_report} {
  set touched [eco_touched_nets $before]
  puts "eco: [dict size $touched] nets touched"
  if {[dict size $touched] == 0} {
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
