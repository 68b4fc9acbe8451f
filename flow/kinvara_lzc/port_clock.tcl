# Port register clocks

# Registers that capture the data inputs or launch the data outputs. The clock,
# the scan ports and the lanes are left out.
proc port_registers {} {
  set registers {}
  set inputs [lsearch -all -inline -not -regexp [lmap port [get_ports * -filter "direction == input"] {get_full_name $port}] {^(clk|scan_en|scan_in.*)$}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [get_ports * -filter "direction == output"] {get_full_name $port}] {^scan_out.*$}]
  set pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
  foreach pin $pins {
    set cell [$pin instance]
    if {$cell eq "NULL"} continue
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      dict set registers [[sta::sta_to_db_inst $cell] getName] [sta::sta_to_db_inst $cell]
    }
  }
  return $registers
}

# Late clock arrival of each port register, in ps, and their mean
proc port_register_arrivals {registers} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {name inst} $registers {
    dict set arrivals $name [clock_arrival [sta::find_pin [$inst getName]/CLK]]
  }
  set times [dict values $arrivals]
  return [list $arrivals [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Port registers that a clock buffer drives, through buffers only
proc port_registers_below {buffer registers} {
  set found {}
  set queue [list [[$buffer findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $registers [$load getName]]} {
        lappend found [$load getName]
      } elseif {[string match BUF* [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Swap the clock buffers above the port registers that run more than limit ps
# after the registers' mean to SLVT, one tree level further up each round, for
# at most levels rounds, but none that also clocks a port register early of
# the mean. The buffers keep their place and their wires. On the tree of the
# global route stage, one branch of the free tree held 72 port registers 60 to
# 65 ps after the mean, behind a stage of 77 ps. Five levels stay below the
# split of the register tree, so the lanes keep their place.
proc advance_late_port_registers {limit levels} {
  set registers [port_registers]
  set swapped {}
  for {set level 1} {$level <= $levels + 1} {incr level} {
    lassign [port_register_arrivals $registers] arrivals mean
    set times [dict values $arrivals]
    set late [dict filter $arrivals script {name time} {expr {$time - $mean > $limit}}]
    puts [format "clock: %d port registers, %+.1f to %+.1f ps of their mean, %d over %d ps" [llength $times] \
      [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] [dict size $late] $limit]
    if {[dict size $late] == 0 || $level > $levels} break
    set buffers {}
    dict for {name time} $late {
      set inst [dict get $registers $name]
      set net [[$inst findITerm CLK] getNet]
      for {set up 0} {$up < $level} {incr up} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
        set buffer [$driver getInst]
        dict set buffers [$buffer getName] $buffer
        set net [[$buffer findITerm A] getNet]
      }
    }
    dict for {name buffer} $buffers {
      # Leave a buffer that also clocks port registers early of the mean
      set early 0
      foreach below [port_registers_below $buffer $registers] {
        if {[dict get $arrivals $below] - $mean < -$limit / 2.0} {
          set early 1
          break
        }
      }
      if {$early} continue
      set faster [eco_flavor_master [$buffer getMaster] SL]
      if {$faster eq "NULL"} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */[$faster getName]] 0]
      dict set swapped $name 1
    }
  }
  puts "clock: [dict size $swapped] clock buffers above late port registers swapped to SLVT"
}

# Drive the register clock pins whose slew exceeds threshold (ps, at the slow
# corner) from a buffer beside them. The tree's sink clustering can hang a few
# registers of a gated branch on a leaf net of the far cluster, about 100 um
# away, whose wire alone gives them 95 ps at SS.
proc split_slow_clock_sinks {threshold} {
  set slow {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $threshold} {
      dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
      puts [format "eco: %s at %.1f ps" [get_full_name $pin] $slew]
    }
  }
  set buffers 0
  dict for {net pins} $slow {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
      set x [expr {$x + [ord::dbu_to_microns $px] / [llength $pins]}]
      set y [expr {$y + [ord::dbu_to_microns $py] / [llength $pins]}]
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0] -net [get_nets $net] -load_pins $pins \
      -location [list $x $y] -buffer_name clkleaf_$buffers -net_name clkleaf_net_$buffers
    puts "eco: [llength $pins] clock pins moved from $net to clkleaf_$buffers"
    incr buffers
  }
  puts "eco: $buffers clock leaf buffers"
}
