# Release check

SIGNOFF_CONFIGS ?= mltc_beam mltc_top
RELEASE_OUT := $(BUILD)/signoff/release
release_targets := $(addprefix release-,$(SIGNOFF_CONFIGS))

.PHONY: release release-verdicts $(release_targets)

# Every configuration runs even when another fails (make -k), and the verdicts are read from the reports after.
# A run that leaves no report, or one without the release bars, counts as failed.
release:
	@status=0; \
	$(MAKE) -k $(release_targets) || status=1; \
	$(MAKE) release-verdicts || status=1; \
	exit $$status

release-verdicts:
	@status=0; \
	echo; \
	for name in $(SIGNOFF_CONFIGS); do \
	  report=$(RELEASE_OUT)/$$name/report.json; \
	  verdict=$$($(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    print(report["verdict"] if report.get("release") else "not a release run")' $$report 2>/dev/null \
	    || echo "no report"); \
	  echo "release: $$name $$verdict ($$report)"; \
	  [ "$$verdict" = PASS ] || status=1; \
	done; \
	echo "release: $(SIGNOFF_CONFIGS) checked, status $$status"; \
	exit $$status

$(release_targets): release-%:
	@test -f signoff/$*.toml || { echo "release: signoff/$*.toml is missing"; exit 1; }
	@rm -f $(RELEASE_OUT)/$*/report.json
	$(SIGNOFF) run signoff/$*.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/$*
