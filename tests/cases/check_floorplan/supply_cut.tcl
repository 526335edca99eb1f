set inst [lindex [[ord::get_db_block] getInsts] 0]
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
    }
}
