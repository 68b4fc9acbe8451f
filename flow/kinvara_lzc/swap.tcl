# Top setup and hold repair by threshold swaps

source flow/kinvara_lzc/setup.tcl
source flow/late/corners.tcl
source flow/eco/eco.tcl
source flow/eco/swap.tcl

set ::scan_en_free 1
set ::clock_tree_built 1
open_design_corners eco3

foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco3.spef
}

# Read the constraints again on the extracted wires, so that the port budgets
# count from the registers' mean arrival as sign-off's do. Read before the
# parasitics, they missed it by 29 ps of setup on the reset input.
read_constraints $::env(PHYS_SDC)
report_slack swap_before
set before [eco_snapshot]

# Swap to SLVT on the paths within 5 ps of missing setup. The ECO's local
# reroute moves single paths by some ps, and these misses are mended where
# each wire already lies.
eco_swap_setup 5 5

# Swap SLVT cells back to LVT on the paths within 3 ps of missing hold, where
# the cell's own setup slack, with scan_en free, keeps 25 ps. The slower cell
# adds a few ps of hold without a new cell or wire.
set hold_swaps 0
for {set round 1} {$round <= 5} {incr round} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 3]
  set cells {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [lindex $cell 0]]
      if {[dict exists $cells [$inst getName]]} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [eco_drives_clock $inst]} continue
      if {[eco_flavor_master $master L] eq "NULL" || [get_property $pin slack_max] < 25} continue
      dict set cells [$inst getName] [list $inst [lindex $cell 0]]
    }
  }
  puts "eco: hold round $round, [llength $path_ends] endpoints under 3 ps, [dict size $cells] cells to swap"
  if {[dict size $cells] == 0} break
  dict for {name pair} $cells {
    lassign $pair inst cell
    replace_cell $cell [lindex [get_lib_cells */[[eco_flavor_master [$inst getMaster] L] getName]] 0]
    incr hold_swaps
  }
}
puts "eco: $hold_swaps cells swapped to LVT"

# Check that every change kept its place and its pins
set moved [dict size [eco_touched_nets $before]]
if {$moved > 0} {
  error "swap: $moved nets would need routing"
}

# List the pins over their slew or capacitance limit on the extracted wires
report_check_types -max_slew -max_capacitance -violators > $build_dir/swap.electrical.rpt
set over 0
set channel [open $build_dir/swap.electrical.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match *VIOLATED* $line]} {
    incr over
  }
}
close $channel
puts "swap: $over pins over their slew or capacitance limit"

report_slack swap
report_stage swap
save_stage swap
