set level $env(LEVEL)
read_db build/$level/$env(STAGE).odb

set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_block] getDefUnits])}]
set pixels [expr {min(1200, int(3 * $width_um))}]

save_image -width $pixels -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {{Misc/Detailed view} true} $env(PICTURE)
