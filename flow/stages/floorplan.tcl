source flow/stages/load.tcl
source flow/stages/outline.tcl
source flow/stages/pins.tcl
source flow/stages/macros.tcl

load_netlist

# OUTLINE, MACROS AND PINS
source flow/$level/floorplan.tcl
check_every_macro_placed
check_every_pin_placed

# TAPS
# Rows are cut at the same halo as the keep-outs, and every row segment gets a tap within 25 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_[main_flavour] \
    -endcap_master TAPCELL_ASAP7_75t_[main_flavour] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/stages/grid_$grid_style.tcl

report_design_area
write_db $build_dir/floorplan.odb
