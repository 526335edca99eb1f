# LEVELS
set partition_instances {cce_slice {u_slice0 u_slice1 u_slice2 u_slice3} cce_seq {u_seq}}

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build_dir $build_root/$level

proc is_top {name} {
    return [expr {$name eq "volery_cce"}]
}

# CONSTRAINTS
proc mode_sdc {name mode} {
    return constraints/$name.$mode.sdc
}

proc read_mode_sdc {mode} {
    global level
    read_sdc [mode_sdc $level $mode]
}
