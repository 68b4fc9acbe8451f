# Top global placement

source flow/kinvara_lzc/setup.tcl
open_design pdn
check_macros

# Spread the cells with timing at the slow corner. Keep a site free on each
# side of every cell: at 0.62 without it, the crossbar packed 7,600 cells into
# 35 x 60 um at the die's centre, and the router's passes stalled there on
# end-of-line keep-outs and shorts on M2 to M4 (82% of the markers).
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Stitch the top's own four chains to the south edge
set scan_chains 4
set scan_side south
source flow/scan/stitch.tcl
global_connect

check_constraints
report_stage global
save_stage global
