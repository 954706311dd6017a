# Bad input for the floorplan check: a register slice pin moved onto the notch's north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {s_axi_rdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set x [expr {[$die xMax] - 5000}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
