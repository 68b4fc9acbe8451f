# Synthesis summary

set cells 0
set flops 0
set buffers 0
set slvt 0
set cell_area 0.0
set flop_area 0.0
set macros {}
set macro_area 0.0
set blocks {}

# Read cell counts and areas back from the statistics
# With hierarchy kept, only the totals after the design hierarchy count
set stat [open $out/stat.txt]
set text [read $stat]
close $stat
set start [string first "=== design hierarchy ===" $text]
if {$start >= 0} {
  set text [string range $text $start end]
}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> count area name]} continue
  if {[string match *_ASAP7_75t_* $name]} {
    incr cells $count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { incr slvt $count }
    if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
      incr flops $count
      set flop_area [expr {$flop_area + $area}]
    }
    if {[regexp {^(BUF|TIE)} $name]} { incr buffers $count }
  } elseif {[string match fake* $name]} {
    lappend macros "$name $count"
    set macro_area [expr {$macro_area + $area}]
  } elseif {$name in $::env(SYNTH_BLACKBOXES)} {
    lappend blocks "$name $count"
  }
}
if {$cells == 0} {
  error "no standard cell found in $out/stat.txt"
}

# Write the summary
set summary [open $out/summary.txt w]
puts $summary "design           $top"
puts $summary "cells            $cells"
puts $summary "flops            $flops"
puts $summary "logic cells      [expr {$cells - $buffers}] (buffers and ties aside)"
puts $summary [format "SLVT cells       %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area        %.1f um2 (flops %.1f)" $cell_area $flop_area]
puts $summary [format "macro area       %.1f um2" $macro_area]
puts $summary "macros           [join $macros {, }]"
if {[llength $blocks]} {
  puts $summary "blocks           [join $blocks {, }]"
}
close $summary
