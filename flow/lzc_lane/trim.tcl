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

eco_legalize $before
check_placement -verbose

# Route the changes on M2 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
eco_route $before [eco_fillers] $build_dir/trim.drc.rpt

check_supplies
estimate_parasitics -global_routing
report_slack trim
report_stage trim
save_stage trim
