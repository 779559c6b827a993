# Two pins on one track

# Move the second south pin onto the first in a copy of the released pins
set db [odb::dbDatabase_create]
odb::read_db $db $::env(INPUT)
set block [[$db getChip] getBlock]
set south {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == 0} {
    lappend south [list [$box xMin] $bterm]
  }
}
set south [lsort -integer -index 0 $south]
lassign [lindex $south 0] first_x first
lassign [lindex $south 1] second_x second
set shape [lindex [[lindex [$second getBPins] 0] getBoxes] 0]
set layer [$shape getTechLayer]
set width [$shape getDX]
set height [$shape getDY]
odb::dbBPin_destroy [lindex [$second getBPins] 0]
set pin [odb::dbBPin_create $second]
odb::dbBox_create $pin $layer $first_x 0 [expr {$first_x + $width}] $height
$pin setPlacementStatus PLACED
puts "crowd: moved [$second getName] from x $second_x onto [$first getName]"
odb::write_db $db $::env(OUTPUT)
