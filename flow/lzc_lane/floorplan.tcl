# Lane floorplan

source flow/lzc_lane/setup.tcl
open_design netlist
check_constraints

# Size the outline at 52% utilization of the area after hold repair. That
# area is the netlist's cells grown by the factor that the first routed pass
# measured after its tree and hold repair (10,617 um2 from 8,415 um2), which
# covers the scan twins, taps, clock tree, repair and hold buffers. The height
# is a whole number of 9.6 um M6 bands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set growth [expr {10616.9 / 8415.0}]
set core_area [expr {($cell_area * $growth + $macro_area) / 0.52}]
set die_height [expr {9.6 * ceil((sqrt($core_area) + 1.08) / 9.6)}]
set die_width [snap_up [expr {$core_area / ($die_height - 1.08) + 1.08}] 0.048]
puts [format "outline: %.0f um2 of cells, %.0f of macros, %d flops: %.3f x %.3f um" $cell_area $macro_area $flops $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]]
source $platform_dir/openRoad/make_tracks.tcl
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# Place the history on the west edge, pins facing east
set history [instances_of fakeram7_64x256]
put_macro $history $core_x0 [expr {($core_y0 + $core_y1) / 2 - 23.4}] MY

# Stack the FSE tables in the south-west corner, one to each 9.6 um M6 band,
# each across the band's VSS and VDD straps (1.6 and 4.0 um above the band's
# foot), so that the macro grid's M5 straps reach both from inside the table
set y [expr {$core_y0 + 0.36}]
foreach table [instances_of fakeram7_64x28] {
  put_macro $table $core_x0 $y MY
  set y [expr {$y + 9.6}]
}

# Place the literal table on the south edge beside the entropy coder
put_macro [instances_of fakeram7_256x32] [expr {$core_x0 + 40.0}] $core_y0 MY

# Place the hash heads and chains on the north edge beside the hash unit
set x [expr {$core_x0 + 40.0}]
foreach table [instances_of fakeregfile_128x64] {
  put_macro $table $x [snap_down [expr {$core_y1 - 33.6}] 0.048] MY
  set x [expr {$x + 16.0}]
}
check_macros

# Place the pins on the east edge, record and control around the clock at mid-height
suppress_message PPL 70
set pitch 0.192
set middle [snap [expr {$die_height / 2}] 0.048]
set middle [expr {$middle + 0.012}]
set index_port [concat bk_irsp_valid [bus_bits bk_irsp_data 39] bk_ireq_valid [bus_bits bk_ireq_addr 13] [bus_bits bk_own 2]]
set data_low [concat bk_drsp_valid [lrange [bus_bits bk_drsp_data 256] 0 127]]
set record_in [concat rin_valid [bus_bits rin_data 64] rin_last [bus_bits rin_bytes 3] [bus_bits rin_kind 3] rin_credit]
set control_low [concat rst_n scan_en [bus_bits scan_in 4]]
set control_high [concat [bus_bits scan_out 4] st_idle]
set record_out [concat rout_credit rout_valid [bus_bits rout_data 64] rout_last [bus_bits rout_bytes 3] rout_head_valid [bus_bits rout_head_beats 7] rout_head_tag]
set data_high [lrange [bus_bits bk_drsp_data 256] 128 255]
set data_request [concat bk_dreq_valid [bus_bits bk_dreq_addr 10]]
set gap 0.96

set start [expr {$middle - ([llength $record_in] + [llength $control_low]) * $pitch}]
set next [place_pin_row [concat $record_in $control_low clk $control_high $record_out] east $start $pitch M4]
set next [place_pin_row $data_high east [expr {$next + $gap}] $pitch M4]
place_pin_row $data_request east [expr {$next + $gap}] $pitch M4
set start [expr {$start - $gap - [llength $data_low] * $pitch}]
place_pin_row $data_low east $start $pitch M4
set start [expr {$start - $gap - [llength $index_port] * $pitch}]
place_pin_row $index_port east $start $pitch M4

# Keep the upper third of every 9.6 um M6 band free for the top
set m6 [[ord::get_db_tech] findLayer M6]
for {set band 0} {$band * 9.6 + 6.4 < $die_height - 0.001} {incr band} {
  set low [expr {$band * 9.6 + 6.4}]
  set high [expr {min($band * 9.6 + 9.6, $die_height)}]
  odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($high * $dbu)}]
}

# Insert taps and cut rows 2 um around the macros, dropping rows narrower
# than 5 um between them
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 5

# Route signals on M2 to M6 (M1 holds rails and cell pins), the clock from M4
set_routing_layers -signal M2-M6 -clock M4-M6

source flow/scan/swap.tcl
report_stage floorplan
save_stage floorplan
