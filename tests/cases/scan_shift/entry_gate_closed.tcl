# The partition's entry gate, on the clock port, loses its test enable.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_gate_tie]
set low [odb::dbNet_create $block case_gate_low]
[$tie findITerm L] connect $low
set clock [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $clock} {
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect $low
    }
}
