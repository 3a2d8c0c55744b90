# Slip bench of the top on every case, with its known miss and negative cases
SLIPS := $(BUILD)/tests/slips

.PHONY: test-slips

test-slips:
	@command -v verilator > /dev/null || { echo "test-slips: verilator is missing"; exit 1; }
	@$(PYTHON) scripts/sim/slips_sim.py --work $(SLIPS) --models $(BENCH_TOP_MODELS)
