# Port register clocks, and the drive of the lanes' timed inputs

# Registers that capture the inputs or launch the outputs, the scan data
# ports included, as sign-off counts them in functional mode. The clock,
# scan_en (a constant there) and the lanes are left out. Without the scan data
# ports the list held 605 of sign-off's 612 registers, and missed the last
# register of a chain 59 ps before the mean.
proc port_registers {} {
  set registers {}
  set inputs [lsearch -all -inline -not -regexp [lmap port [get_ports * -filter "direction == input"] {get_full_name $port}] {^(clk|scan_en)$}]
  set outputs [lmap port [get_ports * -filter "direction == output"] {get_full_name $port}]
  set pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
  foreach pin $pins {
    set cell [$pin instance]
    if {$cell eq "NULL"} continue
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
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

# Give each port register that runs more than limit ps before the registers'
# mean a clock buffer of its own beside it, which delays its clock by one
# stage. The tree can leave a chain's last register, which launches a scan
# output, on the early side of a leaf.
proc delay_early_port_registers {limit} {
  set registers [port_registers]
  lassign [port_register_arrivals $registers] arrivals mean
  set buffers 0
  dict for {name time} $arrivals {
    if {$mean - $time <= $limit} continue
    set inst [dict get $registers $name]
    set pin [sta::find_pin $name/CLK]
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkdelay_$buffers -net_name clkdelay_net_$buffers
    puts [format "clock: %s %.1f ps before the mean, given clkdelay_%d" $name [expr {$mean - $time}] $buffers]
    incr buffers
  }
  lassign [port_register_arrivals $registers] arrivals mean
  set times [dict values $arrivals]
  puts [format "clock: %d early port registers delayed; %d port registers now %+.1f to %+.1f ps of their mean" $buffers \
    [llength $times] [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}

# A lane's timing view holds each input's setup as one number, written with a
# sharp edge at the pin, so the top's timing does not see what a slow edge
# costs inside the lane. Flat timing of both levels found the reset input of
# lane 1, at 70 ps of slack in the top's timing, 5.3 ps short: its last top
# buffer (BUFx2) gave the pin 94 ps of slew, and the lane's first buffer then
# took 70 ps where the view allows for 23. Upsize the top's cells on the worst
# path into each lane input with less than slack_limit ps of setup slack at SS
# in functional mode and a pin slew over slew_limit ps, and buffer the pins
# that stay slow.
proc strengthen_lane_inputs {slack_limit slew_limit} {
  set stronger {BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f
    INVx1 INVx4 INVx2 INVx4 INVx3 INVx4 NOR2x1 NOR2x2 NOR2x1p5 NOR2x2 NAND2x1 NAND2x2 NAND2x1p5 NAND2x2
    AND2x2 AND2x4 OR2x2 OR2x4}
  set_case_analysis 0 [get_ports scan_en]
  sta::worst_slack_cmd max
  set swapped {}
  set slow {}
  set pins 0
  foreach inst [get_cells *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] getName] ne "lzc_lane"} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} continue
      set slack [get_property $pin slack_max]
      set slew [get_property $pin slew_max]
      if {$slack eq "" || $slew eq "" || $slack >= $slack_limit || $slew <= $slew_limit} continue
      incr pins
      lappend slow $pin
      puts [format "eco: %s at %.1f ps of slack and %.1f ps of slew" [get_full_name $pin] $slack $slew]
      set path [find_timing_paths -to $pin -path_delay max]
      foreach point [get_property $path points] {
        set driver [get_property $point pin]
        if {[get_property $driver direction] ne "output"} continue
        set cell [$driver instance]
        if {$cell eq "NULL" || [dict exists $swapped [get_full_name $cell]]} continue
        set master [get_property $cell ref_name]
        if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master all base flavor] || ![dict exists $stronger $base]} continue
        set target [lindex [get_lib_cells */[dict get $stronger $base]_ASAP7_75t_$flavor] 0]
        if {$target eq ""} continue
        replace_cell $cell $target
        dict set swapped [get_full_name $cell] 1
        puts "eco: [get_full_name $cell] $master to [get_name $target]"
      }
    }
  }

  # Drive a pin that a long wire still leaves slow from a buffer beside it
  set buffers 0
  foreach pin $slow {
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name lane_input_$buffers -net_name lane_input_net_$buffers
    puts [format "eco: %s at %.1f ps of slew given lane_input_%d" [get_full_name $pin] $slew $buffers]
    incr buffers
  }
  unset_case_analysis [get_ports scan_en]
  puts "eco: $pins lane inputs strengthened, [dict size $swapped] cells upsized, $buffers buffers at lane pins"
}
