# Lane hold buffer trim after the ECO

source flow/lzc_lane/setup.tcl
source flow/late/corners.tcl
source flow/eco/eco.tcl
source flow/eco/trim.tcl

set ::scan_en_free 1
set ::clock_tree_built 1
open_design_corners eco

foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_slack trim_before
set before [eco_snapshot]
remove_fillers

# Take hold buffers out of input paths that miss setup once rerouted. The ECO
# upsized some of them, and their rerouted wires cost the bk_drsp_data paths
# up to 60 ps.
set nets [eco_trim_hold_buffers 5 20 25]
foreach name $nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Repair hold on the extraction of the rerouted lane, since the ECO repaired
# it on the wires before its full reroute and two scan inputs came back 2 ps
# short at FF. The global router must hold the routed nets first, or the
# resizer crashes in its callback.
global_route -allow_congestion
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5

# Move each SRAM clock leaf under the nearest M5 VDD strap of the core grid.
# Beside a macro's halo the rows reach the grid only through a few microns of
# M1 and M2 rail, and the BUFx24 leaves of the hash tables' read clocks there
# drew the lane's worst drop (1.21% on VDD against 1%).
set block [ord::get_db_block]
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - 2000}] [expr {[$box xMax] + 2000}] \
      [expr {[$box yMin] - 2000}] [expr {[$box yMax] + 2000}]]
  }
}
set straps {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < 20000} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set over 0
    foreach halo $halos {
      lassign $halo left right bottom top
      if {$centre >= $left && $centre <= $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        set over 1
      }
    }
    if {!$over} {
      lappend straps [list $centre [$box yMin] [$box yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach strap $straps {
    lassign $strap centre low high
    if {$y < $low || $y > $high} continue
    set distance [expr {abs($centre - ($x + $width / 2))}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $centre $distance]
    }
  }
  if {$best eq "" || [lindex $best 1] < 1000} continue
  $inst setLocation [expr {[lindex $best 0] - $width / 2}] $y
  puts [format "trim: %s moved %.2f um to the M5 strap at %.2f um" [$inst getName] \
    [ord::dbu_to_microns [lindex $best 1]] [ord::dbu_to_microns [lindex $best 0]]]
}

eco_legalize $before
check_placement -verbose

# Route every net again on M2 to M6, as the ECO does. Routing only the 50
# touched nets stopped on a pin without an access point (DRT-1231) at
# another flop's scan pin after each rip-up.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
eco_route $before [eco_fillers] $build_dir/trim.drc.rpt 1 1

check_supplies
estimate_parasitics -global_routing
report_slack trim
report_stage trim
save_stage trim
