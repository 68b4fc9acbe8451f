# Top clock balancing

# Parasitics that the balancing reads: placement estimates in the tree stage,
# global routes once they exist, since on the top the same tree's free
# registers spread over 130 ps on the first and 350 ps on the second
set ::clock_estimate placement
proc refresh_parasitics {} {
  estimate_parasitics -$::clock_estimate
}

# Move each clock buffer that drives registers or banks to the middle of its
# loads when the builder left it far from them, as it does beside the banks
proc center_leaf_buffers {distance} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    lassign [$inst getLocation] x0 y0
    if {[ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]] > $distance} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "clock: $moved leaf buffers moved to their loads"
}

# Late clock arrival at a pin at the slowest corner of the session, in ps
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [sta::get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Clock gate that a clock pin sits behind, through buffers; "free" for none
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Register clock pins by clock gate, as a dict of gate name (or free) and pins
proc register_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend groups [clock_gate_of $iterm] [sta::find_pin [$inst getName]/CLK]
  }
  return $groups
}

proc mean_clock_arrival_of {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Mean of a block's min and max clock tree path at the slow corner, from its view
proc block_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text match value]} {
      error "no ${kind}_clock_tree_path in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Drive a pin from a net through buffers placed along an L-shaped route
# from the net's port, or its driver if it has none, at most spacing um apart
proc buffer_chain {iterm net spacing prefix} {
  set bterm [$net get1stBTerm]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
  } else {
    set box [[$net getFirstOutput] getBBox]
  }
  set x0 [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y0 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set box [$iterm getBBox]
  set x1 [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y1 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  # The last buffer sits next to the pin, to keep its edge sharp
  for {set index 0} {$index <= $count} {incr index} {
    set distance [expr {1.0 + ($length - 3.0) * $index / $count}]
    set rise [expr {min($distance, abs($y1 - $y0))}]
    set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $rise)}]
    set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $rise}]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [sta::find_net [[$iterm getNet] getName]] -load_pins $pin \
      -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
  }
  return [expr {$count + 1}]
}

# Add one buffer right after the driver of a pin's net
proc delay_pin {iterm prefix {refresh 1}} {
  set driver [[$iterm getNet] getFirstOutput]
  lassign [$driver getAvgXY] found x y
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [sta::find_net [[$iterm getNet] getName]] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $prefix -net_name ${prefix}_net
  if {$refresh} {
    refresh_parasitics
    sta::worst_slack_cmd max
  }
}

# Delay each gated branch that runs early of the free registers by buffers
# ahead of its clock gate
proc align_gated_branches {tolerance} {
  set groups [register_groups]
  set free [mean_clock_arrival_of [dict get $groups free]]
  dict for {gate pins} $groups {
    if {$gate eq "free"} continue
    set clock [[[ord::get_db_block] findInst $gate] findITerm CLK]
    set added 0
    while {$added < 8 && $free - [mean_clock_arrival_of $pins] > $tolerance} {
      incr added
      delay_pin $clock clkdelay_[regsub -all {[^A-Za-z0-9]+} [regsub {\.u_clock_gate\.u_cell$} $gate ""] _]_$added
    }
    # A late branch loses the delay buffers that the tree builder put ahead
    # of its gate, one at a time
    set removed 0
    while {[mean_clock_arrival_of $pins] - $free > $tolerance} {
      set driver [[[$clock getNet] getFirstOutput] getInst]
      set loads 0
      foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {![string match delaybuf_* [$driver getName]] || $loads != 1} break
      if {[catch {remove_buffers [$driver getName]} message]} {
        puts "clock: [$driver getName] stays, $message"
        break
      }
      refresh_parasitics
      incr removed
    }
    puts [format "clock: %s %.1f ps against %.1f for the free registers, %d buffers added, %d removed" $gate [mean_clock_arrival_of $pins] $free $added $removed]
  }
}

# Clock each hardened block from the port through its own chain of buffers
proc feed_blocks {detached spacing} {
  foreach pair $detached {
    lassign $pair iterm net
    $iterm connect $net
  }
  foreach pair $detached {
    lassign $pair iterm net
    set name [[$iterm getInst] getName]
    set count [buffer_chain $iterm $net $spacing clkfeed_$name]
    puts "clock: $name fed by $count buffers"
  }
}

# Delay each block's clock pin until its arrival plus its insertion matches
# the mean of the registers
proc align_blocks {detached insertion tolerance} {
  set pins {}
  dict for {gate group} [register_groups] {
    lappend pins {*}$group
  }
  # Late arrivals carry the 5% late derate, which the insertion of the
  # view does not, so scale it alike
  set target [expr {[mean_clock_arrival_of $pins] - 1.05 * $insertion}]
  foreach pair $detached {
    set iterm [lindex $pair 0]
    set name [[$iterm getInst] getName]
    set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
    set added 0
    sta::worst_slack_cmd max
    while {$added < 10 && $target - [clock_arrival $pin] > $tolerance} {
      incr added
      delay_pin $iterm clkfeed_${name}_delay_$added
    }
    puts [format "clock: %s pin at %.1f ps for %.1f, %d buffers added" $name [clock_arrival $pin] $target $added]
  }
}

proc all_register_clock_pins {} {
  set pins {}
  dict for {gate group} [register_groups] {
    lappend pins {*}$group
  }
  return $pins
}

# Delay the register trees as a whole, ahead of their roots, until the
# latest block feed lines up with the registers within an allowance
proc lift_register_trees {detached insertion allowance} {
  set port_net [lindex $detached 0 1]
  set roots {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkfeed_* [[$iterm getInst] getName]]} {
      lappend roots $iterm
    }
  }
  set pins [all_register_clock_pins]
  set added 0
  while {$added < 8} {
    set mean [mean_clock_arrival_of $pins]
    set latest 0.0
    foreach pair $detached {
      set iterm [lindex $pair 0]
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set latest [expr {max($latest, [clock_arrival $pin] + 1.05 * $insertion)}]
    }
    puts [format "clock: registers at %.1f ps, latest block at %.1f, %d buffers ahead of the roots" $mean $latest $added]
    if {$latest - $mean <= $allowance} break
    incr added
    set loads {}
    foreach iterm $roots {
      lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    lassign [[lindex $roots 0] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [sta::find_net [[[lindex $roots 0] getNet] getName]] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkroot_delay_$added -net_name clkroot_delay_${added}_net
    refresh_parasitics
  }
}

# Late clock arrival by group: free registers, each clock gate, and each block
# with the insertion of its view added
proc report_clock_groups {detached insertion} {
  sta::worst_slack_cmd max
  set groups [register_groups]
  foreach pair $detached {
    set iterm [lindex $pair 0]
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict set blocks [[$iterm getInst] getName] [expr {[clock_arrival $pin] + 1.05 * $insertion}]
  }
  dict for {group pins} $groups {
    set values {}
    foreach pin $pins {
      lappend values [clock_arrival $pin]
    }
    puts [format "clock group %-50s %5d pins %6.1f to %6.1f ps, mean %6.1f" $group [llength $pins] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  dict for {name value} $blocks {
    puts [format "clock group %-50s with insertion %6.1f ps" $name $value]
  }
}

# Register clock pins below a clock buffer, through buffers only
proc registers_below {inst} {
  set pins {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
      } elseif {[string match BUF* [$master getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  return $pins
}

# Clock buffers of the free tree with the mean excess of their registers over
# a mean, as a dict of name and {excess count drives_registers}
proc free_branches {mean} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [clock_gate_of [$inst findITerm A]] ne "free"} continue
    set below [registers_below $inst]
    if {[llength $below] == 0} continue
    set direct 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        set direct 1
      }
    }
    dict set branches [$inst getName] [list [expr {[mean_clock_arrival_of $below] - $mean}] [llength $below] $direct]
  }
  return $branches
}

# Hang the latest branches of the free tree on earlier nets nearby, one at a
# time, and keep each move only if the branch comes closer to the mean
proc rebalance_late_branches {tolerance radius rate limit} {
  set block [ord::get_db_block]
  set skipped {}
  set moved 0
  while {$moved < $limit} {
    set mean [mean_clock_arrival_of [all_register_clock_pins]]
    set branches [free_branches $mean]
    # Pick the latest branch where the delay comes in, not one below it
    set worst ""
    set worst_excess $tolerance
    dict for {name data} $branches {
      lassign $data excess count direct
      if {$excess < $worst_excess || $name in $skipped} continue
      set parent [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
      if {$parent eq "NULL"} continue
      set parent_name [[$parent getInst] getName]
      if {$parent_name ni $skipped && [dict exists $branches $parent_name] && [lindex [dict get $branches $parent_name] 0] > $excess - 15} continue
      set worst $name
      set worst_excess $excess
    }
    if {$worst eq ""} break
    lappend skipped $worst
    set inst [$block findInst $worst]
    set input [$inst findITerm A]
    set parent_name [[[[$input getNet] getFirstOutput] getInst] getName]
    set input_pin [sta::find_pin $worst/A]
    set desired [expr {[clock_arrival $input_pin] - $worst_excess}]
    lassign [$input getAvgXY] found x y
    # Neither a buffer below the branch nor one above it can take it
    set excluded [buffers_below $inst]
    set above $inst
    while {1} {
      set driver [[[$above findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set above [$driver getInst]
      lappend excluded $above
    }
    set best ""
    set best_error 1e9
    dict for {name data} $branches {
      if {[lindex $data 2] || $name eq $worst} continue
      set driver [$block findInst $name]
      if {$driver in $excluded} continue
      lassign [[$driver findITerm Y] getAvgXY] found dx dy
      set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
      if {$distance > $radius} continue
      set predicted [expr {[clock_arrival [sta::find_pin $name/Y]] + $rate * $distance}]
      if {abs($predicted - $desired) < $best_error} {
        set best $name
        set best_error [expr {abs($predicted - $desired)}]
      }
    }
    if {$best eq "" || $best_error > $worst_excess / 2} {
      puts [format "clock: %s late by %.1f ps, no earlier net within %.0f um" $worst $worst_excess $radius]
      continue
    }
    set old_net [sta::find_net [[$input getNet] getName]]
    set new_net [sta::find_net [[[[$block findInst $best] findITerm Y] getNet] getName]]
    disconnect_pin $old_net $input_pin
    connect_pin $new_net $input_pin
    refresh_parasitics
    set after [expr {[mean_clock_arrival_of [registers_below $inst]] - [mean_clock_arrival_of [all_register_clock_pins]]}]
    if {abs($after) >= $worst_excess} {
      disconnect_pin $new_net $input_pin
      connect_pin $old_net $input_pin
      refresh_parasitics
      puts [format "clock: %s late by %.1f ps, %.1f on %s, left on %s" $worst $worst_excess $after $best $parent_name]
      continue
    }
    incr moved
    puts [format "clock: %s late by %.1f ps, moved from %s to %s, now %.1f" $worst $worst_excess $parent_name $best $after]
  }
  return $moved
}

# Clock buffers below a clock buffer
proc buffers_below {inst} {
  set found {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$iterm getInst]
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Hang each gated branch that runs late of the free registers on an earlier
# net of the free tree nearby, and keep the move only if it comes closer
proc rehang_late_gates {tolerance radius rate} {
  set block [ord::get_db_block]
  set groups [register_groups]
  set free [mean_clock_arrival_of [dict get $groups free]]
  set drivers {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [[$inst findITerm A] getNet] eq "NULL"} continue
    if {[clock_gate_of [$inst findITerm A]] eq "free"} {
      lappend drivers $inst
    }
  }
  dict for {gate pins} $groups {
    if {$gate eq "free"} continue
    set excess [expr {[mean_clock_arrival_of $pins] - $free}]
    if {$excess < $tolerance} continue
    set clock [[$block findInst $gate] findITerm CLK]
    set clock_pin [sta::find_pin $gate/CLK]
    set desired [expr {[clock_arrival $clock_pin] - $excess}]
    set current [[$clock getNet] getFirstOutput]
    lassign [$clock getAvgXY] found x y
    set best ""
    set best_error 1e9
    foreach driver $drivers {
      if {$current ne "NULL" && $driver eq [$current getInst]} continue
      lassign [[$driver findITerm Y] getAvgXY] found dx dy
      set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
      if {$distance > $radius} continue
      set predicted [expr {[clock_arrival [sta::find_pin [$driver getName]/Y]] + $rate * $distance}]
      if {abs($predicted - $desired) < $best_error} {
        set best $driver
        set best_error [expr {abs($predicted - $desired)}]
      }
    }
    if {$best eq "" || $best_error > $excess / 2} {
      puts [format "clock: %s late by %.1f ps, no earlier net within %.0f um" $gate $excess $radius]
      continue
    }
    set old_net [sta::find_net [[$clock getNet] getName]]
    set new_net [sta::find_net [[[$best findITerm Y] getNet] getName]]
    disconnect_pin $old_net $clock_pin
    connect_pin $new_net $clock_pin
    refresh_parasitics
    set after [expr {[mean_clock_arrival_of $pins] - [mean_clock_arrival_of [dict get $groups free]]}]
    if {abs($after) >= $excess} {
      disconnect_pin $new_net $clock_pin
      connect_pin $old_net $clock_pin
      refresh_parasitics
      puts [format "clock: %s late by %.1f ps, %.1f on %s, left in place" $gate $excess $after [$best getName]]
      continue
    }
    puts [format "clock: %s late by %.1f ps, moved to %s, now %.1f" $gate $excess [$best getName] $after]
  }
}

# Hang each gated branch that is still late of the free registers on an
# earlier net of its own clock path, one buffer up at a time, and keep the
# net that brings it closest. The builder puts delay buffers ahead of some
# clock gates (delaybuf_*) that leave their branches late once the tree is
# balanced, and no nearby net of the free tree may be early enough.
proc advance_late_gates {tolerance} {
  set block [ord::get_db_block]
  set groups [register_groups]
  set free [mean_clock_arrival_of [dict get $groups free]]
  dict for {gate pins} $groups {
    if {$gate eq "free"} continue
    set excess [expr {[mean_clock_arrival_of $pins] - $free}]
    if {$excess < $tolerance} continue
    set clock [[$block findInst $gate] findITerm CLK]
    set clock_pin [sta::find_pin $gate/CLK]
    set home [$clock getNet]
    set best $home
    set best_excess $excess
    set net $home
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      disconnect_pin [sta::find_net [[$clock getNet] getName]] $clock_pin
      connect_pin [sta::find_net [$net getName]] $clock_pin
      refresh_parasitics
      set after [expr {[mean_clock_arrival_of $pins] - [mean_clock_arrival_of [dict get $groups free]]}]
      if {abs($after) < abs($best_excess)} {
        set best $net
        set best_excess $after
      }
      if {$after < 0} break
    }
    if {[$clock getNet] ne $best} {
      disconnect_pin [sta::find_net [[$clock getNet] getName]] $clock_pin
      connect_pin [sta::find_net [$best getName]] $clock_pin
      refresh_parasitics
    }
    puts [format "clock: %s late by %.1f ps, on %s, now %.1f" $gate $excess [$best getName] $best_excess]
  }
}

# Scan flops and scan outputs that a net reaches through data buffers
proc scan_successors {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The top's own flops of each chain, from scan_in to scan_out. Chains that
# pass through a lane hold none.
proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set next [lsearch -all -inline -index 0 [scan_successors $net] flop]
      if {[llength $next] == 0} break
      if {[llength $next] > 1} {
        error "scan chain $chain forks after [llength $flops] flops"
      }
      set inst [lindex $next 0 1]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# Clock nets from the port down to a clock pin, through buffers and gates
proc clock_path_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set nets [linsert $nets 0 [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $nets
}

# Scan hops by length and by the number of tree levels above the capturing
# flop's clock pin where the two clock paths part
proc report_scan_hops {} {
  set length 0.0
  set count 0
  set levels {}
  foreach flops [scan_chains] {
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set launch [lindex $flops [expr {$index - 1}]]
      set capture [lindex $flops $index]
      lassign [[$launch findITerm QN] getAvgXY] found x0 y0
      lassign [[$capture findITerm SI] getAvgXY] found x1 y1
      set length [expr {$length + [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
      incr count
      set launch_path [clock_path_nets [$launch findITerm CLK]]
      set capture_path [clock_path_nets [$capture findITerm CLK]]
      set common 0
      while {$common < min([llength $launch_path], [llength $capture_path])
             && [lindex $launch_path $common] eq [lindex $capture_path $common]} {
        incr common
      }
      dict incr levels [expr {[llength $capture_path] - $common}]
    }
  }
  puts [format "scan: %d hops, %.0f um of wire" $count $length]
  foreach level [lsort -integer [dict keys $levels]] {
    puts "scan: [dict get $levels $level] hops part $level levels up"
  }
}

# Reorder each chain so that consecutive flops share as much of the clock
# tree as they can: at every level the branches are taken in the order in
# which the placed chain first reaches them. Hold is checked against the late
# capture and the early launch below the point where their clock paths part,
# so a hop between branches that part near the root carries the derates of
# both whole branches (27 ps at FF between the free and the gated trees). The
# first and last flop of each chain stay in place.
proc order_scan_by_clock_tree {} {
  set moved 0
  set index 0
  set before [scan_chains]
  foreach flops $before {
    if {[llength $flops] < 3} {
      incr index
      continue
    }
    set rank {}
    set keyed {}
    set position 0
    foreach inst [lrange $flops 1 end-1] {
      set key {}
      foreach net [clock_path_nets [$inst findITerm CLK]] {
        if {![dict exists $rank $net]} {
          dict set rank $net [dict size $rank]
        }
        lappend key [format %06d [dict get $rank $net]]
      }
      lappend keyed [list [join $key .] [format %06d $position] $inst]
      incr position
    }
    set order [list [lindex $flops 0]]
    foreach entry [lsort -index 0 [lsort -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
    lappend order [lindex $flops end]

    # Reconnect each scan input to its new predecessor's output
    for {set position 1} {$position < [llength $order]} {incr position} {
      set si [[lindex $order $position] findITerm SI]
      set net [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
      if {[$si getNet] eq $net} continue
      set old [$si getNet]
      $si disconnect
      $si connect $net
      incr moved

      # Remove the buffers that now drive nothing
      while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        set driver [$old getFirstOutput]
        if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $upstream
      }
    }
    puts "scan: chain $index of [llength $flops] flops reordered by clock branch"
    incr index
  }

  # Check that every chain kept its flops
  foreach old $before new [scan_chains] {
    if {[lsort $old] ne [lsort $new]} {
      error "scan chain reorder lost flops: [llength $old] before, [llength $new] after"
    }
  }
  puts "scan: $moved scan inputs reconnected"
}

# Register clock pins that launch into an instance's data inputs
proc launching_clock_pins {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} continue
    lappend inputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  }
  set clocks {}
  foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count [llength $inputs] -endpoint_path_count 1] {
    set pin [sta::find_pin [file dirname [get_full_name [get_property $path startpoint]]]/CLK]
    if {$pin ne "NULL"} {
      lappend clocks $pin
    }
  }

  # A search to given pins leaves the other arrivals unset
  find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1
  return $clocks
}

# Deepest clock net on the paths of all the given register clock pins
proc shared_clock_path {pins} {
  set shared [clock_path_nets [sta::sta_to_db_pin [lindex $pins 0]]]
  foreach pin [lrange $pins 1 end] {
    set nets [clock_path_nets [sta::sta_to_db_pin $pin]]
    set common 0
    while {$common < min([llength $shared], [llength $nets]) && [lindex $shared $common] eq [lindex $nets $common]} {
      incr common
    }
    set shared [lrange $shared 0 [expr {$common - 1}]]
  }
  return $shared
}

# Clock each bank from a chain of its own, tapped off the deepest clock net
# that it shares with the registers launching into its inputs, and delay the
# chain until the bank leads their mean arrival. The banks need 50 ps of hold
# at every corner. On leaves of the register tree they ran up to 37 ps behind
# those registers, and hold repair put chains of five buffers on each input.
# Sharing the registers' path keeps the derates of that part out of hold and
# out of the read paths.
proc feed_banks {detached lead spacing tolerance} {
  foreach pair $detached {
    lassign $pair iterm net
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
    set prefix clkbank_[regsub -all {[^A-Za-z0-9]+} [regsub {^u_xbar\.(.*)\.u_macro$} $name {\1}] _]

    # Find the launching registers with the bank on the port for a moment.
    # Eight banks on the port at once slow its edge by over a nanosecond.
    connect_pin [sta::find_net [$net getName]] $pin
    refresh_parasitics
    set launching [launching_clock_pins $inst]
    set path [shared_clock_path $launching]
    set tap [expr {[llength $path] - 1}]
    disconnect_pin [sta::find_net [$net getName]] $pin
    connect_pin [sta::find_net [lindex $path $tap]] $pin
    refresh_parasitics
    set count [buffer_chain $iterm [$iterm getNet] $spacing $prefix]
    refresh_parasitics
    set target [expr {[mean_clock_arrival_of $launching] - $lead}]

    # Find the chain's first buffer
    set first [[[$iterm getNet] getFirstOutput] getInst]
    while {[[[$first findITerm A] getNet] getName] ne [lindex $path $tap]} {
      set first [[[[$first findITerm A] getNet] getFirstOutput] getInst]
    }

    # Move the tap up the shared path while the chain alone lands late
    set first_pin [sta::find_pin [$first getName]/A]
    while {$tap > 0 && [clock_arrival $pin] > $target} {
      disconnect_pin [sta::find_net [lindex $path $tap]] $first_pin
      incr tap -1
      connect_pin [sta::find_net [lindex $path $tap]] $first_pin
      refresh_parasitics
      set target [expr {[mean_clock_arrival_of $launching] - $lead}]
    }

    # Time one delay buffer and add as many more as fit at once. The lead is
    # kept as a floor, since each buffer adds about 25 ps and a bank that
    # runs early only spends setup slack on its inputs.
    set added 0
    set before [clock_arrival $pin]
    if {$target - $before > $tolerance} {
      incr added
      delay_pin $iterm ${prefix}_delay_$added
      set step [expr {max(5.0, [clock_arrival $pin] - $before)}]
      set more [expr {min(14, int(($target - [clock_arrival $pin]) / $step))}]
      for {set index 0} {$index < $more} {incr index} {
        incr added
        delay_pin $iterm ${prefix}_delay_$added 0
      }
      refresh_parasitics
      sta::worst_slack_cmd max
    }

    # Drop delay buffers while the bank runs late of its target
    while {$added > 0 && [clock_arrival $pin] > $target} {
      remove_buffers [[[[$iterm getNet] getFirstOutput] getInst] getName]
      refresh_parasitics
      sta::worst_slack_cmd max
      incr added -1
    }
    puts [format "clock: %s at %.1f ps for %.1f, tapped on %s at %.1f, %d chain and %d delay buffers" $name \
      [clock_arrival $pin] $target [lindex $path $tap] [clock_arrival $first_pin] $count $added]
  }
}

# Each bank's clock against its input registers, with the worst setup slack
# of its read paths at the slow corner and of hold on its inputs at the fast
proc report_bank_clocks {lead} {
  global macro_masters
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set name [$inst getName]
    set clock_pin [sta::find_pin $name/clk]
    sta::worst_slack_cmd max
    set arrival [clock_arrival $clock_pin]
    set mean [mean_clock_arrival_of [launching_clock_pins $inst]]
    set read [get_property [lindex [find_timing_paths -from $clock_pin -path_delay max -corner SS -group_path_count 1] 0] slack]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        lappend inputs [sta::find_pin $name/[[$iterm getMTerm] getName]]
      }
    }
    set hold [get_property [lindex [find_timing_paths -to $inputs -path_delay min -corner FF -group_path_count 1] 0] slack]
    puts [format "clock: %s at %.1f ps, %.1f ahead of its %.1f target lead, read setup %.1f ps, input hold %.1f ps" $name \
      $arrival [expr {$mean - $arrival}] $lead $read $hold]
  }
  find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1
}
