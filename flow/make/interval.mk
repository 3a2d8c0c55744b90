# Power over the firing interval, and IR drop fed at the strap ends

INTERVAL_OUT := $(BUILD)/signoff/interval
STRAP_ENDS_CONFIG := signoff/mltc_top_output_status_strap_ends.toml

.PHONY: signoff-interval signoff-interval-beam signoff-interval-top strap-ends-config check-strap-ends-config \
        signoff-strap-ends

# These runs judge the power and IR checks only, each in an output folder of its own, so the recorded
# figures of the three sign-off configurations stay those of the workload run.
signoff-interval: signoff-interval-beam signoff-interval-top

signoff-interval-beam: finish-beam
	$(SIGNOFF) run signoff/mltc_beam_interval.toml --only power -j $(SIGNOFF_JOBS) --out $(INTERVAL_OUT)/mltc_beam

signoff-interval-top: eco-output-status
	$(SIGNOFF) run signoff/mltc_top_output_status_interval.toml --only power -j $(SIGNOFF_JOBS) \
	  --out $(INTERVAL_OUT)/mltc_top_output_status

# Write the strap-end feeds of release 1.1's top; the committed configuration must match the layout.
strap-ends-config: eco-output-status
	$(ODB_PYTHON) scripts/ir/strap_ends.py $(ECO_TOP_BUILD)/final.odb --include signoff/mltc_top_output_status.toml \
	  --out $(STRAP_ENDS_CONFIG)

check-strap-ends-config: eco-output-status
	@mkdir -p $(BUILD)/tests/strap_ends
	$(ODB_PYTHON) scripts/ir/strap_ends.py $(ECO_TOP_BUILD)/final.odb --include signoff/mltc_top_output_status.toml \
	  --out $(BUILD)/tests/strap_ends/config.toml
	@diff -q $(STRAP_ENDS_CONFIG) $(BUILD)/tests/strap_ends/config.toml \
	  || { echo "check-strap-ends-config: $(STRAP_ENDS_CONFIG) differs from the layout; run make strap-ends-config"; exit 1; }
	@echo "check-strap-ends-config: $(STRAP_ENDS_CONFIG) matches the layout"

signoff-strap-ends: check-strap-ends-config
	$(SIGNOFF) run $(STRAP_ENDS_CONFIG) --only power,ir -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/strap_ends

# The configuration check must fail when a feed point is missing
.PHONY: test-strap-ends-negative
test-strap-ends-negative: check-strap-ends-config
	@echo "test-strap-ends-negative: configuration with its first VDD feed point removed"
	@sed '0,/\["TopMetal2"/{/\["TopMetal2"/d}' $(STRAP_ENDS_CONFIG) > $(BUILD)/tests/strap_ends/spoiled.toml
	@! $(MAKE) --no-print-directory check-strap-ends-config STRAP_ENDS_CONFIG=$(BUILD)/tests/strap_ends/spoiled.toml \
	  || { echo "test-strap-ends-negative: the spoiled configuration passed"; exit 1; }
	@echo "test-strap-ends-negative: the check failed on the spoiled configuration, as it must"

# Busy and idle parts of the partition's interval, and the breakdown of all three windows
.PHONY: signoff-interval-beam-parts power-breakdown-beam

signoff-interval-beam-parts: finish-beam
	$(SIGNOFF) run signoff/mltc_beam_interval_busy.toml --only power -j $(SIGNOFF_JOBS) --out $(INTERVAL_OUT)/mltc_beam_busy
	$(SIGNOFF) run signoff/mltc_beam_interval_idle.toml --only power -j $(SIGNOFF_JOBS) --out $(INTERVAL_OUT)/mltc_beam_idle

power-breakdown-beam: signoff-interval-beam signoff-interval-beam-parts
	$(PYTHON) scripts/power/breakdown.py --interval $(INTERVAL_OUT)/mltc_beam --busy $(INTERVAL_OUT)/mltc_beam_busy \
	  --idle $(INTERVAL_OUT)/mltc_beam_idle > $(INTERVAL_OUT)/breakdown_beam.txt \
	  || { cat $(INTERVAL_OUT)/breakdown_beam.txt; exit 1; }
	@cat $(INTERVAL_OUT)/breakdown_beam.txt
