foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match {u_store\\/*} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        break
    }
}
