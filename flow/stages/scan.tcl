source flow/stages/load.tcl
load_stage floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# Each DFFHQN becomes the SDFH of its drive and flavour in place, under its own name. SDFH has only QN, as
# DFFHQN has, so the function is unchanged; SI stays open until the chains are stitched after placement.
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
            lappend others "[$inst getName] ([$master getName])"
        }
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    $scan setLocation {*}$location
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $others]} {
    error "[llength $others] sequential cells have no scan twin: [lrange $others 0 9]"
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

# CLOCK GATE TEST ENABLES
# A gate's test enable tied low by synthesis is moved to scan_en, and a tie cell left without loads goes.
# A gate whose test enable the RTL drives from a port (the control clock gate, on scan_mode) keeps it.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    if {$old eq $scan_enable} { incr gates; continue }
    if {$old ne "NULL" && [llength [$old getBTerms]] > 0} continue
    if {$old ne "NULL"} { $enable disconnect }
    $enable connect $scan_enable
    incr gates
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
}
puts "scan: $gates clock gates take their test enable from scan_en"

global_connect
write_db $build_dir/scan.odb
