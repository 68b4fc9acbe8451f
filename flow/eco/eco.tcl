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
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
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
