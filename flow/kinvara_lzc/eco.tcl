# Top ECO on the routed database

source flow/kinvara_lzc/setup.tcl
source flow/late/corners.tcl
source flow/eco/eco.tcl
source flow/eco/hold.tcl
source flow/eco/swap.tcl
source flow/kinvara_lzc/hold.tcl
source flow/kinvara_lzc/clock_balance.tcl
source flow/kinvara_lzc/port_clock.tcl

# The second round reads the first round's result
if {![info exists eco_from]} {
  set eco_from route
  set eco_stage eco
}

set ::scan_en_free 1
set ::clock_tree_built 1
open_design_corners $eco_from

# Keep a site free on each side of every cell, as in global placement
set_placement_padding -global -left 1 -right 1
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$eco_from.spef
}

# Read the constraints again on the extracted wires, so that the port budgets
# count from the registers' mean arrival as sign-off's do. Read before the
# parasitics, they missed it by 29 ps of setup on the reset input.
read_constraints $::env(PHYS_SDC)
report_slack ${eco_stage}_before_repair

# Bring the port registers within 40 ps of their mean, ahead of hold repair,
# since sign-off allows 5% of the period. The swapped buffers keep their wires.
advance_late_port_registers 40 5
set before [eco_snapshot]
remove_fillers

# Give the global router the routed nets first: without them, resizing
# crashes in its callback (GlobalRouter::addDirtyNet)
global_route -allow_congestion -resistance_aware

# Give register clock pins over 55 ps at SS (about 50 ps at TT, against 60) a
# leaf buffer of their own
split_slow_clock_sinks 55

# Delay the port registers more than 45 ps before their mean by one buffer,
# against sign-off's 58.8 ps
delay_early_port_registers 45

# Give the lanes' tight inputs a sharp edge, which their views take for granted
strengthen_lane_inputs 150 20

# Split the nets whose loads come within 12% of the slew limit, then repair
# what is left on the extracted wires, with scan_en free so that its own tree
# is repaired too
unset_case_analysis [get_ports scan_en]
eco_split_slow_nets 280 320

# Put a repeater halfway along the input wire of each new split buffer that
# lies more than 100 um from its driver. A group of loads far from the driver
# keeps the whole wire ahead of its buffer, and the second round split four
# such wires again, each into one buffer beside its single load, leaving 0.32
# to 0.41 ns at SS.
set block [ord::get_db_block]
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match eco_split_* [$inst getName]] || [dict exists $before [$inst getName]]} continue
  set input [$inst findITerm A]
  set net [$input getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x0 y0
    lassign [$input getAvgXY] found x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= [ord::microns_to_dbu 100]} continue
    set pin [sta::find_pin [$inst getName]/A]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]] \
      -buffer_name eco_repeat_$repeaters -net_name eco_repeat_net_$repeaters
    incr repeaters
  }
}
puts "eco: $repeaters repeaters on split buffers' inputs"
repair_design -slew_margin 10 -cap_margin 10

# Repair setup with scan_en low, as in functional mode, then hold with it free
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -setup_margin 20
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
pad_hold_endpoints 5 60 8 ${eco_stage}_hold

# Legalize only what was added or resized
eco_legalize $before
check_placement -verbose

# Route the changes on M2 to M7, with the nets of the cells within 2 um of
# them. A routed database's kept pins can lack access points once a cell is
# placed beside them, and the router's repair passes stop there (DRT-1231).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Cells swapped in place to another threshold keep their wires too. The
# first ECO rerouted such nets and their neighbours', and nets came back up
# to four times as long, with slews of 0.8 ns at sign-off.
set block [ord::get_db_block]
set route_before $before
dict for {name was} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lrange $was 1 2] ne [list [$inst getOrigin] [$inst getOrient]]} continue
  if {[eco_same_pins [[ord::get_db] findMaster [lindex $was 0]] [$inst getMaster]]} {
    dict set route_before $name [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
}
if {[llength [eco_changed_insts $route_before]] > 0} {
  eco_route_local $route_before [eco_fillers] $build_dir/$eco_stage.drc.rpt 2.0 10
} else {
  filler_placement [eco_fillers]
  global_connect
  puts "eco: nothing to route"
}

check_supplies
estimate_parasitics -global_routing
report_slack $eco_stage
report_stage $eco_stage
save_stage $eco_stage
