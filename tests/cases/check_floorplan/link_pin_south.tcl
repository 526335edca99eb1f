set bpin [lindex [[[ord::get_db_block] findBTerm lnk_st_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
