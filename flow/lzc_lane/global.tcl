# Lane global placement

source flow/lzc_lane/setup.tcl
open_design pdn
check_macros

# Spread the cells with timing at the slow corner
global_placement -timing_driven -routability_driven -density 0.62

# Stitch four chains to the east edge
set scan_chains 4
set scan_side east
source flow/scan/stitch.tcl
global_connect

check_constraints
report_stage global
save_stage global
