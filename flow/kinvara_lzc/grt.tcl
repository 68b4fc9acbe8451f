# Top global routing

source flow/kinvara_lzc/setup.tcl
source flow/late/corners.tcl

set ::scan_en_free 1
set ::clock_tree_built 1
open_design_corners cts

# Route signals on M2 to M7, the clock on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $build_dir/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack grt_before_repair

# Repair on routed wire lengths with scan_en low for setup and free for hold,
# then route the changes
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/grt.congestion.rpt
global_connect

check_supplies
estimate_parasitics -global_routing
report_slack grt
report_stage grt
save_stage grt
