# OUTLINE
partition_outline $die_height $utilization $core_margin_x $core_margin_y

# RECORD RAMS
# The even and odd record RAMs stand in the south corners, flush with two core edges so that every row beside
# them keeps its taps, and with their pins facing the logic between them.
set west [rams_matching $west_ram]
set east [rams_matching $east_ram]
if {[llength $west] != 1 || [llength $east] != 1} {
    error "expected one even and one odd record RAM, found [llength $west] and [llength $east]"
}
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
place_stack $west west [expr {double([$core yMin]) / $dbu}] MY
place_stack $east east [expr {double([$core yMin]) / $dbu}] R0
add_keepouts [concat $west $east] $macro_halo $ram_pin_strip

# PINS
# Events from slices 0 and 1 enter on the west edge and those from slices 2 and 3 on the east edge, above the
# RAMs. Everything else meets the top's band on the south edge, with the clock at the middle.
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set side_bottom [expr {double([[[lindex $west 0] getBBox] yMax]) / $dbu + $macro_halo + 2.0}]
proc slice_events {slice} {
    return [concat [bus_bits ob_free $slice 1] [bus_bits lc_free $slice 1] [bus_bits ret_valid $slice 1] \
        [bus_bits ret_slot [expr {5 * $slice}] 5] [bus_bits ret_beat [expr {2 * $slice}] 2] [bus_bits ret_error $slice 1] \
        [bus_bits gce_valid $slice 1] [bus_bits gce_record [expr {8 * $slice}] 8] [bus_bits gce_error $slice 1]]
}
place_pin_row [concat [slice_events 0] [slice_events 1]] west $side_bottom [expr {$side_bottom + 12.0}] $pin_layer_west_east
place_pin_row [concat [slice_events 2] [slice_events 3]] east $side_bottom [expr {$side_bottom + 12.0}] $pin_layer_west_east

set middle [expr {$width / 2}]
place_pin_row {clk} south $middle $middle $pin_layer_north_south
set south [port_names {dsc_* rd_* sh_* lc_* wr_* wi_* wd_* cpl_* st_* error* busy* clk_en rst_n rst_full_n
    scan_en scan_in* scan_out*}]
set half [expr {[llength $south] / 2}]
place_pin_row [lrange $south 0 [expr {$half - 1}]] south 1.0 [expr {$middle - 0.3}] $pin_layer_north_south
place_pin_row [lrange $south $half end] south [expr {$middle + 0.3}] [expr {$width - 1.0}] $pin_layer_north_south
