# SIGN-OFF OF THE WHOLE BLOCK
# make signoff builds every level from what is committed (each stage is redone only when its inputs' content
# has changed, so from an empty build folder it builds everything) and gathers the hand-off folder, which the
# top's rebuilt check reads. It then signs off the slice, the sequencer and the top with --record, and runs
# each of the project's own checks. It stops at the first failure: a sign-off verdict of FAIL or ERROR, or an
# own check that fails. A verdict of OPEN, where every miss is on the pending list, goes on. The start and end
# of each step go to $(BUILD)/signoff_steps.txt, and each step's output to $(BUILD)/signoff_logs/.
# Steps that read different files run side by side, up to SIGNOFF_JOBS at once: the slice's and the sequencer's
# sign-off, then the top's; beside them the own checks, in chains where they share a folder (the flat checks
# write build/flat, the power checks build/checks/power). Each step keeps its own fixed thread count, so the
# number of steps at once changes no result. After a failure no further step starts, and the run fails once
# the steps already running have ended.
# An own check is treated the same way: where it fails, scripts/open_step.sh reads its output, and where that
# output gives every verdict the check must give and each miss is of the kind that a row of signoff/pending
# names, the step is recorded as OPEN with that row and the run goes on. Any other failure stops the run, and a
# run with an open step ends "make signoff ended OPEN", not "passed".
SIGNOFF_STEPS := $(BUILD)/signoff_steps.txt
SIGNOFF_CHECKS := flat-timing clock-table figures idle-power sram-power scan-inputs check-scan check-four-state \
	budgets check-liberty
SIGNOFF_JOBS ?= 6
SIGNOFF_STEP := scripts/signoff_step.sh $(BUILD)
SIGNOFF_STEP_TARGETS := $(addprefix signoff-step-,layouts handoff $(LEVELS) $(SIGNOFF_CHECKS))

.PHONY: signoff signoff-steps $(SIGNOFF_STEP_TARGETS)
signoff:
	@mkdir -p $(BUILD); rm -rf $(BUILD)/signoff_logs; \
	echo "$$(date -u +%FT%TZ) make signoff at commit $$(git rev-parse --short HEAD), up to $(SIGNOFF_JOBS) steps at once" \
		> $(SIGNOFF_STEPS); \
	if ! $(MAKE) -j$(SIGNOFF_JOBS) signoff-steps; then \
		echo "$$(date -u +%FT%TZ) make signoff FAILED" | tee -a $(SIGNOFF_STEPS) >&2; exit 1; fi; \
	open=$$(cat $(BUILD)/signoff_logs/*.open 2>/dev/null | tr '\n' ' '); \
	if [ -n "$$open" ]; then echo "$$(date -u +%FT%TZ) make signoff ended OPEN: $$open" | tee -a $(SIGNOFF_STEPS); \
	else echo "$$(date -u +%FT%TZ) make signoff passed" | tee -a $(SIGNOFF_STEPS); fi

signoff-steps: $(SIGNOFF_STEP_TARGETS)

signoff-step-layouts:
	@$(SIGNOFF_STEP) layouts $(MAKE) final-cce_slice final-cce_seq final-volery_cce

signoff-step-handoff: signoff-step-layouts
	@$(SIGNOFF_STEP) handoff $(MAKE) handoff

# Sign-off: the partitions side by side, then the top, whose levels check reads theirs.
signoff-step-cce_slice signoff-step-cce_seq: signoff-step-handoff
signoff-step-volery_cce: signoff-step-cce_slice signoff-step-cce_seq
$(addprefix signoff-step-,$(LEVELS)): signoff-step-%:
	@$(SIGNOFF_STEP) "sign-off $*" $(SIGNOFF_RUN) signoff/$*.toml --out $(BUILD)/so_$* --record

# Own checks, on the layouts and hand-off folder as the steps above left them, in four chains.
signoff-step-flat-timing signoff-step-figures signoff-step-idle-power signoff-step-budgets \
	signoff-step-check-liberty: signoff-step-handoff
signoff-step-clock-table: signoff-step-flat-timing
signoff-step-scan-inputs: signoff-step-clock-table
signoff-step-sram-power: signoff-step-idle-power
signoff-step-check-scan: signoff-step-figures
signoff-step-check-four-state: signoff-step-check-scan
$(addprefix signoff-step-,$(SIGNOFF_CHECKS)): signoff-step-%:
	@$(SIGNOFF_STEP) $* $(MAKE) $* FLAT_LAYOUTS= CHECK_ROUTED= POWER_ROUTED= LIBERTY_HANDOFF=
