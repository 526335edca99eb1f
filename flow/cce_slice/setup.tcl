# FLOORPLAN
# The height is the row's, shared with the sequencer; the width is the outline's at RTL freeze.
set die_width 50.60
set die_height 133.0
set core_margin_x 1.08
set core_margin_y 2.16

# MACROS
set outbound_rams {u_store/*}
set inbound_rams {u_inbound/*}
set macro_halo 2.0
set ram_pin_strip 3.0

# PINS
set pin_layer_north_south M5
set pin_layer_west_east M4

# POWER GRID
set grid_style partition

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# SCAN
set scan_chains 4
set scan_no_chain_end {*stage1*}

# PLACEMENT
set place_density 0.65
