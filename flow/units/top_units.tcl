# Cells per top unit

# Read the statistics of a synthesis that kept the hierarchy
set stat_file [lindex $argv 0]
if {![file isfile $stat_file] || ![file readable $stat_file]} {
  puts stderr "top units: cannot read $stat_file"
  exit 1
}
set stream [open $stat_file]
set text [read $stream]
close $stream

set hierarchy [string first "=== design hierarchy ===" $text]
if {$hierarchy < 0} {
  puts stderr "top units: no design hierarchy in $stat_file"
  exit 1
}
puts "top units: reading $stat_file"

# Add each module's own cells to its unit. A module is named after its
# instance path (lzc_return_path$kinvara_lzc.u_xbar.g_lane[0].u_dict_return);
# the generate scopes are dropped, so the copies of one instance form one unit,
# and a clock gate counts with the unit around it.
set units {}
set unit ""
foreach line [split [string range $text 0 [expr {$hierarchy - 1}]] "\n"] {
  if {[regexp {^=== (.+) ===$} $line -> module]} {
    set separator [string first $ $module]
    if {$separator < 0} {
      set path {}
      set top $module
    } else {
      set path [lrange [split [string range $module [expr {$separator + 1}] end] .] 1 end]
      set top [lindex [split [string range $module [expr {$separator + 1}] end] .] 0]
    }
    if {![info exists top_name]} {
      set top_name $top
    }
    if {$top ne $top_name} {
      puts stderr "top units: module $module lies outside $top_name"
      exit 1
    }
    set scopes {}
    foreach scope $path {
      if {[regexp {^g_\w+\[\d+\]$} $scope] || $scope eq "u_clock_gate"} continue
      lappend scopes $scope
    }
    set unit [expr {[llength $scopes] ? [join $scopes .] : $top}]
    if {$unit ni $units} {
      lappend units $unit
      set instances($unit) 0
      set cells($unit) 0
      set flops($unit) 0
      set buffers($unit) 0
      set area($unit) 0.0
    }
    if {[lindex $path end] ne "u_clock_gate"} {
      incr instances($unit)
    }
    continue
  }
  if {$unit eq ""} continue
  if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell_area cell]} continue
  incr cells($unit) $count
  set area($unit) [expr {$area($unit) + $cell_area}]
  if {[regexp {^(DFF|SDF|ASYNC)} $cell]} { incr flops($unit) $count }
  if {[regexp {^(BUF|TIE)} $cell]} { incr buffers($unit) $count }
}
if {[llength $units] == 0} {
  puts stderr "top units: no module found in $stat_file"
  exit 1
}

# Check the units against the design's total
set design_cells 0
foreach line [split [string range $text $hierarchy end] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_\S+$} $line -> count]} {
    incr design_cells $count
  }
}
set total_cells 0
foreach unit $units {
  incr total_cells $cells($unit)
}
if {$total_cells == 0 || $total_cells != $design_cells} {
  puts stderr "top units: units hold $total_cells cells, the design $design_cells"
  exit 1
}

# Print the units, largest first
set format "%-26s %9s %8s %8s %8s %14s"
puts [format $format unit instances cells flops buffers "cell area um2"]
set total_instances 0
set total_flops 0
set total_buffers 0
set total_area 0.0
foreach unit [lsort -command {apply {{a b} {expr {$::cells($b) - $::cells($a)}}}} $units] {
  puts [format $format $unit $instances($unit) $cells($unit) $flops($unit) $buffers($unit) \
    [format %.1f $area($unit)]]
  incr total_instances $instances($unit)
  incr total_flops $flops($unit)
  incr total_buffers $buffers($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts [format $format total $total_instances $total_cells $total_flops $total_buffers [format %.1f $total_area]]
