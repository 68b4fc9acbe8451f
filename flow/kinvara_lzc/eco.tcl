# Top ECO on the routed database

source flow/kinvara_lzc/setup.tcl
source flow/late/corners.tcl
source flow/eco/eco.tcl
source flow/eco/hold.tcl
source flow/eco/swap.tcl
source flow/kinvara_lzc/hold.tcl
source flow/kinvara_lzc/clock_balance.tcl
source flow/kinvara_lzc/port_clock.tcl

set ::scan_en_free 1
set ::clock_tree_built 1
open_design_corners route

# Keep a site free on each side of every cell, as in global placement
set_placement_padding -global -left 1 -right 1
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}
report_slack eco_before_repair
set before [eco_snapshot]

# Bring the port registers within 40 ps of their mean, ahead of hold repair,
# since sign-off allows 5% of the period
advance_late_port_registers 40 5
remove_fillers

# Give the global router the routed nets first: without them, resizing
# crashes in its callback (GlobalRouter::addDirtyNet)
global_route -allow_congestion -resistance_aware

# Split the nets whose loads come within 12% of the slew limit, then repair
# what is left on the extracted wires, with scan_en free so that its own tree
# is repaired too
unset_case_analysis [get_ports scan_en]
eco_split_slow_nets 280 320
repair_design -slew_margin 10 -cap_margin 10

# Repair setup with scan_en low, as in functional mode, then hold with it free
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -setup_margin 20
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
pad_hold_endpoints 5 60 8 eco_hold

# Legalize only what was added or resized
eco_legalize $before
check_placement -verbose

# Route the changes on M2 to M7, with the nets of the cells within 2 um of
# them. A routed database's kept pins can lack access points once a cell is
# placed beside them, and the router's repair passes stop there (DRT-1231).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
eco_route_local $before [eco_fillers] $build_dir/eco.drc.rpt 2.0 10

check_supplies
estimate_parasitics -global_routing
report_slack eco
report_stage eco
save_stage eco
