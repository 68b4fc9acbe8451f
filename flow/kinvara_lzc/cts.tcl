# Top clock tree

source flow/kinvara_lzc/setup.tcl
source flow/late/corners.tcl
source flow/late/clock.tcl

# Leave scan_en free, so that hold repair also sees the shift paths
set ::scan_en_free 1
open_design_corners place
estimate_parasitics -placement

# Drive each gated branch from a stronger clock gate, since an ICGx1 far from
# its branch gives 220 ps edges and delays the branch by 130 ps
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}
detailed_placement

# Build the register tree with the bank clock pins off it. The lanes stay on it,
# balanced by the insertion delay that their timing views give.
set detached [detach_macro_clocks lzc_lane]
# Keep as many buffer levels behind the clock gates as on the free branches,
# since the first top tree clocked registers from 335 to 930 ps
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none -dont_use_dummy_load
attach_macro_clocks $detached

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(PHYS_SDC)
estimate_parasitics -placement
report_clock_latency
report_slack cts_before_repair

# Repair setup with scan_en held low, as in functional mode, then hold with
# scan_en free, so that shift paths are repaired too. The hold margin leaves
# room for flat timing at the top.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
detailed_placement
check_placement -verbose
global_connect

check_macros
check_supplies
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_slack cts
report_stage cts
save_stage cts
