# Enough endpoint hold buffers of the ECO's naming in the slice to pass a tenth of its cell area, so that the
# count is seen to take them.
set block [dict get $blocks cce_slice]
set master [[$block getDataBase] findMaster HB4xp67_ASAP7_75t_R]
for {set index 0} {$index < 2000} {incr index} {
    odb::dbInst_create $block $master eco_hold_[expr {900000 + $index}]
}
