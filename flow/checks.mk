# OWN CHECKS
# The scan shift and four-state simulations that the sign-off command does not run. Each writes its netlists,
# models and logs under CHECKS_DIR.
PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_DIR ?= $(BUILD)/checks
export CHECKS_DIR

# Each scan check reads the placed databases as place-LEVEL leaves them. Set CHECK_PLACED empty to check the
# databases as they stand, without bringing the flow up to date first.
CHECK_PLACED ?= place-%

.PHONY: check-scan check-four-state check-own-cases $(addprefix check-scan-,$(LEVELS))
check-scan: $(addprefix check-scan-,$(LEVELS))

$(addprefix check-scan-,$(LEVELS)): check-scan-%: $(CHECK_PLACED)
	$(PYTHON) scripts/scan_shift.py $* --dir $(CHECKS_DIR)/scan_shift

check-four-state:
	$(PYTHON) scripts/four_state.py --dir $(CHECKS_DIR)/four_state

# Every bad input under tests/cases must make its check fail.
check-own-cases: $(subst %,cce_slice,$(CHECK_PLACED)) $(subst %,volery_cce,$(CHECK_PLACED))
	@status=0; \
	PYTHON_EXE=$(PYTHON) sh tests/cases/scan_shift/run.sh || status=1; \
	PYTHON_EXE=$(PYTHON) sh tests/cases/four_state/run.sh || status=1; \
	exit $$status
