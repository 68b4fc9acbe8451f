# Top final database, netlist and parasitics

source flow/kinvara_lzc/setup.tcl
source flow/late/corners.tcl

set ::clock_tree_built 1
open_design_corners swap {SS TT FF}

# Write the database and the DEF before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final.pg.v

# Extract with the platform's rules, which hold one set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build_dir/final.$corner.spef
}
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/final.$corner.spef
}

# Read the constraints again on the extracted wires, so that the port budgets
# count from the registers' mean arrival as sign-off's do. Read before the
# parasitics, they missed it by 29 ps of setup on the reset input.
read_constraints $::env(PHYS_SDC)
report_slack final
report_stage final
