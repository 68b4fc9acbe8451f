# Top clock tree

source flow/kinvara_lzc/setup.tcl
source flow/late/corners.tcl
source flow/late/clock.tcl
source flow/kinvara_lzc/clock_balance.tcl

# Leave scan_en free, so that hold repair also sees the shift paths
set ::scan_en_free 1
open_design_corners place

# Keep a site free on each side of every cell, as in global placement
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement

# Drive each gated branch from a stronger clock gate, since an ICGx1 far from
# its branch gives 220 ps edges and delays the branch by 130 ps
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}
detailed_placement

# Build the register tree with every macro clock pin off it. The lanes get
# buffer chains of their own from the port, since the macro tree reached them
# late with 350 ps edges, and the banks get theirs once the tree is balanced.
# Buffers every 60 um keep the trunks short, since unbuffered trunks of 90 to
# 170 um detour round the lanes in routing and spread the registers over 351 ps.
set detached [detach_macro_clocks]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load -distance_between_buffers 60
set banks {}
set lanes {}
foreach pair $detached {
  if {[[[[lindex $pair 0] getInst] getMaster] getName] eq "lzc_lane"} {
    lappend lanes $pair
  } else {
    lappend banks $pair
  }
}
feed_blocks $lanes 130

# Legalize before balancing, since the builder leaves buffers and clock gates
# on macro edges and legalization moves them up to 45 um. Leaf buffers that
# it put 100 um from their registers, beyond the banks, go back to them first.
center_leaf_buffers 40
detailed_placement
set ::clock_tree_built 1
read_constraints $::env(PHYS_SDC)
estimate_parasitics -placement

# Hang late branches of the free tree on earlier nets nearby, balance the
# gated branches against the free registers, then delay the trees as a whole
# until the lanes, whose registers sit a view's insertion behind their pins,
# line up with them
rebalance_late_branches 30 150 0.35 10
align_gated_branches 15
rehang_late_gates 15 150 0.35
advance_late_gates 15
set insertion [block_insertion [string map {@ROLE@ slow} [lindex $block_views 1]]]
lift_register_trees $lanes $insertion 30
align_blocks $lanes $insertion 15
detailed_placement
estimate_parasitics -placement
report_clock_groups $lanes $insertion

# Clock each bank ahead of the registers that drive its inputs
feed_banks $banks 40 130 10
detailed_placement
estimate_parasitics -placement
report_bank_clocks 40

# Reorder the scan chains by clock branch, now that the leaves are fixed.
# Stitched by location, over a quarter of the hops joined flops whose clock
# paths part two or more levels up, and the derates on those branches cost
# most of the hold buffers on scan inputs.
report_scan_hops
order_scan_by_clock_tree
report_scan_hops

# Read the constraints again, so that port budgets follow the tree
read_constraints $::env(PHYS_SDC)
estimate_parasitics -placement
report_clock_latency
report_slack cts_before_repair

# Repair setup with scan_en held low, as in functional mode. Hold waits for
# the global routes, on which the branches' arrivals move by up to 350 ps.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin 10
unset_case_analysis [get_ports scan_en]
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
