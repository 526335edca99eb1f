source flow/stages/load.tcl
source flow/stages/report.tcl
source flow/stages/arrival.tcl
source flow/stages/top_level.tcl
load_stage eco

# SETUP BY THRESHOLD VOLTAGE
# The ECO's detailed route can take a few ps from a path that the ECO repaired to its margin (2.1 ps from
# u_slice3/clk to axil_rdata_reg[3]/D on the seventh layout, which then read -0.1 ps at SS). A first session
# extracts the routed wires and names the data cells on each path under the margin at SS; the second session
# gives those cells the SLVT flavour of the same cell, whose layout differs only in its threshold implant, so
# that no wire changes. Extraction drops the router's patches, so the swap is made in a session of its own.
set swap_file $build_dir/reports/final.vt_swaps.txt
if {$::env(FINISH_PASS) eq "swaps"} {
    set_platform_rc
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/vt_swaps.spef
    read_routed_timing $build_dir/vt_swaps.spef {slow fast}
    set names {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 50 \
            -slack_max $::env(SETUP_MARGIN)] {
        foreach pin [[$path_end path] pins] {
            if {[sta::is_clock $pin]} break
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            set db_inst [sta::sta_to_db_inst $inst]
            if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$db_inst getMaster] getName] -> stem]} continue
            if {[[ord::get_db] findMaster ${stem}SL] eq "NULL"} continue
            set name [$db_inst getName]
            if {$name ni $names} { lappend names $name }
        }
    }
    set channel [open $swap_file w]
    foreach name $names { puts $channel $name }
    close $channel
    puts "finish: [llength $names] cells on setup paths under $::env(SETUP_MARGIN) ps take SLVT"
    exit
}
set channel [open $swap_file]
set swapped 0
foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set inst [[ord::get_db_block] findInst $name]
    regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr swapped
}
close $channel
puts "finish: $swapped cells swapped to SLVT"

# FILL
# Plain filler cells close every row, in each flavour that the rows hold, since the placer fills a gap with the
# flavour of its neighbours. Decap cells are left out, because added after routing they can break spacing to
# the wires.
set fillers {}
foreach tag [flavours_in_db] {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# EXTRACTION AND TIMING
set_platform_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_routed_timing $build_dir/final.spef {slow fast}
report_insertion $build_dir/reports/final.insertion.txt {slow fast}
report_stage final
report_clock_skew -scenes slow > $build_dir/reports/final.skew.txt
report_clock_skew -scenes fast >> $build_dir/reports/final.skew.txt
save_layout_picture $build_dir/final.png
