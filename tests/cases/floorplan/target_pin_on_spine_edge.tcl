set pin [lindex [[$block findBTerm tg_cmd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
