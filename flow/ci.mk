# CONTINUOUS INTEGRATION
# Each landing runs the function checks at every level, the slice through placement with its floorplan check,
# and the early constraint checks of every level.
SIGNOFF_RUN := signoff run

.PHONY: ci ci-function ci-flow ci-early
ci: ci-function ci-flow ci-early

ci-function:
	signoff lock
	$(SIGNOFF_RUN) signoff/volery_cce.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/so_ci_volery_cce
	$(SIGNOFF_RUN) signoff/cce_slice.toml --only lock,design,bench,mutants --out $(BUILD)/so_ci_cce_slice
	$(SIGNOFF_RUN) signoff/cce_seq.toml --only lock,design,bench,mutants --out $(BUILD)/so_ci_cce_seq

ci-flow: place-cce_slice check-floorplan-cases
	LEVEL=cce_slice $(OPENROAD) scripts/check_floorplan.tcl

ci-early: place-cce_slice synth-cce_seq synth-volery_cce
	$(SIGNOFF_RUN) signoff/cce_slice.toml --early $(BUILD)/cce_slice/placed.odb --out $(BUILD)/so_early_cce_slice
	$(SIGNOFF_RUN) signoff/cce_seq.toml --early $(BUILD)/cce_seq/synth.v --out $(BUILD)/so_early_cce_seq
	$(SIGNOFF_RUN) signoff/volery_cce.toml --early $(BUILD)/volery_cce/synth.v --out $(BUILD)/so_early_volery_cce
