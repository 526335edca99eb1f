yosys -import
source flow/lib/platform.tcl
source flow/lib/design.tcl

set flavour_tags [split $::env(SYNTH_FLAVOURS) ,]
set mapping_liberty [platform_liberty SS $flavour_tags]
set dont_use {}
foreach pattern $synth_dont_use_cells {
    lappend dont_use -dont_use $pattern
}

# READ
# Every flavour's cells are known as boxes, because the wrappers instantiate kit cells by name.
foreach file [platform_liberty SS] {
    read_liberty -lib $file
}
read_liberty -lib [ram_liberty]

# The partitions are hardened blocks at the top, so only their ports are read there.
foreach file $::env(SYNTH_BLACKBOXES) {
    read_verilog -lib $file
}
foreach file $::env(SYNTH_RTL) {
    read_verilog -defer $file
}
foreach setting [split $::env(SYNTH_PARAMS) :] {
    if {$setting eq ""} continue
    lassign [split $setting =] name value
    chparam -set $name $value $level
}
hierarchy -check -top $level

# GENERIC SYNTHESIS
# Hierarchy names are joined with the netlist's own divider, so an instance path reads the same in the
# synthesized netlist, the layout and the constraints.
scratchpad -set flatten.separator /

# The generic ABC pass is skipped: its area mapping turned the prefix carries of wide incrementers back into
# ripple chains, which the delay mapping below could not undo.
synth -top $level -flatten -noabc -extra-map $::env(SYNTH_ADDER_MAP) -run begin:fine

# Synth's fine stage follows, with the options of opt -full less opt_share. That pass ignores the keep
# attribute. It merged the OR gates that drive the completion queue's kept ready_valid and stall_valid, and
# synthesis then tied the undriven wires to x.
opt -fast -full
memory_map
opt -mux_undef -mux_bool -undriven -fine
techmap -map +/techmap.v -map $::env(SYNTH_ADDER_MAP)
opt -fast
synth -top $level -run check:
opt_clean -purge

# CLOCK GATES
# A register whose reset wins over its enable is recast with the reset inside the enable, so that the gate
# covers it too.
dfflegalize -cell {$_DFF_?_} x -cell {$_DFFE_?P_} x -cell {$_SDFF_???_} x -cell {$_SDFFCE_???P_} x
opt_merge
opt_clean
# The registers named in SYNTH_UNGATED (the wires that they drive) are left out and keep their multiplexer.
set gated [list *]
foreach wire [split $::env(SYNTH_UNGATED) ,] {
    if {$wire eq ""} continue
    set registers [string trim [tee -q -s result.string select -list w:$wire %ci1:+\[Q\] t:*DFF* %i]]
    if {$registers eq ""} { error "SYNTH_UNGATED: no register drives $wire" }
    puts "SYNTH_UNGATED: [llength [split $registers \n]] registers on $wire keep their multiplexer"
    lappend gated w:$wire %ci1:+\[Q\] t:*DFF* %i %d
}
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_GATE_MIN) {*}$gated
yosys rename -enumerate -pattern clock_gate_% t:$clock_gate_cell

# REGISTER NAMES
# Each flip-flop takes the name of the register bit that it holds (count_reg[3] for count[3]), so that the
# layout and the equivalence proof read the RTL's names.
splitnets
yosys rename -wire t:*DFF*
yosys cd $level
set taken {}
foreach entry [split [string trim [tee -q -s result.string select -list *]] \n] {
    dict set taken [string range $entry [string length $level/] end] 1
}
foreach entry [split [string trim [tee -q -s result.string select -list t:*DFF*]] \n] {
    set name [string range $entry [string length $level/] end]
    if {![regexp {^(.*?)(\[[0-9]+\])?\$_[A-Z0-9_]+_$} $name -> base index]} continue
    set wanted ${base}_reg$index
    if {[dict exists $taken $wanted]} continue
    yosys rename $name $wanted
    dict set taken $wanted 1
}
yosys cd

# MAPPING
dfflibmap -liberty [platform_seq_liberty SS [lindex $flavour_tags 0]] {*}$dont_use
opt

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell [lindex $pass_buffer 0]"
puts $constraints "set_load $::env(SYNTH_ABC_LOAD_FF)"
close $constraints
set liberty_arguments {}
foreach file $mapping_liberty {
    lappend liberty_arguments -liberty $file
}
set script [expr {$::env(SYNTH_ABC_SCRIPT) eq "" ? {} : [list -script $::env(SYNTH_ABC_SCRIPT)]}]

# ABC takes every input as arriving at the clock edge, so it is free to fold a late port signal deep into the
# logic behind it. The logic behind a net marked keep is therefore mapped in a second pass, which sees that net
# as an input.
select -set behind w:* a:keep %i %coe* w:* %d
abc -D $::env(SYNTH_DELAY_PS) {*}$script {*}$liberty_arguments {*}$dont_use -constr $build_dir/abc.constr \
    t:* @behind %d
abc -D $::env(SYNTH_DELAY_PS) {*}$script {*}$liberty_arguments {*}$dont_use -constr $build_dir/abc.constr \
    @behind

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# CHECK AND WRITE
tee -o $build_dir/synth_check.txt check -assert -mapped
set stat_arguments {}
foreach file [concat [platform_liberty SS] [ram_liberty]] {
    lappend stat_arguments -liberty $file
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_arguments
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# NETLIST CHECK
# An undriven net or an x constant in the written netlist fails the stage, as would a netlist that the check
# cannot read.
set check_arguments {}
foreach file [concat [platform_liberty SS] [ram_liberty]] {
    lappend check_arguments --liberty $file
}
foreach file $::env(SYNTH_BLACKBOXES) {
    lappend check_arguments --blackbox $file
}
exec python3 flow/synth/netlist_check.py $build_dir/synth.v {*}$check_arguments \
    --report $build_dir/synth_netlist.txt >@ stdout 2>@ stderr
