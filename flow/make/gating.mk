# Gated against ungated simulation of both levels, with its negative cases
GATING := $(BUILD)/tests/gating

.PHONY: test-gating

test-gating:
	@command -v verilator > /dev/null || { echo "test-gating: verilator is missing"; exit 1; }
	@$(PYTHON) scripts/sim/gating_sim.py --work $(GATING) --models $(BENCH_TOP_MODELS)
