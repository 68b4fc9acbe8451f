# Lane ECO on the routed database

source flow/lzc_lane/setup.tcl
source flow/late/corners.tcl
source flow/eco/eco.tcl

set ::scan_en_free 1
set ::clock_tree_built 1
open_design_corners route
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}
report_slack eco_before_repair
set before [eco_snapshot]
remove_fillers

# Drive SRAM clock pins from BUFx24 leaves
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    foreach driver [[$iterm getNet] getITerms] {
      set leaf [$driver getInst]
      if {[$driver isOutputSignal] && [[$leaf getMaster] getName] eq "BUFx12_ASAP7_75t_L"} {
        $leaf swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
        puts "eco: [$leaf getName] upsized for [$iterm getName]"
      }
    }
  }
}

# Give the global router the routed nets first: without them, resizing
# crashes in its callback (GlobalRouter::addDirtyNet)
global_route -allow_congestion

# Split the nets whose loads come within 12% of the slew limit. repair_design
# judges slew at the driver, and these loads sit far out on wires of about 50
# loads.
set_case_analysis 0 [get_ports scan_en]
eco_split_slow_nets 280 320

# Repair setup by sizing and threshold swaps only, so that every net keeps
# its extracted parasitics, then hold with scan_en free
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning -setup_margin 30
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10

# Legalize only what was added or resized
eco_legalize $before
check_placement -verbose

# Widen each band's keep-out by 0.1 um on both sides, since the router let
# four M6 wire ends reach up to 88 nm into a band. The router rips up what
# now overlaps it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set margin [expr {round(0.1 * $dbu)}]
set die_top [[$block getDieArea] yMax]
set widened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [expr {max(0, [$box yMin] - $margin)}]
  set y1 [expr {min($die_top, [$box yMax] + $margin)}]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $m6 $x0 $y0 $x1 $y1
  incr widened
}
puts "eco: $widened M6 band keep-outs widened by 0.1 um"

# Route every net again on M2 to M6. Routing only the 766 touched nets of
# the split, resized and hold cells around the kept wires stalled at 3,514
# shorts and end-of-line markers on M2 and M3 for 50 passes.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
eco_route $before [eco_fillers] $build_dir/eco.drc.rpt 1 1

check_supplies
estimate_parasitics -global_routing
report_slack eco
report_stage eco
save_stage eco
