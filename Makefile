.DEFAULT_GOAL := all
SHELL := /bin/sh

BUILD := build
export BUILD_ROOT := $(BUILD)

LEVELS := cce_slice cce_seq volery_cce
PARTITIONS := cce_slice cce_seq
STAGES := synth

# SOURCES
RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_cce_slice := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.v))
RTL_cce_seq := $(RTL_COMMON) $(sort $(wildcard rtl/seq/*.v))
RTL_volery_cce := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.v)) $(wildcard rtl/volery_cce.v)
BLACKBOXES_volery_cce := rtl/slice/cce_slice.v rtl/seq/cce_seq.v
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

include flow/synth/settings.mk
-include flow/physical.mk
-include flow/checks.mk
-include flow/pictures.mk
-include flow/handoff.mk
-include model/model.mk
-include flow/release.mk
include flow/ci.mk

# SYNTHESIS
.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%:
	@flow/stage.sh $* synth \
		"$(RTL_$*) $(BLACKBOXES_$*) $(FLOW_LIB) $(SYNTH_SCRIPTS) $(wildcard constraints/$*.func*.sdc)" \
		"$(BUILD)/$*/synth.v $(BUILD)/$*/synth_cells.txt" \
		"$(SYNTH_SETTINGS) SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT_$*) SYNTH_UNGATED=$(SYNTH_UNGATED_$*) SYNTH_PARAMS=$(subst $() ,:,$(SYNTH_PARAMS))" \
		"SYNTH_RTL='$(RTL_$*)' SYNTH_BLACKBOXES='$(BLACKBOXES_$*)' yosys -c flow/synth/synth.tcl && \
		sta -no_init -no_splash -threads $(SYNTH_THREADS) -exit flow/synth/report.tcl"

# EVERY RESULT SO FAR
# A plain make redoes each stage of each level that has run before, and each finds for itself whether its
# inputs have changed.
DONE := $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(if $(wildcard $(BUILD)/$(level)/$(stage).stamp),$(stage)-$(level))))
.PHONY: all
all: $(DONE)
