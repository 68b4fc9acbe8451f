# Flow library

set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set build_dir $::env(PHYS_OUT)
set_thread_count $::env(PHYS_THREADS)

# Cells that repair must never pick: the weak sizes the platform bars, scan and
# gating cells that the flow places itself, flops without a scan twin, and RVT,
# which the threshold plan does not use.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_R}

proc library_files {corner} {
  global platform_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach pattern [list asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib* asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] {
      foreach file [glob -nocomplain -directory $platform_dir/lib/NLDM $pattern] {
        if {$file ni $files && ![string match *250407* $file]} {
          lappend files $file
        }
      }
    }
  }
  return $files
}

proc read_physical {} {
  global platform_dir macro_masters block_views
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach {lef lib} $block_views {
    read_lef $lef
  }
}

proc corner_role {corner} {
  return [dict get {SS slow TT typical FF fast} $corner]
}

proc read_libraries {corner} {
  global platform_dir macro_masters block_views
  source $platform_dir/liberty_suppressions.tcl
  foreach file [library_files $corner] {
    read_liberty $file
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  foreach {lef lib} $block_views {
    read_liberty [string map [list @ROLE@ [corner_role $corner]] $lib]
  }
}

# Open the netlist or a saved stage with the constraints of one corner
proc open_design {stage {corner SS}} {
  global design
  if {$stage eq "netlist"} {
    read_physical
    read_libraries $corner
    read_verilog $::env(PHYS_NETLIST)
    link_design $design
  } else {
    load_stage $stage
    read_libraries $corner
  }
  read_constraints $::env(PHYS_SDC)
  apply_dont_use
  apply_layer_rc
}

proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

# Layer parasitics for estimates
proc apply_layer_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops any drop
  # analysis (PSM-0021): use the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
  # Clock nets run on M5 and above, not at the platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
}

# Run a command and fail on any warning it prints
proc run_strict {what args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "$what: $message"
  }
  set warnings {}
  foreach line [split $text "\n"] {
    if {[regexp {^\[WARNING|^Warning:|^\[ERROR|^Error:} $line]} {
      lappend warnings $line
    }
  }
  if {[llength $warnings] > 0} {
    error "$what failed:\n[join $warnings \n]"
  }
  puts "$what: clean"
}

proc read_constraints {sdc} {
  run_strict "constraints $sdc" read_sdc $sdc
}

proc check_constraints {} {
  run_strict "timing setup check" check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}

# Macros must be fixed, inside the core, on the grid and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] legal"
}

# Every supply pin of every instance must sit on a supply net
proc check_supplies {} {
  set faults {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "unconnected supply pins: [llength $faults], first [lrange $faults 0 9]"
  }
  foreach net {VDD VSS} {
    run_strict "grid $net" check_power_grid -net $net
  }
  puts "supplies: $count pins connected"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place pins in order along one die edge, from the start coordinate upwards or
# eastwards; returns the coordinate after the last pin
proc place_pin_row {pins side start pitch layer} {
  set die [ord::get_die_area]
  lassign $die x0 y0 x1 y1
  set position $start
  foreach pin $pins {
    switch $side {
      west  { set location [list $x0 $position] }
      east  { set location [list $x1 $position] }
      south { set location [list $position $y0] }
      north { set location [list $position $y1] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size {0.024 0.024} -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Bits of a bus in order, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
  puts "saved $build_dir/$stage.odb"
}

proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
}

# Area, utilisation, threshold mix and slack of the current stage
proc report_stage {stage} {
  global build_dir
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set lines {}
  lappend lines "stage $stage"
  lappend lines [format "core_area_um2 %.1f" $core_area]
  lappend lines [format "cell_area_um2 %.1f" $cell_area]
  lappend lines [format "macro_area_um2 %.1f" $macro_area]
  lappend lines [format "utilization_pct %.1f" $utilization]
  lappend lines "cells $cells"
  lappend lines "flops $flops"
  lappend lines [format "slvt_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  if {[llength [all_clocks]] > 0} {
    estimate_parasitics -placement
    lappend lines [format "setup_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
    lappend lines [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  }
  set report [open $build_dir/$stage.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

# Instances of one master, by name
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "no instance of $master"
  }
  return [lsort $names]
}

# Place a macro by its lower-left corner, rounded up to the M4 pin grid, and fix it
proc put_macro {name x y orientation} {
  set grid 0.048
  place_macro -macro_name $name -location [list [snap_up $x $grid] [snap_up $y $grid]] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Picture of the placement, without the supply wiring. Call it after the
# stage is saved, since it removes that wiring from the open database.
proc write_picture {path} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }
  set ::env(QT_QPA_PLATFORM) offscreen
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  # Keep a pixel at 0.15 um at most, or the viewer leaves the cells out
  save_image -resolution [expr {min($height / 1200.0, 0.15)}] $path
  puts "picture $path"
}
