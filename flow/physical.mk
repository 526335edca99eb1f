# PHYSICAL SETTINGS
PHYSICAL_THREADS := 8
OPENROAD := openroad -exit -no_init -threads $(PHYSICAL_THREADS)
STAGES += floorplan scan place abstract

# Each stage is redone when its own scripts, the flow library or the level's settings change.
STAGE_SCRIPTS_floorplan := $(addprefix flow/stages/,load.tcl outline.tcl pins.tcl macros.tcl floorplan.tcl \
	grid_partition.tcl grid_top.tcl)
STAGE_SCRIPTS_scan := $(addprefix flow/stages/,load.tcl scan.tcl)
STAGE_SCRIPTS_place := $(addprefix flow/stages/,load.tcl stitch.tcl report.tcl place.tcl)
STAGE_SCRIPTS_abstract := $(addprefix flow/stages/,load.tcl abstract.tcl)
scripts = $(FLOW_LIB) $(STAGE_SCRIPTS_$(1)) $(sort $(wildcard flow/$(2)/*.tcl))

# The top stands on its partitions' placement-stage views.
ABSTRACTS := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/abstract/$(partition).lef \
	$(BUILD)/$(partition)/abstract/$(partition)_SS.lib $(BUILD)/$(partition)/abstract/$(partition)_FF.lib)
ABSTRACTS_volery_cce := $(ABSTRACTS)

# FLOORPLAN
.PHONY: floorplan $(addprefix floorplan-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))

$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-%
	@flow/stage.sh $* floorplan \
		"$(BUILD)/$*/synth.v $(ABSTRACTS_$*) $(call scripts,floorplan,$*)" \
		"$(BUILD)/$*/floorplan.odb" "" \
		"$(OPENROAD) flow/stages/floorplan.tcl"

floorplan-volery_cce: $(addprefix abstract-,$(PARTITIONS))

# SCAN
.PHONY: $(addprefix scan-,$(LEVELS))
$(addprefix scan-,$(LEVELS)): scan-%: floorplan-%
	@flow/stage.sh $* scan \
		"$(BUILD)/$*/floorplan.odb $(ABSTRACTS_$*) $(call scripts,scan,$*)" \
		"$(BUILD)/$*/scan.odb" "" \
		"$(OPENROAD) flow/stages/scan.tcl"

# PLACEMENT
# The placed picture and the worst paths are kept under runs/ with each placement.
.PHONY: place $(addprefix place-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

$(addprefix place-,$(LEVELS)): place-%: scan-%
	@flow/stage.sh $* place \
		"$(BUILD)/$*/scan.odb $(ABSTRACTS_$*) constraints/$*.func.sdc $(call scripts,place,$*)" \
		"$(BUILD)/$*/placed.odb $(BUILD)/$*/placed.png" "QT_QPA_PLATFORM=offscreen" \
		"$(OPENROAD) flow/stages/place.tcl && mkdir -p runs/$* && cp $(BUILD)/$*/placed.png runs/$*/placed.png && \
		cp $(BUILD)/$*/reports/place.summary.txt runs/$*/place_paths.txt"

# PARTITION VIEWS
.PHONY: $(addprefix abstract-,$(PARTITIONS))
$(addprefix abstract-,$(PARTITIONS)): abstract-%: place-%
	@flow/stage.sh $* abstract \
		"$(BUILD)/$*/placed.odb constraints/$*.func.sdc $(call scripts,abstract,$*)" \
		"$(BUILD)/$*/abstract/$*.lef $(BUILD)/$*/abstract/$*_SS.lib $(BUILD)/$*/abstract/$*_FF.lib" "" \
		"ABSTRACT_ROLE=slow $(OPENROAD) flow/stages/abstract.tcl && ABSTRACT_ROLE=fast $(OPENROAD) flow/stages/abstract.tcl"


# FLOORPLAN AND SCAN TARGETS
.PHONY: check-floorplan check-floorplan-cases
check-floorplan: $(addprefix place-,$(LEVELS))
	@status=0; for level in $(LEVELS); do \
		LEVEL=$$level $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	done; exit $$status

check-floorplan-cases:
	@sh tests/cases/check_floorplan/run.sh

# README PICTURE
.PHONY: picture
picture: place-volery_cce
	LEVEL=volery_cce STAGE=placed PICTURE=$(CURDIR)/runs/volery_cce/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads 1 scripts/layout_picture.tcl
