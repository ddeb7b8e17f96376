# One scan port of u_part5 on the north edge

set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {p5_scan_in[0]}] getBPins] 0]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]

# Put it at the mouth of the channel west of u_part5, as in earlier floorplans
set x [expr {[[[$block findInst u_part5] getBBox] xMin] - [rke::dbu 0.5]}]
set y [[$block getDieArea] yMax]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$x - [rke::dbu 0.024]}] [expr {$y - [rke::dbu 0.5]}] $x $y
