# One scan flop takes its enable from a tie cell instead of scan_en.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_enable_tie]
set low [odb::dbNet_create $block case_enable_low]
[$tie findITerm L] connect $low
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect $low
        break
    }
}
