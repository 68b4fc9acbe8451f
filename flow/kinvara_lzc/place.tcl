# Top placement

source flow/kinvara_lzc/setup.tcl

# Read the constraints with scan_en free, since repair leaves a net under case
# analysis unbuffered and its slew then reaches the SRAM enables and every SE
# pin. It is held low again for setup repair.
set ::scan_en_free 1
open_design global

# Keep a site free on each side of every cell, as in global placement
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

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
