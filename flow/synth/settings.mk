# SYNTHESIS SETTINGS
SYNTH_THREADS := 1
# LVT comes first, so it gives the flip-flops and clock gates, and ABC's sizing takes SLVT where a path needs it.
SYNTH_FLAVOURS := L,SL

# ABC maps for this combinational delay, which is the 889 ps period less the uncertainty, the flip-flops'
# clock-to-output and setup, and about 100 ps for wires and placement.
SYNTH_DELAY_PS := 700
SYNTH_ABC_LOAD_FF := 4

# Enables of fewer registers keep their feedback multiplexer, which costs less than a gate and a clock branch.
SYNTH_GATE_MIN := 8

SYNTH_ADDER_MAP := +/choices/han-carlson.v

# Registers that keep their load multiplexer in place of a clock gate, as comma-separated names of the wires
# that they drive. None does now. The completion port register (cpl_data) was tried: its cpl_ready select then
# fanned out to 61 registers placed about 150 um from the west pins and clocked 73 ps before the port mean, and
# missed setup by 134 ps at SS after repair, against 23.4 ps on its clock gate's enable.
SYNTH_UNGATED_cce_slice :=
SYNTH_UNGATED_cce_seq :=
SYNTH_UNGATED_volery_cce :=

# The sequencer's 42-bit line counters need ABC's SOP balancing to keep their carries at logarithmic depth.
# The slice and the top meet the clock at synthesis with about 150 ps to spare under ABC's own delay script, and balancing
# would cost them 12 to 19% more cells for slack they do not need.
SYNTH_ABC_SCRIPT_cce_slice :=
SYNTH_ABC_SCRIPT_cce_seq := flow/synth/abc.script
SYNTH_ABC_SCRIPT_volery_cce :=

# Parameter overrides of the level's top module, as NAME=VALUE words, for trial runs only.
SYNTH_PARAMS :=

SYNTH_SETTINGS := SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_FLAVOURS=$(SYNTH_FLAVOURS) \
	SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) SYNTH_ABC_LOAD_FF=$(SYNTH_ABC_LOAD_FF) SYNTH_GATE_MIN=$(SYNTH_GATE_MIN) \
	SYNTH_ADDER_MAP=$(SYNTH_ADDER_MAP)
SYNTH_SCRIPTS := flow/synth/synth.tcl flow/synth/abc.script flow/synth/report.tcl flow/synth/netlist_check.py
