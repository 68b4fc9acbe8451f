# Top power grid

source flow/kinvara_lzc/setup.tcl
open_design floorplan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 to M9; the M9 straps are the pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Put the M6 pairs on the lanes' own M6 pairs, so none falls in a reserved band
set lane_y [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_lane1] getBBox] yMin]]
set core_y [lindex [ord::get_core_area] 1]
set m6_offset [expr {fmod($lane_y + 1.6 - $core_y + 9.6, 9.6)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.112 -pitch 9.6 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# Halve the mesh pitch to the lanes' M7 pitch, since the first routed top
# dropped 2% in the mesh alone and each bump met one crossing
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

# Join the layers. Cuts above M6 get explicit pitches, since pdngen's default
# arrays break the deck's via spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each lane's M6 pins to the M7 straps above it
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lzc_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the banks' M4 supply pins to the M5 straps above them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_2048x39} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_supplies
save_stage pdn
