# Timing session helpers

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set session_start [clock seconds]

proc progress {text} {
  puts [format "%s: %s (%d s)" $::session_name $text [expr {[clock seconds] - $::session_start}]]
}

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
}

# Output of a command as text
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Run a command and stop on any warning or error it prints
proc strictly {what args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$what: $message"
  }
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    error "$what:\n[join [lrange $faults 0 19] \n]"
  }
  puts "$::session_name: $what"
  return $text
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Read the flow's cell libraries of one corner and the memories of both levels
proc read_cell_libraries {corner} {
  # flow.tcl sets the thread count, which sta names apart
  if {[info commands set_thread_count] eq ""} {
    proc ::set_thread_count {count} {
      sta::set_thread_count $count
    }
  }
  set ::env(PHYS_OUT) $::env(TIMING_OUT)
  set ::env(PHYS_THREADS) $::env(TIMING_THREADS)
  uplevel #0 source flow/lzc_lane/setup.tcl
  set masters $::macro_masters
  uplevel #0 source flow/kinvara_lzc/setup.tcl
  lappend masters {*}$::macro_masters

  suppress_msg 1212
  set libraries [library_files $corner]
  if {[llength $libraries] == 0} {
    error "no $corner library under $::platform_dir/lib/NLDM"
  }
  foreach master $masters {
    lappend libraries $::platform_dir/lib/NLDM/$master.lib
  }
  foreach file $libraries {
    need_file $file
    strictly "read [file tail $file]" read_liberty $file
  }
}

# Link a design, allowing only tap cells, which have no Liberty view
proc link_checked {design} {
  sta::redirect_string_begin
  set failed [catch {link_design $design} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "link: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp {module (TAPCELL|DECAPx[0-9]+|FILLER|FILLERxp5)_ASAP7_75t_\w+ not found} $line]} {
      error "link: $line"
    }
  }
  set black_boxes {}
  set count 0
  foreach instance [sta::network_leaf_instances] {
    incr count
    if {[$instance liberty_cell] ne "NULL"} continue
    set pins [$instance pin_iterator]
    if {[$pins has_next]} {
      lappend black_boxes [get_full_name $instance]
    }
    $pins finish
  }
  if {[llength $black_boxes] > 0} {
    error "[llength $black_boxes] black boxes, first [lrange $black_boxes 0 4]"
  }
  puts "$::session_name: linked $design, $count leaf cells"
}

# Every lane must be a module of lzc_lane, not a black box
proc check_lanes {} {
  foreach lane $::lanes {
    set instance [get_cells -quiet $lane]
    if {[llength $instance] != 1} {
      error "the top's netlist has no instance $lane"
    }
    if {[get_property $instance ref_name] ne "lzc_lane" || ![get_property $instance is_hierarchical]} {
      error "$lane is not a module of lzc_lane"
    }
  }
  puts "$::session_name: four lanes as modules"
}

# Leaf loads and output ports on the net of a driver, across the hierarchy
proc load_count {driver} {
  set count 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Check that every driver with a load has parasitics. With an ideal clock the
# stand-in has none on clock nets, whose delay is then not used.
proc check_annotation {clock_kind} {
  set listing [captured report_parasitic_annotation -report_unannotated]
  set section ""
  set counts {}
  set missing {}
  set skipped {unloaded 0 clock 0}
  foreach line [split $listing "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set port [get_ports -quiet $name]
        if {[llength $port] == 0} {
          error "parasitic annotation: no pin $name"
        }
        set pin [sta::get_port_pin $port]
      }
      if {[load_count $pin] == 0} {
        dict incr skipped unloaded
      } elseif {$clock_kind eq "ideal" && [sta::is_clock $pin]} {
        dict incr skipped clock
      } else {
        lappend missing "$name ($section)"
      }
    } elseif {[regexp {^  \S+$} $line] && $section eq "partially unannotated"} {
      # A load left without parasitics, listed under its driver
    } elseif {[string trim $line] ne ""} {
      error "parasitic annotation: unparsed line '$line'"
    }
  }
  if {[dict size $counts] != 2} {
    error "parasitic annotation: no driver counts in\n$listing"
  }
  if {[llength $missing] > 0} {
    puts [join [lrange $missing 0 19] "\n"]
    error "[llength $missing] loaded drivers have no or partial parasitics"
  }
  puts "$::session_name: every loaded driver annotated ([dict get $skipped unloaded] without load and [dict get $skipped clock] on the ideal clock left out)"
}
