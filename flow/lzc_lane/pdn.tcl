# Lane power grid

source flow/lzc_lane/setup.tcl
open_design floorplan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6; the M6 straps are the pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Keep the M6 pair in the lower 6.4 um of each 9.6 um band. Offsets count from
# the core's edge, which sits 0.54 um above the lane's origin.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.112 -pitch 9.6 -offset [expr {1.6 - 0.54}]

# Join the macros' M4 supply pins to M6 through M5 straps of their own, five
# times as dense as the core's: with the core's straps 5.4 um apart alone, the
# table SRAMs in the south-west corner dropped 2.6% of VDD at sign-off
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supplies
save_stage pdn
