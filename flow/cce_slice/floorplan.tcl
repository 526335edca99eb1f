# OUTLINE
# Held at the outline at RTL freeze (architecture plan, Corrections after the first full pass), which the die
# area limit holds.
fixed_outline $die_width $die_height $core_margin_x $core_margin_y

# STAGING RAMS
# Outbound staging stands against the west edge and inbound staging against the east edge, each stack centred
# on the core's height and with its pins facing the logic between them.
set outbound [rams_matching $outbound_rams]
set inbound [rams_matching $inbound_rams]
if {[llength $outbound] != 2 || [llength $inbound] != 2} {
    error "expected two outbound and two inbound staging RAMs, found [llength $outbound] and [llength $inbound]"
}
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stack_height [expr {2 * [[[lindex $outbound 0] getMaster] getHeight]}]
set stack_bottom [expr {double([$core yMin] + [$core yMax] - $stack_height) / 2 / $dbu}]
place_stack $outbound west $stack_bottom MY
place_stack $inbound east $stack_bottom R0
add_keepouts [concat $outbound $inbound] $macro_halo $ram_pin_strip

# PINS
# North: the link channels in the order in which data crosses the slice, stores above the outbound stack
# and load returns above the inbound stack.
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set link [port_names {lnk_st_valid lnk_st_hdr* lnk_st_data* lnk_st_credit lnk_ld_valid lnk_ld_hdr* lnk_ld_credit
    lnk_gc_valid lnk_gc_hdr* lnk_gc_credit lnk_rsp_valid lnk_rsp_tag* lnk_rsp_hdr* lnk_rsp_data* lnk_*}]
place_pin_row $link north 1.0 [expr {$width - 1.0}] $pin_layer_north_south

# South: outbound lane data under the outbound stack, inbound read data under the inbound stack, and the
# commands, events and controls between them with the clock at the middle.
set lane_in [port_names {ob_valid ob_data*}]
set lane_out [port_names {ir_valid ir_slot* ir_beat* ird_valid ird_data*}]
set middle [expr {$width / 2}]
place_pin_row $lane_in south 1.0 [expr {$middle - 8.0}] $pin_layer_north_south
place_pin_row $lane_out south [expr {$middle + 8.0}] [expr {$width - 1.0}] $pin_layer_north_south
place_pin_row {clk} south $middle $middle $pin_layer_north_south
set controls [port_names {gen* sh_* lc_* ob_free* lc_free* ret_* gce_* stale* error* busy* clk_en rst_n rst_full_n
    scan_en scan_in* scan_out*}]
set half [expr {[llength $controls] / 2}]
place_pin_row [lrange $controls 0 [expr {$half - 1}]] south [expr {$middle - 7.5}] [expr {$middle - 0.3}] $pin_layer_north_south
place_pin_row [lrange $controls $half end] south [expr {$middle + 0.3}] [expr {$middle + 7.5}] $pin_layer_north_south
