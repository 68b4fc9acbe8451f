# Spoiled lane placement

# Turn the history macro so its pins face the west edge, and move one bank
# pin to the west edge.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "spoil: [$inst getName] turned to R0"
  }
}
set bpin [lindex [[$block findBTerm {bk_drsp_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set y [$box yMin]
set height [expr {[$box yMax] - $y}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 $y 48 [expr {$y + $height}]
puts "spoil: bk_drsp_data\[0\] moved to the west edge"
write_db $::env(CHECK_TARGET)
