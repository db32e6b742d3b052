set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend tiles [list $inst [[$inst getBBox] xMin]]
  }
}
set tile [lindex [lsort -integer -index 1 $tiles] 3 0]
set box [$tile getBBox]
set x [$box xMin]
set y [$box yMin]
$tile setPlacementStatus PLACED
$tile setOrient MX
$tile setLocation $x $y
$tile setPlacementStatus FIRM
