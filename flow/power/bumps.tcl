# Bump sites of the top

set out $::env(BUMP_OUT)
set supply $::env(IR_SUPPLY)
file mkdir $out
puts "bumps: reading $::env(IR_DB)"
read_db $::env(IR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lay out the specification's array of micro-bumps at 43.2 um, VDD where
# the column and row add up to an even number and VSS elsewhere
set pitch 43.2
set first {27.74 27.74}
set columns 13
set rows 8
set pad 25.0

# Collect the straps of one net on one layer, in um
proc straps {net layer_name} {
  global block dbu
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {[llength $boxes] == 0} {
    error "no $layer_name strap on $net"
  }
  return $boxes
}

# Check the die against the array
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign $first x_first y_first
set x_last [expr {$x_first + ($columns - 1) * $pitch}]
set y_last [expr {$y_first + ($rows - 1) * $pitch}]
if {$x_first - $pad / 2 < $die_x0 || $y_first - $pad / 2 < $die_y0 || $x_last + $pad / 2 > $die_x1 || $y_last + $pad / 2 > $die_y1} {
  error "bump array runs off the die ([ord::get_die_area])"
}

# Put a source on every crossing of the net's M9 and M8 straps that lies wholly
# under the round pad
set sites [open $out/sites.csv w]
puts $sites "bump,net,x,y,sources"
foreach net {VDD VSS} {
  set vertical($net) [straps $net M9]
  set horizontal($net) [straps $net M8]
  set sources($net) {}
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$x_first + $column * $pitch}]
    set y [expr {$y_first + $row * $pitch}]
    set count 0
    foreach strap $vertical($net) {
      lassign $strap sx0 sy0 sx1 sy1
      set strap_x [expr {($sx0 + $sx1) / 2}]
      set reach_x [expr {abs($strap_x - $x) + ($sx1 - $sx0) / 2}]
      if {$reach_x > $pad / 2} continue
      foreach cross $horizontal($net) {
        lassign $cross cx0 cy0 cx1 cy1
        set cross_y [expr {($cy0 + $cy1) / 2}]
        set reach_y [expr {abs($cross_y - $y) + ($cy1 - $cy0) / 2}]
        if {hypot($reach_x, $reach_y) > $pad / 2 || $strap_x < $cx0 || $strap_x > $cx1 || $cross_y < $sy0 || $cross_y > $sy1} continue
        lappend sources($net) [list [format %.3f $strap_x] [format %.3f $cross_y]]
        incr count
      }
    }
    if {$count == 0} {
      error "bump at ($x, $y) meets no $net strap crossing"
    }
    puts $sites [format "B%d_%d,%s,%.3f,%.3f,%d" $column $row $net $x $y $count]
  }
}
close $sites

# Write the sources for PSM (x, y, size, volts) and for signoff, a bump row a line
set toml [open $out/power.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc [open $out/$net.vsrc w]
  set rows_text {}
  set row_y ""
  set row {}
  foreach point [lsort -real -index 1 [lsort -real -index 0 [lsort -unique $sources($net)]]] {
    lassign $point x y
    puts $vsrc "$x,$y,1.6,$volts"
    if {$y ne $row_y && [llength $row] > 0} {
      lappend rows_text [join $row ", "]
      set row {}
    }
    set row_y $y
    lappend row "\[\"M9\", $x, $y\]"
  }
  lappend rows_text [join $row ", "]
  close $vsrc
  puts $toml "sources.$net = \["
  foreach line $rows_text {
    puts $toml "  $line,"
  }
  puts $toml "\]"
  puts "bumps: $net [llength $sources($net)] sources"
}
close $toml
