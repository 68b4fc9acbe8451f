# Hold buffer trim for a routed database

# Remove hold buffers from the input paths that still miss setup, from the
# register end, while the endpoint keeps hold_floor of hold slack after
# buffer_delay for each buffer taken out (both in the SDC's time unit).
# Returns the nets to reroute.
proc eco_trim_hold_buffers {setup_floor hold_floor buffer_delay} {
  set nets {}
  set removed {}
  set_case_analysis 0 [get_ports scan_en]
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_floor] {
    lappend endpoints [list [get_full_name [[$path_end path] pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  unset_case_analysis [get_ports scan_en]
  foreach endpoint $endpoints {
    lassign $endpoint pin setup
    set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -to [get_pins $pin]] 0] slack]]
    set budget [expr {int(($hold - $hold_floor) / $buffer_delay)}]
    set chain {}
    set net [get_nets -of_objects [get_pins $pin]]
    while {[llength $chain] < $budget} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} break
      set cell [get_cells -of_objects $driver]
      if {![string match hold* [get_full_name $cell]] || ![string match BUF* [get_property $cell ref_name]]} break
      lappend chain [get_full_name $cell]
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    puts [format "eco: %s setup %.1f hold %.1f, %d hold buffers taken out" $pin $setup $hold [llength $chain]]
    if {$setup < -500 || $hold > 500} {
      error "eco: slack of $pin out of range"
    }
    foreach name $chain {
      foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      lappend removed $name
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  return $nets
}
