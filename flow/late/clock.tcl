# Clock tree helpers

# Take the clock pins of SRAMs and hardened blocks off their nets before the
# tree is built, so the builder does not put them on a macro tree of their own.
# Blocks whose masters are kept stay on the tree. Returns {iterm net} pairs.
proc detach_macro_clocks {{keep {}}} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] in $keep} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend detached [list $iterm $net]
      }
    }
  }
  foreach pair $detached {
    [lindex $pair 0] disconnect
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

# Nets of the tree below a root net, through its buffers only, so that a
# branch behind a clock gate is never taken
proc ungated_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {CLKBUF*} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each detached macro clock pin on the nearest leaf of its own tree, so
# the SRAM is clocked with the registers around it
proc attach_macro_clocks {detached} {
  foreach pair $detached {
    lassign $pair iterm root
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [ungated_leaf_nets $root] {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no leaf of [$root getName] for [$iterm getName]"
    }
    $iterm connect $best
    puts [format "clock: %s on %s, %.1f um from its driver" [$iterm getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    # An SRAM's clock pin loads its leaf like several flops: drive the leaf
    # with the largest buffer, or the registers on it miss the clock slew limit
    foreach driver [$best getITerms] {
      if {![$driver isOutputSignal]} continue
      set leaf [$driver getInst]
      if {[[$leaf getMaster] getName] eq "BUFx12_ASAP7_75t_L"} {
        $leaf swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
        puts "clock: [$leaf getName] upsized to BUFx24 for [$iterm getName]"
      }
    }
  }
}
