# Top detailed routing

source flow/kinvara_lzc/setup.tcl
source flow/late/corners.tcl

set ::scan_en_free 1
set ::clock_tree_built 1
open_design_corners grt

# Fill the rows before routing, since decaps placed later can break spacing to
# the wires. Each threshold's cells take fillers of their own implant.
set fillers {}
foreach flavor {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route on M2 to M7, and keep each pass's markers, since the passes decide
# how long the run takes
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/route.drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1

check_supplies
report_stage route
save_stage route
