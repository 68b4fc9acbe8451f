# Scan chain stitch

# Stitches every SDFH flop of the block into scan_chains chains on
# scan_in[i] and scan_out[i], ordered by placed location. The caller sets
# scan_chains and scan_side, the die edge that holds the scan pins.
set block [ord::get_db_block]
set db [ord::get_db]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# Measure each flop from the scan edge (depth) and along it (offset)
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  switch $scan_side {
    east  { lappend flops [list $inst [expr {-$x}] $y] }
    west  { lappend flops [list $inst $x $y] }
    south { lappend flops [list $inst $y $x] }
    north { lappend flops [list $inst [expr {-$y}] $x] }
  }
}
set total [llength $flops]
if {$total < $scan_chains} {
  error "only $total scan flops for $scan_chains chains"
}

# Cut the block into one band per chain along the scan edge, with equal counts
set flops [lsort -real -index 2 $flops]
set dbu [$block getDbUnitsPerMicron]
set strip_target [expr {5.4 * $dbu}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set band [lrange $flops $first $last]

  # Snake through an even number of strips, so the chain starts and ends at
  # the scan edge
  set low [lindex $band 0 2]
  set high [lindex $band end 2]
  set strips [expr {max(2, 2 * round(($high - $low) / (2 * $strip_target)))}]
  set height [expr {max(1.0, ($high - $low) / double($strips))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $band {
      set index [expr {min($strips - 1, int(([lindex $flop 2] - $low) / $height))}]
      if {$index == $strip} {
        lappend members $flop
      }
    }
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -real -index 1 $members]
    } else {
      lappend order {*}[lsort -real -decreasing -index 1 $members]
    }
  }
  lappend chains $order
}

proc pin_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drop what drove a scan output before: ties, buffers and inverters left
# without a load
proc drop_dead_drivers {block net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} return
  }
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

# Wire each chain; a buffer drives each scan output on a net of its own
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [pin_net $block "scan_in\[$chain\]"]
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst QN]
  }
  set out_pin [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_pin getNet]
  if {$old_net ne "NULL"} {
    $out_pin disconnect
    drop_dead_drivers $block $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $out_pin connect $out_net
  set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $previous
  [$port_buffer findITerm Y] connect $out_net
  set bterm_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  $port_buffer setLocation [expr {min(max([$bterm_box xMin], round($core_x0 * $dbu)), round($core_x1 * $dbu) - [$buffer getWidth])}] \
    [expr {min(max([$bterm_box yMin], round($core_y0 * $dbu)), round($core_y1 * $dbu) - [$buffer getHeight])}]
  $port_buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
