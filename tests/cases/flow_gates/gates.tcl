# Flow gates on a spoiled lane

# Opens the lane's grid database, spoils one thing and runs the gate that
# must stop the flow on it. Prints "gate held" when the gate failed.
source flow/lzc_lane/setup.tcl
set case $::env(GATE_CASE)
read_db $::env(GATE_DB)
read_libraries SS
set block [ord::get_db_block]

proc expect_failure {script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "gate held: [lindex [split $message \n] 0]"
  } else {
    puts "gate passed a spoiled lane"
  }
}

switch $case {
  unmatched {
    # Name a port that the lane does not have
    set sdc $build_dir/unmatched.sdc
    set file [open $sdc w]
    puts $file "source $::env(PHYS_SDC)"
    puts $file "set_input_delay -clock clk 100 \[get_ports rin_dat\]"
    close $file
    expect_failure {read_constraints $sdc}
  }
  unconstrained {
    # Drop the output delay of one port
    read_constraints $::env(PHYS_SDC)
    unset_output_delay -clock clk [get_ports st_idle]
    expect_failure {check_constraints}
  }
  macro {
    # Push a macro onto its neighbour
    read_constraints $::env(PHYS_SDC)
    set names [instances_of fakeram7_64x28]
    set first [$block findInst [lindex $names 0]]
    set second [$block findInst [lindex $names 1]]
    $second setPlacementStatus PLACED
    $second setLocation [[$first getBBox] xMin] [expr {[[$first getBBox] yMin] + 1000}]
    $second setPlacementStatus FIRM
    expect_failure {check_macros}
  }
  supply {
    # Take one cell off the ground net
    read_constraints $::env(PHYS_SDC)
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VSS] disconnect
        break
      }
    }
    expect_failure {check_supplies}
  }
}
