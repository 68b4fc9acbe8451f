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

# Repair slew and capacitance on the extracted wires, then setup with scan_en
# low and hold with it free
# Split nets of more than 20 loads, since buffers that placement left with 50
# loads missed the slew limit once routed
unset_case_analysis [get_ports scan_en]
set_max_fanout 20 [current_design]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Route the changes on M2 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
eco_route $before [eco_fillers] $build_dir/eco.drc.rpt

check_supplies
estimate_parasitics -global_routing
report_slack eco
report_stage eco
save_stage eco
