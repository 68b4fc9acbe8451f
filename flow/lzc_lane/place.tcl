# Lane placement

source flow/lzc_lane/setup.tcl
open_design global
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs
repair_design

# Legalise, then repair setup at the slow corner
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect

check_macros
check_supplies
check_constraints
report_stage place
save_stage place
write_picture $build_dir/place.png
