# Top global placement

source flow/kinvara_lzc/setup.tcl
open_design pdn
check_macros

# Spread the cells with timing at the slow corner
global_placement -timing_driven -routability_driven -density 0.62

# Stitch the top's own four chains to the south edge
set scan_chains 4
set scan_side south
source flow/scan/stitch.tcl
global_connect

check_constraints
report_stage global
save_stage global
