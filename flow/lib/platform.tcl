# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM

# Flavour tags as cell names end, with the names the Liberty files use. LVT comes first because the first
# flavour gives the flip-flops, the clock gates and the clock buffers.
set flavours {L SL R}
set flavour_names {L LVT SL SLVT R RVT}

# Corner tags as the Liberty files name them, for the roles that the flow and sign-off use.
set corner_tags {slow SS typical TT fast FF}

# CELL LISTS
# The platform bars the smallest drives, and DFFHQx4, DFFLQx4 and the asynchronous set-reset flop have no
# scan twin. Latches are never inferred.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Synthesis also leaves scan flops to the scan stage and clock gates to its own inference.
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]

# The hold buffers fall under *xp* above, so a hold repair that needs them must free these names.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set ram_cell fakeregfile_128x64
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set clock_gate_cell ICGx1_ASAP7_75t_L

# FILES
proc platform_liberty {corner {tags ""}} {
    global platform_lib_dir flavours flavour_names
    if {$tags eq ""} { set tags $flavours }
    set files {}
    foreach tag $tags {
        set vt [dict get $flavour_names $tag]
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $platform_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc platform_seq_liberty {corner tag} {
    global platform_lib_dir flavour_names
    return $platform_lib_dir/asap7sc7p5t_SEQ_[dict get $flavour_names $tag]_${corner}_nldm_220123.lib
}

# The SRAM has only a typical view, which serves every corner under its own derate.
proc ram_liberty {} {
    global platform_lib_dir ram_cell
    return $platform_lib_dir/$ram_cell.lib
}

proc platform_lefs {{tags ""}} {
    global platform_dir flavours ram_cell
    if {$tags eq ""} { set tags $flavours }
    set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach tag $tags {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    lappend files $platform_dir/lef/$ram_cell.lef
    return $files
}

# OPENROAD AND OPENSTA
proc read_platform_lefs {{tags ""}} {
    foreach file [platform_lefs $tags] {
        read_lef $file
    }
}

# Reads the cells and the SRAM for each role given, as named corners when there are several.
proc read_platform_liberty {roles {tags ""}} {
    global corner_tags platform_dir

    # The kit's timing groups from output ports (STA-1212) are harmless. OpenSTA alone lacks OpenROAD's
    # command for the platform's own suppression file.
    if {[info commands suppress_message] ne ""} {
        source $platform_dir/liberty_suppressions.tcl
    } else {
        suppress_msg 1212
    }
    if {[llength $roles] > 1} {
        define_corners {*}$roles
    }
    foreach role $roles {
        set corner [dict get $corner_tags $role]
        set where [expr {[llength $roles] > 1 ? [list -corner $role] : {}}]
        foreach file [platform_liberty $corner $tags] {
            read_liberty {*}$where $file
        }

        # The SRAM's one view serves every corner. Reading it again for the next corner draws a harmless
        # warning that the library exists (STA-1140).
        read_liberty {*}$where [ram_liberty]
    }
}

proc set_platform_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# OpenROAD takes this once a netlist is linked.
proc set_platform_dont_use {} {
    global dont_use_cells
    set_dont_use [get_lib_cells $dont_use_cells]
}
