# Top global routing

source flow/kinvara_lzc/setup.tcl
source flow/late/corners.tcl
source flow/late/clock.tcl
source flow/kinvara_lzc/clock_balance.tcl
source flow/kinvara_lzc/hold.tcl

set ::scan_en_free 1
set ::clock_tree_built 1
open_design_corners cts

# Keep a site free on each side of every cell, as in global placement
set_placement_padding -global -left 1 -right 1

# Legalize once, since buffers inserted before the placer has run in this
# session stop it (Opendp::pointOffMacro)
detailed_placement

# Route signals on M2 to M7, the clock on M4 to M7. Route resistance-aware:
# without it the congestion passes move clock trunks out of the crowded spine
# and round the dictionary banks, up to 90 ps late on one net, while the
# placement estimates that balanced the tree see straight wires.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $build_dir/grt.congestion.rpt -verbose -resistance_aware
estimate_parasitics -global_routing
report_slack grt_before_balance

# Align the gated branches and the lanes again on the global routes, since
# the tree stage hung and delayed them on placement estimates. Hanging a branch on another net
# here stops the estimator (EST-0104), so late branches keep their nets.
set ::clock_estimate global_routing
set lanes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
  lappend lanes [list $iterm [$iterm getNet]]
}
set insertion [block_insertion [string map {@ROLE@ slow} [lindex $block_views 1]]]
global_route -start_incremental
align_gated_branches 10
align_blocks $lanes $insertion 15
report_clock_groups $lanes $insertion
report_bank_clocks 40

# Read the constraints again, so that port budgets follow the tree, then
# repair on routed wire lengths with scan_en low for setup and free for hold,
# and route the changes
read_constraints $::env(PHYS_SDC)
estimate_parasitics -global_routing
report_slack grt_before_repair
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin 10
unset_case_analysis [get_ports scan_en]

# Repair hold on placement estimates, which agree with the resistance-aware
# global routes of the clock within 5 ps. On global routes the repair
# reroutes after every buffer, and it had not finished one pass of 3,357
# endpoints in half an hour.
estimate_parasitics -placement
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
pad_hold_endpoints 10 60 8 grt_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/grt.congestion.rpt -resistance_aware
global_connect

check_supplies
estimate_parasitics -global_routing
report_clock_latency
report_bank_clocks 40
report_slack grt
report_stage grt
save_stage grt
