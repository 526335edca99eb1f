# MODELS
# Needs rumur (Debian package rumur) and a C compiler. The runs take about eight minutes and stay
# out of CI.
MODEL_BUILD ?= $(BUILD)/model

.PHONY: model
model:
	python3 model/run_models.py --build $(MODEL_BUILD)
