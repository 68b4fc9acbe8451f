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

# Double the M5 pairs in the spine between the dictionary banks. The spine holds
# the densest logic and the return paths' clock gates, whose current crosses up
# to 2.7 um of M1 and M2 rail to the next stack.
set middle [expr {[lindex [ord::get_die_area] 2] / 2}]
set spine_left {}
set spine_right {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set left [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set right [ord::dbu_to_microns [[$inst getBBox] xMax]]
  if {$right < $middle} {
    lappend spine_left $right
  } elseif {$left > $middle} {
    lappend spine_right $left
  }
}
if {[llength $spine_left] == 0 || [llength $spine_right] == 0} {
  error "no dictionary bank on each side of the spine"
}
set spine_left [tcl::mathfunc::max {*}$spine_left]
set spine_right [tcl::mathfunc::min {*}$spine_right]
set core_x [lindex [ord::get_core_area] 0]
set spine_offset [expr {3.0 + 5.4 * ceil(($spine_left - $core_x - 3.0) / 5.4)}]
set spine_count [expr {int(floor(($spine_right - $core_x - $spine_offset - 0.312) / 5.4)) + 1}]
puts [format "spine: %.2f to %.2f um, %d more M5 pairs" $spine_left $spine_right $spine_count]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $spine_offset -number_of_straps $spine_count

# Put the M6 pairs on the lanes' own M6 pairs, so none falls in a reserved band
set lane_y [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_lane1] getBBox] yMin]]
set core_y [lindex [ord::get_core_area] 1]
set m6_offset [expr {fmod($lane_y + 1.6 - $core_y + 9.6, 9.6)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.112 -pitch 9.6 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# Halve the mesh pitch to the lanes' M7 pitch, since the first routed top
# dropped 2% in the mesh alone and each bump met one crossing. Both layers take
# the deck's widest strap (2.0 um), centred where the 1.6 um straps were, so the
# bumps still sit 1.6 um from a crossing of each net.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 3.8
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 3.8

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
