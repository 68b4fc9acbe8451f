# Timing estimate of the synthesised netlist

set top $::env(DESIGN)
set out $::env(SYNTH_OUT)
sta::set_thread_count $::env(SYNTH_THREADS)

# Read the SS views and the netlist
suppress_msg 1212
foreach lib [lsort [glob $out/lib/*.lib]] {
  read_liberty $lib
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
foreach lib $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $out/synth.v
link_design $top

# Time the mode without wires or a clock tree
set mode $::env(SYNTH_MODE)
read_sdc flow/constraints/$top.$mode.sdc
set report $out/timing.$mode.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $report
report_checks -path_delay max -fields {fanout slew cap} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
check_setup -verbose >> $report
puts [format "synth $top: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, report in %s" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $report]
