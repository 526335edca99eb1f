# SIGN-OFF OF THE WHOLE BLOCK
# make signoff builds every level from what is committed (each stage is redone only when its inputs' content
# has changed, so from an empty build folder it builds everything) and gathers the hand-off folder, which the
# top's rebuilt check reads. It then signs off the slice, the sequencer and the top with --record, and runs
# each of the project's own checks. It stops at the first failure: a sign-off verdict of FAIL or ERROR, or an
# own check that fails. A verdict of OPEN, where every miss is on the pending list, goes on. The start and end
# of each step go to $(BUILD)/signoff_steps.txt.
# An own check is treated the same way: where it fails, scripts/open_step.sh reads its output, and where that
# output gives every verdict the check must give and each miss is of the kind that a row of signoff/pending
# names, the step is recorded as OPEN with that row and the run goes on. Any other failure stops the run, and a
# run with an open step ends "make signoff ended OPEN", not "passed".
SIGNOFF_STEPS := $(BUILD)/signoff_steps.txt
SIGNOFF_CHECKS := flat-timing clock-table figures idle-power sram-power scan-inputs check-scan check-four-state \
	budgets check-liberty

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD); \
	echo "$$(date -u +%FT%TZ) make signoff at commit $$(git rev-parse --short HEAD)" > $(SIGNOFF_STEPS); \
	open=""; \
	step() { \
		name=$$1; shift; log=$(BUILD)/signoff_step.log; echo "$$(date -u +%FT%TZ) start $$name" >> $(SIGNOFF_STEPS); \
		{ "$$@" 2>&1; echo $$? > $$log.rc; } | tee $$log; \
		if [ "$$(cat $$log.rc)" = 0 ]; then echo "$$(date -u +%FT%TZ) end $$name" >> $(SIGNOFF_STEPS); \
		elif row=$$(scripts/open_step.sh "$$name" $$log); then open="$$open $$name($$row)"; \
			echo "$$(date -u +%FT%TZ) OPEN $$name, its misses are the pending row $$row" >> $(SIGNOFF_STEPS); \
		else echo "$$(date -u +%FT%TZ) FAILED $$name" | tee -a $(SIGNOFF_STEPS) >&2; exit 1; fi; \
	}; \
	step layouts $(MAKE) final-cce_slice final-cce_seq final-volery_cce; \
	step handoff $(MAKE) handoff; \
	for level in $(LEVELS); do \
		step "sign-off $$level" $(SIGNOFF_RUN) signoff/$$level.toml --out $(BUILD)/so_$$level --record; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
		step $$check $(MAKE) $$check FLAT_LAYOUTS= CHECK_ROUTED= POWER_ROUTED=; \
	done; \
	if [ -n "$$open" ]; then echo "$$(date -u +%FT%TZ) make signoff ended OPEN:$$open" | tee -a $(SIGNOFF_STEPS); \
	else echo "$$(date -u +%FT%TZ) make signoff passed" | tee -a $(SIGNOFF_STEPS); fi
