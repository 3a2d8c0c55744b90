# Output-status ECO sources

ECO_DIR := eco/output_status
ECO_BUILD := $(BUILD)/eco/output_status
ECO_SERIES ?= $(ECO_DIR)/series

.PHONY: eco-source test-model-eco signoff-function-eco

# copy the sources and apply the series; quick, so it always reruns
eco-source:
	$(PYTHON) scripts/eco/apply_patch.py --eco $(ECO_DIR) --series $(ECO_SERIES) \
	  --design $(DESIGNS)/mltc_top.json --out $(ECO_BUILD)

# tests of the patched reference model
test-model-eco: eco-source
	cd $(ECO_BUILD)/src && $(PYTHON) -m pytest -q tests/test_model.py

# bench, coverage and mutants of the patched top
signoff-function-eco: eco-source
	signoff run signoff/mltc_top_output_status.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/function/mltc_top_output_status
