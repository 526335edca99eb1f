source flow/lib/platform.tcl
source flow/lib/design.tcl

set partitions [dict keys $partition_instances]
set out_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "$build_root/flat"}]
set edit [expr {[info exists ::env(FLAT_EDIT)] ? $::env(FLAT_EDIT) : ""}]

# Physical cells of the routed netlists have no timing view and stand as black boxes, which is harmless.
set physical_cells {FILLER* TAPCELL* DECAP*}

# INPUTS
# Each level's routed netlist and extracted parasitics, unless a variable of the same name gives another path.
proc flat_input {kind level} {
    global build_root
    set name FLAT_[string toupper $kind]_$level
    if {[info exists ::env($name)]} { return $::env($name) }
    return $build_root/$level/final.[dict get {netlist v spef spef} $kind]
}

proc flat_mode_sdc {mode} {
    if {[info exists ::env(FLAT_SDC)]} { return $::env(FLAT_SDC) }
    return [mode_sdc volery_cce $mode]
}

# Constraints that sign-off and the flow's stages read after a mode's own: the functional mode's false setup
# paths from the scan inputs.
proc flat_extra_sdc {mode} {
    if {[info exists ::env(FLAT_SDC)]} { return {} }
    return [dict get {func {constraints/volery_cce.func_scan.sdc} shift {}} $mode]
}

# The inputs of the given kinds that are missing, for every level.
proc missing_flat_files {kinds} {
    global partitions
    set missing {}
    foreach level [concat $partitions volery_cce] {
        foreach kind $kinds {
            set path [flat_input $kind $level]
            if {![file isfile $path]} { lappend missing "$kind of $level ($path)" }
        }
    }
    return $missing
}

proc check_flat_inputs {mode} {
    set missing [missing_flat_files {netlist spef}]
    foreach path [concat [flat_mode_sdc $mode] [flat_extra_sdc $mode]] {
        if {![file isfile $path]} { lappend missing "constraints ($path)" }
    }
    if {[llength $missing]} { error "missing [join $missing {, }]" }
}

# BLACK BOXES
# Every leaf cell but the physical ones must have a timing view, or paths through it are lost.
proc check_black_boxes {} {
    global physical_cells partitions
    set missing {}
    foreach inst [get_cells -hierarchical *] {
        set ref [get_property $inst ref_name]
        if {$ref in $partitions || $ref in $missing} continue
        set physical 0
        foreach pattern $physical_cells {
            if {[string match $pattern $ref]} { set physical 1 }
        }
        if {!$physical && [get_lib_cells -quiet */$ref] eq ""} { lappend missing $ref }
    }
    if {[llength $missing]} { error "cells without a timing view: [lrange $missing 0 9]" }
}

# ANNOTATION
# The drivers whose nets have loads but lack parasitics. A driver without a load, such as an unread SRAM
# output, has no wire to extract.
proc driver_has_load {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [sta::get_port_pin_error port [get_ports -quiet $name]] }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loaded 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { set loaded 1 }
    }
    $edges finish
    return $loaded
}

# Names counted by the partition instance that holds them, or top.
proc count_by_level {names} {
    global partition_instances
    set counts {}
    foreach name $names {
        set level top
        dict for {partition instances} $partition_instances {
            if {[lindex [split $name /] 0] in $instances} { set level [lindex [split $name /] 0] }
        }
        dict incr counts $level
    }
    return [join [lmap {level count} $counts {list $level $count}] {, }]
}

proc check_annotation {path} {
    report_parasitic_annotation -report_unannotated > $path
    set text [read [set channel [open $path]]]
    close $channel
    set counts {}
    foreach {match count kind} [regexp -all -inline -line {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $text] {
        dict set counts $kind $count
    }
    if {[dict size $counts] != 2} { error "report_parasitic_annotation gave no counts, see $path" }
    set lacking {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (.*) drivers\.$} $line -> kind]} continue
        if {![regexp {^ (\S+)$} $line -> name]} continue
        if {[driver_has_load $name]} { lappend lacking "$name ($kind)" }
    }
    return $lacking
}

# LOADING
proc read_flat_parasitics {} {
    global partition_instances
    read_spef [flat_input spef volery_cce]
    dict for {partition instances} $partition_instances {
        foreach instance $instances {
            read_spef -path $instance [flat_input spef $partition]
        }
    }
}

# Every level's netlist, linked flat on one corner's views.
proc link_flat_netlists {role} {
    global partitions
    read_platform_liberty [list $role]

    # Each physical cell would draw a black-box warning (STA-0198). The check after linking finds any
    # other cell without a view.
    suppress_msg 198
    foreach level [concat $partitions volery_cce] {
        read_verilog [flat_input netlist $level]
    }
    link_design volery_cce
    check_black_boxes
}

# One corner a session, as sign-off times it. The constraints see a built tree, so their port budgets count
# from the registers' mean arrival.
proc load_flat_design {mode role} {
    global out_dir edit
    check_flat_inputs $mode
    file mkdir $out_dir
    link_flat_netlists $role

    # The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it
    # is read, so the parasitics come first, as sign-off reads them; read after the SDC, they left the top's
    # third layout 13 ps of hold at FF that sign-off did not find. They are read again after the SDC.
    read_flat_parasitics
    set ::clock_tree_built 1
    read_sdc [flat_mode_sdc $mode]
    foreach path [flat_extra_sdc $mode] { read_sdc $path }
    if {[llength [all_clocks]]} { set_propagated_clock [all_clocks] }
    read_flat_parasitics
    if {$edit ne ""} { source $edit }
    return [check_annotation $out_dir/annotation_${mode}_[dict get $::corner_tags $role].txt]
}

# CLOCK ARRIVALS
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The early and late arrival of the rising clock edge at a pin, by clock, in ps from the clock's own edge at
# the clk pin.
proc rise_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
            set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
            if {[dict exists $found $clock $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
            }
            dict set found $clock $side $time
        }
        $paths finish
    }
    return $found
}

# The clock path of the rising edge at a clock pin by its late arrival, as pins from the pin back to its
# clock's source.
proc clock_path {pin} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set found {}
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
        set found [$path pins]
        break
    }
    $paths finish
    return $found
}

proc clock_path_pins {pin} {
    return [lmap step [clock_path $pin] {get_full_name $step}]
}

# The clock gate nearest a clock pin on its clock path, or none.
proc leaf_gate {pin} {
    foreach step [lrange [clock_path $pin] 1 end] {
        if {[$step is_top_level_port]} continue
        set cell [$step instance]
        if {[string match ICG* [get_property $cell ref_name]]} { return [get_full_name $cell] }
    }
    return none
}

# The clk pin's own arrival carries the driving cell and is taken off, as the flow's insertion report does.
proc find_clock_root {} {
    global root
    sta::worst_slack_cmd max
    set root_arrivals [rise_arrivals [sta::get_port_pin_error port [get_ports clk]]]
    if {![dict exists $root_arrivals clk_core max]} { error "no core clock arrival at the clk pin" }
    set root [dict get $root_arrivals clk_core]
}

# {clock {early late middle}} from the clk pin.
proc from_root {pin} {
    global root
    set found {}
    dict for {clock times} [rise_arrivals $pin] {
        if {![dict exists $times min] || ![dict exists $times max]} continue
        set early [expr {[dict get $times min] - [dict get $root min]}]
        set late [expr {[dict get $times max] - [dict get $root max]}]
        dict set found $clock [list $early $late [expr {($early + $late) / 2}]]
    }
    return $found
}

# The partition instance that holds a pin or a cell, or top for the top's own cells and ports.
proc group_of {name} {
    global partition_instances
    set first [lindex [split $name /] 0]
    dict for {partition instances} $partition_instances {
        if {$first in $instances} { return $first }
    }
    return top
}

# CELL AREAS
# {master {area class}} from the platform's LEFs, in um2, as make figures measures a master.
proc lef_cells {} {
    set found {}
    foreach file [platform_lefs] {
        set channel [open $file]
        set master ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
                set class ""
                set area ""
                continue
            }
            if {$master eq ""} continue
            regexp {^\s*CLASS\s+([^;]+?)\s*;} $line -> class
            if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
                set area [expr {$width * $height}]
            }
            if {[regexp "^\\s*END\\s+$master\\s*$" $line]} {
                if {$area eq "" || $class eq ""} { error "$master has no size or class in $file" }
                dict set found $master [list $area $class]
                set master ""
            }
        }
        close $channel
    }
    if {![dict size $found]} { error "no cell sizes in the platform LEFs" }
    return $found
}

# Hold buffers are the cells that repair_timing -hold inserts, named hold1, hold2 and on, and those that the
# ECO stages put at single hold endpoints, named eco_hold_0 and on, as make figures counts them.
proc is_hold_buffer {name} {
    return [regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} [lindex [split $name /] end]]
}
