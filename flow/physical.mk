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
scripts = $(FLOW_LIB) $(STAGE_SCRIPTS_$(1)) $(LEVEL_SCRIPTS_$(1)_$(2)) $(sort $(wildcard flow/$(2)/*.tcl))
# The slice's tree gives far registers leaves of their own (stray_distance in its clock settings).
LEVEL_SCRIPTS_cts_cce_slice := flow/stages/strays.tcl

# The top is placed on its partitions' routed abstracts, and timed before its own tree on their placement-stage
# Liberty, which carries no insertion, because the top's clocks are still ideal then.
ABSTRACTS := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition).lef \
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

floorplan-volery_cce: $(addprefix abstract-,$(PARTITIONS)) $(addprefix views-,$(PARTITIONS))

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
		"$(BUILD)/$*/scan.odb $(ABSTRACTS_$*) $(wildcard constraints/$*.func*.sdc) $(call scripts,place,$*)" \
		"$(BUILD)/$*/placed.odb $(BUILD)/$*/placed.png" "QT_QPA_PLATFORM=offscreen" \
		"$(OPENROAD) flow/stages/place.tcl && mkdir -p runs/$* && cp $(BUILD)/$*/placed.png runs/$*/placed.png && \
		cp $(BUILD)/$*/reports/place.summary.txt runs/$*/place_paths.txt"

# PARTITION VIEWS
.PHONY: $(addprefix abstract-,$(PARTITIONS))
$(addprefix abstract-,$(PARTITIONS)): abstract-%: place-%
	@flow/stage.sh $* abstract \
		"$(BUILD)/$*/placed.odb $(wildcard constraints/$*.func*.sdc) $(call scripts,abstract,$*)" \
		"$(BUILD)/$*/abstract/$*_SS.lib $(BUILD)/$*/abstract/$*_FF.lib" "" \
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

# CLOCK TREE TO LAYOUT SETTINGS
# Margins are in ps. Hold keeps 6 ps at sign-off because flat timing at the top can read a partition's hold
# 4 to 6 ps worse than the partition alone. Routing took up to 14 ps of hold from the slice and 6 ps from the
# sequencer, which the repair after routing wins back. That repair routes the block again in detail, which
# takes 46 minutes on the sequencer, so the sequencer takes the larger margin before routing instead.
HOLD_MARGIN_cce_slice := 6
HOLD_MARGIN_cce_seq := 14
repair_settings = SETUP_MARGIN=5 HOLD_MARGIN=$(HOLD_MARGIN_$(1))
route_settings = $(call repair_settings,$(1)) ROUTE_ADJUSTMENT=0.25 ROUTE_ITERATIONS=64
ECO_SETTINGS := SETUP_MARGIN=2 HOLD_MARGIN=6 ROUTE_ITERATIONS=64
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_SETTINGS := STREAM_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	STREAM_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef' \
	STREAM_CELLS='$(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)' \
	STREAM_ALLOW_EMPTY='^fakeregfile'
STAGES += cts repair balance route eco final views

STAGE_SCRIPTS_cts := $(addprefix flow/stages/,load.tcl report.tcl arrival.tcl cts.tcl)
STAGE_SCRIPTS_repair := $(addprefix flow/stages/,load.tcl report.tcl arrival.tcl repair.tcl)
STAGE_SCRIPTS_route := $(addprefix flow/stages/,load.tcl report.tcl arrival.tcl route.tcl)
STAGE_SCRIPTS_eco := $(addprefix flow/stages/,load.tcl report.tcl arrival.tcl eco.tcl)
STAGE_SCRIPTS_final := $(addprefix flow/stages/,load.tcl report.tcl arrival.tcl finish.tcl stream.py)
STAGE_SCRIPTS_views := $(addprefix flow/stages/,load.tcl arrival.tcl view_tables.tcl views.tcl) flow/volery_cce/clock.tcl

# CLOCK TREE
.PHONY: $(addprefix cts-,$(PARTITIONS))
$(addprefix cts-,$(PARTITIONS)): cts-%: place-%
	@flow/stage.sh $* cts \
		"$(BUILD)/$*/placed.odb $(wildcard constraints/$*.func*.sdc) $(call scripts,cts,$*)" \
		"$(BUILD)/$*/cts.odb" "QT_QPA_PLATFORM=offscreen" \
		"$(OPENROAD) flow/stages/cts.tcl"

# TIMING REPAIR
.PHONY: $(addprefix repair-,$(PARTITIONS))
$(addprefix repair-,$(PARTITIONS)): repair-%: cts-%
	@flow/stage.sh $* repair \
		"$(BUILD)/$*/cts.odb $(wildcard constraints/$*.func*.sdc) $(call scripts,repair,$*)" \
		"$(BUILD)/$*/repaired.odb" "$(call repair_settings,$*)" \
		"$(OPENROAD) flow/stages/repair.tcl"

# ROUTING
.PHONY: $(addprefix route-,$(PARTITIONS))
$(addprefix route-,$(PARTITIONS)): route-%: repair-%
	@flow/stage.sh $* route \
		"$(BUILD)/$*/repaired.odb $(wildcard constraints/$*.func*.sdc) $(call scripts,route,$*)" \
		"$(BUILD)/$*/routed.odb" "$(call route_settings,$*)" \
		"$(OPENROAD) flow/stages/route.tcl"

# REPAIR ON EXTRACTED PARASITICS
.PHONY: $(addprefix eco-,$(PARTITIONS))
$(addprefix eco-,$(PARTITIONS)): eco-%: route-%
	@flow/stage.sh $* eco \
		"$(BUILD)/$*/routed.odb $(wildcard constraints/$*.func*.sdc) $(call scripts,eco,$*)" \
		"$(BUILD)/$*/eco.odb" "$(ECO_SETTINGS)" \
		"$(OPENROAD) flow/stages/eco.tcl"

# FILL, OUTPUTS AND GDS
# The final picture, the timing summary and the clock insertion are kept under runs/ with each layout.
.PHONY: $(addprefix final-,$(PARTITIONS))
$(addprefix final-,$(PARTITIONS)): final-%: eco-%
	@flow/stage.sh $* final \
		"$(BUILD)/$*/eco.odb $(wildcard constraints/$*.func*.sdc) $(call scripts,final,$*)" \
		"$(BUILD)/$*/final.odb $(BUILD)/$*/final.def $(BUILD)/$*/final.v $(BUILD)/$*/final.spef $(BUILD)/$*/final.gds" \
		"QT_QPA_PLATFORM=offscreen" \
		"$(OPENROAD) flow/stages/finish.tcl && \
		$(STREAM_SETTINGS) STREAM_DEF=$(BUILD)/$*/final.def STREAM_GDS=$(BUILD)/$*/final.gds STREAM_TOP=$* \
		klayout -zz -r flow/stages/stream.py && \
		mkdir -p runs/$* && cp $(BUILD)/$*/final.png runs/$*/final.png && \
		cp $(BUILD)/$*/reports/final.summary.txt runs/$*/final_paths.txt && \
		cp $(BUILD)/$*/reports/final.insertion.txt runs/$*/final_insertion.txt"

# HAND-OFF VIEWS
.PHONY: $(addprefix views-,$(PARTITIONS))
$(addprefix views-,$(PARTITIONS)): views-%: final-%
	@flow/stage.sh $* views \
		"$(BUILD)/$*/final.odb $(BUILD)/$*/final.spef $(wildcard constraints/$*.func*.sdc) $(call scripts,views,$*)" \
		"$(BUILD)/$*/views/$*.lef $(BUILD)/$*/views/$*_SS.lib $(BUILD)/$*/views/$*_TT.lib $(BUILD)/$*/views/$*_FF.lib \
		$(foreach corner,SS TT FF,$(BUILD)/$*/views/insertion_$(corner).txt)" "" \
		"for role in slow typical fast; do \
		VIEW_ROLE=\$$role VIEW_PASS=slew $(OPENROAD) flow/stages/views.tcl && \
		VIEW_ROLE=\$$role VIEW_PASS=model $(OPENROAD) flow/stages/views.tcl || exit 1; done"

# TOP LEVEL FROM THE CLOCK TREE ON
# The top's stages after placement read the partitions' routed views and arrival reports, so a new partition
# layout rebuilds the top from its clock tree.
TOP_VIEWS := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition).lef \
	$(foreach corner,SS TT FF,$(BUILD)/$(partition)/views/$(partition)_$(corner).lib) \
	$(foreach corner,SS FF,$(BUILD)/$(partition)/views/insertion_$(corner).txt))
STAGE_SCRIPTS_trunk := $(addprefix flow/stages/,load.tcl top_level.tcl report.tcl arrival.tcl balance.tcl trunk.tcl)

.PHONY: cts-volery_cce
cts-volery_cce: place-volery_cce $(addprefix views-,$(PARTITIONS))
	@flow/stage.sh volery_cce cts \
		"$(BUILD)/volery_cce/placed.odb $(ABSTRACTS) $(TOP_VIEWS) $(wildcard constraints/volery_cce.func*.sdc) \
		$(call scripts,trunk,volery_cce)" \
		"$(BUILD)/volery_cce/cts.odb" "QT_QPA_PLATFORM=offscreen" \
		"$(OPENROAD) flow/stages/trunk.tcl"

# The top is timed on the partitions' views, as sign-off times it, so its hold margin needs no allowance for
# flat timing inside a partition.
TOP_REPAIR_SETTINGS := SETUP_MARGIN=5 HOLD_MARGIN=2
TOP_ROUTE_SETTINGS := $(TOP_REPAIR_SETTINGS) ROUTE_ADJUSTMENT=0.25 ROUTE_ITERATIONS=64
# The ECO's own detailed route took 2.1 ps of setup from u_slice3/clk to axil_rdata_reg[3]/D on the seventh
# layout, which the ECO had repaired to its margin of 2 ps, so its setup margin is 5 ps as before routing.
TOP_ECO_SETTINGS := SETUP_MARGIN=5 HOLD_MARGIN=5 ROUTE_ITERATIONS=64
STAGE_SCRIPTS_top_repair := $(addprefix flow/stages/,load.tcl top_level.tcl report.tcl arrival.tcl top_repair.tcl)
STAGE_SCRIPTS_top_balance := $(addprefix flow/stages/,load.tcl top_level.tcl report.tcl arrival.tcl balance.tcl top_balance.tcl)
STAGE_SCRIPTS_top_route := $(addprefix flow/stages/,load.tcl top_level.tcl report.tcl arrival.tcl top_route.tcl)
STAGE_SCRIPTS_top_eco := $(addprefix flow/stages/,load.tcl top_level.tcl report.tcl arrival.tcl top_eco.tcl top_eco_hold.tcl \
	top_eco_flat.tcl top_reroute.tcl) scripts/flat_design.tcl
# The ECO's flat hold check reads the partitions' routed netlists and parasitics beside the top's own.
ECO_FLAT := FLAT_NETLIST_volery_cce=$(BUILD)/volery_cce/eco_check.v FLAT_SPEF_volery_cce=$(BUILD)/volery_cce/eco_check.spef \
	FLAT_DIR=$(BUILD)/volery_cce/reports/eco_flat timeout 1800 sta -no_init -no_splash -threads $(PHYSICAL_THREADS) -exit
STAGE_SCRIPTS_top_final := $(addprefix flow/stages/,load.tcl top_level.tcl report.tcl arrival.tcl top_finish.tcl \
	stream.py merge.py)
STAGE_SCRIPTS_top_views := $(addprefix flow/stages/,load.tcl top_level.tcl view_tables.tcl top_views.tcl)
TOP_GDS := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.gds)
TOP_HANDOFF := $(BUILD)/volery_cce/views

.PHONY: repair-volery_cce balance-volery_cce route-volery_cce eco-volery_cce final-volery_cce views-volery_cce
repair-volery_cce: cts-volery_cce
	@flow/stage.sh volery_cce repair \
		"$(BUILD)/volery_cce/cts.odb $(TOP_VIEWS) $(wildcard constraints/volery_cce.func*.sdc) $(call scripts,top_repair,volery_cce)" \
		"$(BUILD)/volery_cce/repaired.odb" "$(TOP_REPAIR_SETTINGS)" \
		"$(OPENROAD) flow/stages/top_repair.tcl"

# The top's branches are balanced again on global routes before routing.
balance-volery_cce: repair-volery_cce
	@flow/stage.sh volery_cce balance \
		"$(BUILD)/volery_cce/repaired.odb $(TOP_VIEWS) $(wildcard constraints/volery_cce.func*.sdc) $(call scripts,top_balance,volery_cce)" \
		"$(BUILD)/volery_cce/balanced.odb" "ROUTE_ADJUSTMENT=0.25" \
		"$(OPENROAD) flow/stages/top_balance.tcl"

route-volery_cce: balance-volery_cce
	@flow/stage.sh volery_cce route \
		"$(BUILD)/volery_cce/balanced.odb $(TOP_VIEWS) $(wildcard constraints/volery_cce.func*.sdc) $(call scripts,top_route,volery_cce)" \
		"$(BUILD)/volery_cce/routed.odb" "$(TOP_ROUTE_SETTINGS)" \
		"$(OPENROAD) flow/stages/top_route.tcl"

eco-volery_cce: route-volery_cce
	@flow/stage.sh volery_cce eco \
		"$(BUILD)/volery_cce/routed.odb $(TOP_VIEWS) $(wildcard constraints/volery_cce.func*.sdc) \
		constraints/volery_cce.shift.sdc $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.v $(BUILD)/$(partition)/final.spef) \
		$(call scripts,top_eco,volery_cce)" \
		"$(BUILD)/volery_cce/eco.odb" "$(TOP_ECO_SETTINGS)" \
		"$(OPENROAD) flow/stages/top_eco.tcl && \
		for round in 1 2 3 4 5; do \
			for role in slow typical fast; do for mode in func shift; do \
				ECO_PASS=check ECO_ROLE=\$$role ECO_MODE=\$$mode $(OPENROAD) flow/stages/top_eco_hold.tcl || exit 1; \
			done; done; \
			for role in slow fast; do for mode in func shift; do \
				ECO_ROLE=\$$role ECO_MODE=\$$mode $(ECO_FLAT) flow/stages/top_eco_flat.tcl || exit 1; \
			done; done; \
			ECO_PASS=mend ECO_ROUND=\$$round ECO_ROUNDS=5 $(OPENROAD) flow/stages/top_eco_hold.tcl || exit 1; \
			[ -f $(BUILD)/volery_cce/reports/eco.hold_clean ] && break; \
		done; true"

# The streamed top holds an empty cell for each partition, which the merge fills from the partition's GDS.
final-volery_cce: eco-volery_cce $(addprefix final-,$(PARTITIONS))
	@flow/stage.sh volery_cce final \
		"$(BUILD)/volery_cce/eco.odb $(TOP_VIEWS) $(TOP_GDS) $(wildcard constraints/volery_cce.func*.sdc) \
		$(call scripts,top_final,volery_cce)" \
		"$(BUILD)/volery_cce/final.odb $(BUILD)/volery_cce/final.def $(BUILD)/volery_cce/final.v \
		$(BUILD)/volery_cce/final.spef $(BUILD)/volery_cce/final.gds" \
		"QT_QPA_PLATFORM=offscreen SETUP_MARGIN=5" \
		"FINISH_PASS=swaps $(OPENROAD) flow/stages/top_finish.tcl && FINISH_PASS=final $(OPENROAD) flow/stages/top_finish.tcl && \
		$(STREAM_SETTINGS) STREAM_ALLOW_EMPTY='^(fakeregfile_128x64|$(subst $() ,|,$(PARTITIONS)))$$' \
		STREAM_DEF=$(BUILD)/volery_cce/final.def STREAM_GDS=$(BUILD)/volery_cce/final.gds STREAM_TOP=volery_cce \
		klayout -zz -r flow/stages/stream.py && \
		MERGE_GDS=$(BUILD)/volery_cce/final.gds MERGE_TOP=volery_cce \
		MERGE_BLOCKS='$(foreach partition,$(PARTITIONS),$(partition)=$(BUILD)/$(partition)/final.gds)' \
		klayout -zz -r flow/stages/merge.py && \
		mkdir -p runs/volery_cce && cp $(BUILD)/volery_cce/final.png runs/volery_cce/final.png && \
		cp $(BUILD)/volery_cce/reports/final.summary.txt runs/volery_cce/final_paths.txt && \
		cp $(BUILD)/volery_cce/reports/final.insertion.txt runs/volery_cce/final_insertion.txt"

# HAND-OFF
# The hand-off folder holds the top's abstract and timing views with the merged GDS, the netlists and
# parasitics of every level, and the constraints of both modes with the functional mode's scan exceptions.
views-volery_cce: final-volery_cce
	@flow/stage.sh volery_cce views \
		"$(BUILD)/volery_cce/final.odb $(BUILD)/volery_cce/final.spef $(BUILD)/volery_cce/final.gds $(TOP_VIEWS) \
		$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef) \
		constraints/volery_cce.func.sdc constraints/volery_cce.func_scan.sdc constraints/volery_cce.shift.sdc \
		$(call scripts,top_views,volery_cce)" \
		"$(TOP_HANDOFF)/volery_cce.lef $(TOP_HANDOFF)/volery_cce_SS.lib $(TOP_HANDOFF)/volery_cce_TT.lib \
		$(TOP_HANDOFF)/volery_cce_FF.lib $(TOP_HANDOFF)/volery_cce.gds $(TOP_HANDOFF)/volery_cce.v" "" \
		"for role in slow typical fast; do \
		VIEW_ROLE=\$$role VIEW_PASS=slew $(OPENROAD) flow/stages/top_views.tcl && \
		VIEW_ROLE=\$$role VIEW_PASS=model $(OPENROAD) flow/stages/top_views.tcl || exit 1; done && \
		cp $(BUILD)/volery_cce/final.gds $(TOP_HANDOFF)/volery_cce.gds && \
		cat $(BUILD)/volery_cce/final.v $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.v) > $(TOP_HANDOFF)/volery_cce.v && \
		$(foreach level,volery_cce $(PARTITIONS),cp $(BUILD)/$(level)/final.spef $(TOP_HANDOFF)/$(level).spef &&) \
		cp constraints/volery_cce.func.sdc constraints/volery_cce.func_scan.sdc constraints/volery_cce.shift.sdc \
		$(TOP_HANDOFF)/"
