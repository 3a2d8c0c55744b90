# Power over the firing interval, and IR drop fed at the strap ends

INTERVAL_OUT := $(BUILD)/signoff/interval
STRAP_ENDS_CONFIG := signoff/mltc_top_strap_ends.toml
MACRO_POWER_CASES := tests/cases/ir/macro_power
TOP_WINDOW_CASES := tests/cases/power/top_windows

.PHONY: signoff-interval signoff-interval-beam signoff-interval-top strap-ends-config check-strap-ends-config \
        check-beam-run signoff-strap-ends signoff-strap-ends-variants

# These runs judge the power and IR checks only, each in an output folder of its own, so the recorded
# figures of the sign-off configurations stay those of the workload run.
signoff-interval: signoff-interval-beam signoff-interval-top

# The interval and idle windows carry goals of their own. A power-only run measures no bench or layout figure, so
# the sign-off command ends those runs in errors on the locked goals, and window_goals.py reads the own goals' items.
WINDOW_GOALS := $(PYTHON) scripts/power/window_goals.py

signoff-interval-beam: finish-beam
	-$(SIGNOFF) run signoff/mltc_beam_interval.toml --only power,goals -j $(SIGNOFF_JOBS) --out $(INTERVAL_OUT)/mltc_beam
	$(WINDOW_GOALS) $(INTERVAL_OUT)/mltc_beam --goal power_mw

# The top's windows come from the top's interval run, built here with a probe that times each
# firing's first sample at the lanes and at u_beam0. Each partition copy is counted at the power of its own
# interval run over the same window, shifted by that lag.
TOP_WINDOWS := $(BUILD)/power/top_windows
TOP_WINDOW_NAMES := interval busy idle
TOP_PROBE_SOURCES = tests/cases/beam_negative/sg13g2_slgcp_1.sv $(SRAM)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(call rtl_files,top) tb/mltc_top_tb.sv tb/mltc_top_lag_probe.sv

.PHONY: top-interval-figures signoff-interval-top-beam
top-interval-figures: test-bench-negative-beam
	@mkdir -p $(TOP_WINDOWS)
	@echo "top-interval-figures: building the top bench with the lag probe"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $(TOP_WINDOWS)/obj \
	  --top-module mltc_top_lag_probe -o bench $(TOP_PROBE_SOURCES) > $(TOP_WINDOWS)/build.log 2>&1 \
	  || { tail -20 $(TOP_WINDOWS)/build.log; exit 1; }
	@echo "top-interval-figures: running +test=interval"
	@$(TOP_WINDOWS)/obj/bench +test=interval > $(TOP_WINDOWS)/interval.log
	@grep -qx "BENCH PASS" $(TOP_WINDOWS)/interval.log || { echo "top-interval-figures: the interval run failed"; exit 1; }
	@grep -E "^(FIGURE interval|PROBE)" $(TOP_WINDOWS)/interval.log

signoff-interval-top-beam: finish-beam top-interval-figures
	$(PYTHON) scripts/power/top_windows.py --out $(TOP_WINDOWS) beam --top-log $(TOP_WINDOWS)/interval.log \
	  --beam-log $(BENCH_BEAM)/interval.log --lag-log $(TOP_WINDOWS)/interval.log
	$(foreach window,$(TOP_WINDOW_NAMES),$(SIGNOFF) run $(TOP_WINDOWS)/mltc_beam_top_$(window).toml --only power \
	  -j $(SIGNOFF_JOBS) --out $(INTERVAL_OUT)/mltc_beam_top_$(window) &&) true

signoff-interval-top: finish-top signoff-interval-top-beam
	$(PYTHON) scripts/power/top_windows.py --out $(TOP_WINDOWS) top --beam-runs $(INTERVAL_OUT)
	$(SIGNOFF) run $(TOP_WINDOWS)/mltc_top_busy.toml --only power -j $(SIGNOFF_JOBS) --out $(INTERVAL_OUT)/mltc_top_busy
	-$(SIGNOFF) run $(TOP_WINDOWS)/mltc_top_interval.toml --only power,goals -j $(SIGNOFF_JOBS) \
	  --out $(INTERVAL_OUT)/mltc_top_interval
	-$(SIGNOFF) run $(TOP_WINDOWS)/mltc_top_idle.toml --only power,goals -j $(SIGNOFF_JOBS) --out $(INTERVAL_OUT)/mltc_top_idle
	$(WINDOW_GOALS) $(INTERVAL_OUT)/mltc_top_interval --goal power_mw --goal workload_energy_nj
	$(WINDOW_GOALS) $(INTERVAL_OUT)/mltc_top_idle --goal power_mw

# Write the strap-end feeds of the top; the committed configuration must match the layout.
strap-ends-config: finish-top
	$(ODB_PYTHON) scripts/ir/strap_ends.py $(TOP_BUILD)/final.odb --include signoff/mltc_top.toml \
	  --out $(STRAP_ENDS_CONFIG)

check-strap-ends-config: finish-top
	@mkdir -p $(BUILD)/tests/strap_ends
	$(ODB_PYTHON) scripts/ir/strap_ends.py $(TOP_BUILD)/final.odb --include signoff/mltc_top.toml \
	  --out $(BUILD)/tests/strap_ends/config.toml
	@diff -q $(STRAP_ENDS_CONFIG) $(BUILD)/tests/strap_ends/config.toml \
	  || { echo "check-strap-ends-config: $(STRAP_ENDS_CONFIG) differs from the layout; run make strap-ends-config"; exit 1; }
	@echo "check-strap-ends-config: $(STRAP_ENDS_CONFIG) matches the layout"

# The top counts each partition copy at its own recorded run's power, and at nothing when that run is missing,
# so check the run before and the counted macro power after.
BEAM_RUN := $(BUILD)/signoff/mltc_beam
STRAP_ENDS_OUT := $(BUILD)/signoff/strap_ends
STRAP_VARIANTS := every2 every3 every4 west

check-beam-run:
	$(PYTHON) scripts/ir/check_macro_power.py --block $(BEAM_RUN)

signoff-strap-ends: check-strap-ends-config check-beam-run
	$(SIGNOFF) run $(STRAP_ENDS_CONFIG) --only power,ir -j $(SIGNOFF_JOBS) --out $(STRAP_ENDS_OUT)/all
	$(PYTHON) scripts/ir/check_macro_power.py --block $(BEAM_RUN) --top $(STRAP_ENDS_OUT)/all --copies 4

# Feed fewer straps: every second, third or fourth one at both ends, or every strap at its west end only.
# A variant may fail the IR limit, which is its result, so only a run that could not judge stops the loop.
signoff-strap-ends-variants: check-strap-ends-config check-beam-run
	@mkdir -p $(STRAP_ENDS_OUT)
	@for variant in $(STRAP_VARIANTS); do \
	  case $$variant in west) feed="--side low";; *) feed="--every $${variant#every}";; esac; \
	  $(ODB_PYTHON) scripts/ir/strap_ends.py $(TOP_BUILD)/final.odb --include signoff/mltc_top.toml \
	    $$feed --out $(STRAP_ENDS_OUT)/$$variant.toml || exit 1; \
	  $(SIGNOFF) run $(STRAP_ENDS_OUT)/$$variant.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(STRAP_ENDS_OUT)/$$variant; \
	  status=$$?; [ $$status -le 1 ] || { echo "signoff-strap-ends-variants: $$variant did not run"; exit 1; }; \
	  $(PYTHON) scripts/ir/check_macro_power.py --block $(BEAM_RUN) --top $(STRAP_ENDS_OUT)/$$variant --copies 4 || exit 1; \
	done
	@$(PYTHON) scripts/ir/strap_table.py $(foreach variant,all $(STRAP_VARIANTS),$(STRAP_ENDS_OUT)/$(variant))

# The configuration check must fail when a feed point is missing
.PHONY: test-strap-ends-negative
test-strap-ends-negative: check-strap-ends-config
	@echo "test-strap-ends-negative: configuration with its first VDD feed point removed"
	@sed '0,/\["TopMetal2"/{/\["TopMetal2"/d}' $(STRAP_ENDS_CONFIG) > $(BUILD)/tests/strap_ends/spoiled.toml
	@! $(MAKE) --no-print-directory check-strap-ends-config STRAP_ENDS_CONFIG=$(BUILD)/tests/strap_ends/spoiled.toml \
	  || { echo "test-strap-ends-negative: the spoiled configuration passed"; exit 1; }
	@echo "test-strap-ends-negative: the check failed on the spoiled configuration, as it must"

# Busy and idle parts of the partition's interval, the compounding and store halves of the busy part, and the
# breakdown of every window
.PHONY: signoff-interval-beam-parts power-breakdown-beam power-breakdown-beam-windows

signoff-interval-beam-parts: finish-beam
	$(SIGNOFF) run signoff/mltc_beam_interval_busy.toml --only power -j $(SIGNOFF_JOBS) --out $(INTERVAL_OUT)/mltc_beam_busy
	-$(SIGNOFF) run signoff/mltc_beam_interval_idle.toml --only power,goals -j $(SIGNOFF_JOBS) \
	  --out $(INTERVAL_OUT)/mltc_beam_idle
	$(WINDOW_GOALS) $(INTERVAL_OUT)/mltc_beam_idle --goal power_mw
	$(SIGNOFF) run signoff/mltc_beam_interval_compound.toml --only power -j $(SIGNOFF_JOBS) \
	  --out $(INTERVAL_OUT)/mltc_beam_compound
	$(SIGNOFF) run signoff/mltc_beam_interval_store.toml --only power -j $(SIGNOFF_JOBS) --out $(INTERVAL_OUT)/mltc_beam_store

power-breakdown-beam: signoff-interval-beam signoff-interval-beam-parts
	@$(MAKE) --no-print-directory power-breakdown-beam-windows

# The partition power check must fail on a missing or failed partition run, and on copies counted at nothing
.PHONY: test-macro-power-negative
ci: test-macro-power-negative

test-macro-power-negative:
	@mkdir -p $(BUILD)/tests
	@echo "test-macro-power-negative: copies counted at the partition's power"
	@$(PYTHON) scripts/ir/check_macro_power.py --block $(MACRO_POWER_CASES)/beam_pass --top $(MACRO_POWER_CASES)/top_counted \
	  > /dev/null || { echo "test-macro-power-negative: the good case failed"; exit 1; }
	@for item in "missing:is missing" "beam_fail:says FAIL, not PASS" "top_uncounted:copy counts 0.000 mW"; do \
	  folder=$${item%%:*}; message=$${item#*:}; top=; \
	  if [ $$folder = top_uncounted ]; then block=beam_pass; top="--top $(MACRO_POWER_CASES)/$$folder"; \
	  else block=$$folder; fi; \
	  echo "test-macro-power-negative: $$folder"; \
	  if $(PYTHON) scripts/ir/check_macro_power.py --block $(MACRO_POWER_CASES)/$$block $$top \
	    > $(BUILD)/tests/macro_power_$$folder.log; then echo "test-macro-power-negative: $$folder passed"; exit 1; fi; \
	  grep -q "FAIL.*$$message" $(BUILD)/tests/macro_power_$$folder.log \
	    || { echo "test-macro-power-negative: $$folder failed for another reason"; cat $(BUILD)/tests/macro_power_$$folder.log; exit 1; }; \
	done
	@echo "test-macro-power-negative: 3 failed as they must, 1 passed"

# The window goals must fail on a missed goal, on a goal that the run did not judge and on a missing run
.PHONY: test-window-goals-negative
ci: test-window-goals-negative

WINDOW_GOAL_CASES := tests/cases/power/window_goals

test-window-goals-negative:
	@mkdir -p $(BUILD)/tests/window_goals
	@echo "test-window-goals-negative: goal met"
	@$(WINDOW_GOALS) $(WINDOW_GOAL_CASES)/met --goal power_mw > /dev/null \
	  || { echo "test-window-goals-negative: the met goal failed"; exit 1; }
	@for item in "missed:power_mw:misses its goal on power_mw: 3.878" "met:workload_energy_nj:judges no goal on workload_energy_nj" \
	  "absent:power_mw:report.json is missing"; do \
	  case=$${item%%:*}; rest=$${item#*:}; goal=$${rest%%:*}; message=$${rest#*:}; \
	  echo "test-window-goals-negative: $$case, $$goal"; \
	  if $(WINDOW_GOALS) $(WINDOW_GOAL_CASES)/$$case --goal $$goal > $(BUILD)/tests/window_goals/$$case.log; then \
	    echo "test-window-goals-negative: $$case passed"; exit 1; fi; \
	  grep -q "FAIL.*$$message" $(BUILD)/tests/window_goals/$$case.log \
	    || { echo "test-window-goals-negative: $$case failed for another reason"; exit 1; }; \
	done
	@echo "test-window-goals-negative: 3 failed as they must, 1 passed"

# The window generator must fail on a top run without its idle start, and on firings with different lags
.PHONY: test-top-windows-negative
ci: test-top-windows-negative

test-top-windows-negative:
	@mkdir -p $(BUILD)/tests/top_windows
	@echo "test-top-windows-negative: windows from a good pair of runs"
	@$(PYTHON) scripts/power/top_windows.py --out $(BUILD)/tests/top_windows/good beam --top-log $(TOP_WINDOW_CASES)/top.log \
	  --beam-log $(TOP_WINDOW_CASES)/beam.log --lag-log $(TOP_WINDOW_CASES)/top.log > /dev/null \
	  || { echo "test-top-windows-negative: the good case failed"; exit 1; }
	@for item in "top_no_idle_start:prints interval_idle_start_ns 0 times" "top_lag_varies:gives the lags \[4, 5\], not one"; do \
	  case=$${item%%:*}; message=$${item#*:}; \
	  echo "test-top-windows-negative: $$case"; \
	  if $(PYTHON) scripts/power/top_windows.py --out $(BUILD)/tests/top_windows/$$case beam \
	    --top-log $(TOP_WINDOW_CASES)/$$case.log --beam-log $(TOP_WINDOW_CASES)/beam.log \
	    --lag-log $(TOP_WINDOW_CASES)/$$case.log > $(BUILD)/tests/top_windows/$$case.log; then \
	    echo "test-top-windows-negative: $$case passed"; exit 1; fi; \
	  grep -q "FAIL.*$$message" $(BUILD)/tests/top_windows/$$case.log \
	    || { echo "test-top-windows-negative: $$case failed for another reason"; exit 1; }; \
	done
	@echo "test-top-windows-negative: 2 failed as they must, 1 passed"


# class and unit of every cell of a level's final database
# The timer's clock nets decide the clock network, the RTL top's wires and the netlist's cones the units.
POWER_OUT := $(BUILD)/power
beam_POWER_ODB := $(BUILD)/beam/final.odb
beam_POWER_SYNTH := $(BUILD)/beam/synth.v
beam_POWER_RTL = $(call rtl_files,beam)
top_POWER_ODB = $(TOP_BUILD)/final.odb
top_POWER_SYNTH = $(TOP_BUILD)/synth.v
top_POWER_RTL = $(call rtl_files,top)

define power_map_rules
.PHONY: power-cell-map-$(1)
power-cell-map-$(1):
	@for file in $$($(1)_POWER_ODB) $$($(1)_POWER_SYNTH); do \
	  test -f $$$$file || { echo "power-cell-map-$(1): $$$$file is missing"; exit 1; }; done
	@mkdir -p $(POWER_OUT)/$(1)
	@echo "power-cell-map-$(1): units of the RTL top"
	@DESIGN_TOP=$($(1)_TOP) RTL_FILES="$$($(1)_POWER_RTL)" BLACKBOX_MODULES="$($(1)_BLACKBOXES)" \
	  LIBERTY_FILES="$(LIB_SLOW) $$(call sram_libs,$(1))" OUT_FILE=$(POWER_OUT)/$(1)/rtl.json \
	  $(YOSYS) -q -l $(POWER_OUT)/$(1)/rtl.log -c scripts/power/rtl_units.tcl
	@echo "power-cell-map-$(1): clock nets and registers from the timer"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CELLS_TCL=$(CELLS_TCL) FINAL_ODB=$$($(1)_POWER_ODB) \
	  SDC_FILE=flow/sdc/$($(1)_TOP).sdc OUT_FILE=$(POWER_OUT)/$(1)/timer.tsv \
	  $(OPENROAD) scripts/power/clock_network.tcl > $(POWER_OUT)/$(1)/timer.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/$(1)/timer.log; exit 1; }
	@tail -1 $(POWER_OUT)/$(1)/timer.log
	$(ODB_PYTHON) scripts/power/cell_map.py $$($(1)_POWER_ODB) --top $($(1)_TOP) --rtl $(POWER_OUT)/$(1)/rtl.json \
	  --timer $(POWER_OUT)/$(1)/timer.tsv --synth $$($(1)_POWER_SYNTH) --out $(POWER_OUT)/$(1)/cell_map.tsv
endef

$(eval $(call power_map_rules,beam))
$(eval $(call power_map_rules,top))

# register power with its clock pins alone, for every window of a level
# This evaluation is the project's own, on the flow's typical parasitics, and it must give the registers' power of
# the sign-off table within the breakdown's tolerance before its split is used.
POWER_WINDOWS := interval busy idle compound store
beam_POWER_WINDOWS := $(POWER_WINDOWS)
beam_POWER_SPEF := $(BUILD)/beam/mltc_beam_typ.spef
beam_window_folder = $(INTERVAL_OUT)/mltc_beam$(if $(filter interval,$(1)),,_$(1))
beam_POWER_BLOCKS :=

# The top's windows count each partition copy at the partition's run of the same window under the top's bench.
top_POWER_WINDOWS := interval busy idle
top_POWER_SPEF = $(TOP_BUILD)/mltc_top_typ.spef
top_window_folder = $(INTERVAL_OUT)/mltc_top_$(1)
top_POWER_BLOCKS = $(foreach window,$(top_POWER_WINDOWS),--block $(window):mltc_beam=$(INTERVAL_OUT)/mltc_beam_top_$(window))

define power_window_rules
.PHONY: power-clock-pins-$(1) power-breakdown-$(1)-windows
power-clock-pins-$(1):
	@$$(foreach window,$$($(1)_POWER_WINDOWS),mkdir -p $(POWER_OUT)/$(1)/clock_pins/$$(window); \
	  echo "power-clock-pins-$(1): $$(window) window"; \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CELLS_TCL=$(CELLS_TCL) FINAL_ODB=$$($(1)_POWER_ODB) \
	    SDC_FILE=flow/sdc/$($(1)_TOP).sdc SPEF_FILE=$$($(1)_POWER_SPEF) \
	    ACTIVITY_FILE=$$(call $(1)_window_folder,$$(window))/activity/activity.tcl \
	    OUT_DIR=$(POWER_OUT)/$(1)/clock_pins/$$(window) \
	    $(OPENROAD) scripts/power/clock_pins.tcl > $(POWER_OUT)/$(1)/clock_pins/$$(window).log 2>&1 \
	    || { tail -20 $(POWER_OUT)/$(1)/clock_pins/$$(window).log; exit 1; }; \
	  tail -1 $(POWER_OUT)/$(1)/clock_pins/$$(window).log;)

# breakdown of the windows in the build folder; builds nothing
power-breakdown-$(1)-windows: power-cell-map-$(1) power-clock-pins-$(1)
	$(PYTHON) scripts/power/breakdown.py --cell-map $(POWER_OUT)/$(1)/cell_map.tsv \
	  $$(foreach window,$$($(1)_POWER_WINDOWS),--$$(window) $$(call $(1)_window_folder,$$(window))) \
	  $$(foreach window,$$($(1)_POWER_WINDOWS),--clock-pins $$(window)=$(POWER_OUT)/$(1)/clock_pins/$$(window)) \
	  $$($(1)_POWER_BLOCKS) --summary $(INTERVAL_OUT)/breakdown_$(1).json > $(INTERVAL_OUT)/breakdown_$(1).txt \
	  || { cat $(INTERVAL_OUT)/breakdown_$(1).txt; exit 1; }
	@cat $(INTERVAL_OUT)/breakdown_$(1).txt
endef

$(eval $(call power_window_rules,beam))
$(eval $(call power_window_rules,top))

# The breakdown must pass on the complete windows of its cases, and fail on each spoiled one with its message.
POWER_CASES := tests/cases/power
POWER_GOOD := $(POWER_CASES)/good
POWER_TESTS := $(BUILD)/tests/power
power_args = --cell-map $(POWER_GOOD)/cell_map.tsv \
  $(foreach window,$(POWER_WINDOWS),--$(window) $(if $(filter $(window),$(1)),$(2),$(POWER_GOOD)/$(window))) \
  $(foreach window,$(POWER_WINDOWS),--clock-pins \
    $(window)=$(if $(filter $(window),$(3)),$(4),$(POWER_GOOD)/clock_pins/$(window)))

define power_case
	@echo "test-power-breakdown: $(1)"
	@! $(PYTHON) scripts/power/breakdown.py $(2) > $(POWER_TESTS)/$(1).log \
	  || { echo "test-power-breakdown: $(1) passed"; exit 1; }
	@grep -q "^breakdown: FAIL $(3)" $(POWER_TESTS)/$(1).log \
	  || { cat $(POWER_TESTS)/$(1).log; echo "test-power-breakdown: no failure for $(1)"; exit 1; }
endef

.PHONY: test-power-breakdown
ci: test-power-breakdown

test-power-breakdown:
	@mkdir -p $(POWER_TESTS)
	@echo "test-power-breakdown: complete windows"
	@$(PYTHON) scripts/power/breakdown.py $(call power_args) > $(POWER_TESTS)/good.log \
	  || { cat $(POWER_TESTS)/good.log; exit 1; }
	@grep -qx "breakdown: PASS" $(POWER_TESTS)/good.log
	@grep -q "^  class registers, clock pin  *0.285 mW" $(POWER_TESTS)/good.log \
	  || { echo "test-power-breakdown: no clock pin split of the idle registers"; exit 1; }
	@grep -q "^ *50.000 uW on  *1 nets, at most  *3 transitions, from _1000_ (u_sequencer)$$" $(POWER_TESTS)/good.log \
	  || { echo "test-power-breakdown: no source of the idle nets"; exit 1; }
	$(call power_case,bad_sum,$(call power_args,idle,$(POWER_CASES)/bad_sum/idle),window idle: the instance table sums to)
	$(call power_case,absent,$(call power_args,busy,$(POWER_CASES)/absent/busy),window busy: .*absent/busy is missing)
	$(call power_case,missing_table,$(call power_args,busy,$(POWER_CASES)/missing_table/busy),window busy: .*instances.tsv is missing)
	$(call power_case,unmapped,$(call power_args,idle,$(POWER_CASES)/unmapped/idle),window idle: 1 instances are not in the cell map)
	$(call power_case,late,$(call power_args,store,$(POWER_CASES)/late/store),the compound and store windows do not tile the busy window)
	$(call power_case,bad_activity,$(call power_args,idle,$(POWER_CASES)/bad_activity/idle),unparsed line 4 in)
	$(call power_case,clock_over,$(call power_args,,,idle,$(POWER_CASES)/clock_over/idle),window idle: _1000_ takes .* with its clock alone)
	$(call power_case,wrong_group,$(call power_args,busy,$(POWER_CASES)/wrong_group/busy),window busy: class clock network gives)
	$(call power_case,absent_block,$(call power_args) --block idle:sg13g2_buf_1=$(POWER_CASES)/absent_block,window idle: .*absent_block/report.json is missing)
	@echo "test-power-breakdown: 1 passed, 9 failed as they must"

# share of busy and idle cycles in which each clock gate is open, from the top's interval run with a probe bound
# to every clock gate
GATE_DUTY := $(BUILD)/power/gate_duty
GATE_DUTY_SOURCES = tests/cases/beam_negative/sg13g2_slgcp_1.sv $(SRAM)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(call rtl_files,top) tb/mltc_top_tb.sv tb/gate_duty_probe.sv

.PHONY: gate-duty test-gate-duty-negative
ci: test-gate-duty-negative
gate-duty:
	@mkdir -p $(GATE_DUTY)
	@echo "gate-duty: building the top bench with a probe on every clock gate"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $(GATE_DUTY)/obj \
	  --top-module mltc_top_tb -o bench $(GATE_DUTY_SOURCES) > $(GATE_DUTY)/build.log 2>&1 \
	  || { tail -20 $(GATE_DUTY)/build.log; exit 1; }
	@echo "gate-duty: running +test=interval"
	@$(GATE_DUTY)/obj/bench +test=interval > $(GATE_DUTY)/interval.log
	$(PYTHON) scripts/power/gate_duty.py $(GATE_DUTY)/interval.log --out $(GATE_DUTY)/gates.tsv | tee $(GATE_DUTY)/summary.txt

# The duty reading must fail on a run without its window figures and on one without probe lines
test-gate-duty-negative: gate-duty
	@mkdir -p $(BUILD)/tests/gate_duty
	@echo "test-gate-duty-negative: run without FIGURE interval_idle_start_ns"
	@grep -v "^FIGURE interval_idle_start_ns" $(GATE_DUTY)/interval.log > $(BUILD)/tests/gate_duty/figure.log
	@! $(PYTHON) scripts/power/gate_duty.py $(BUILD)/tests/gate_duty/figure.log --out $(BUILD)/tests/gate_duty/figure.tsv \
	  > $(BUILD)/tests/gate_duty/figure.out
	@grep -q "FAIL .*prints no FIGURE interval_idle_start_ns" $(BUILD)/tests/gate_duty/figure.out
	@echo "test-gate-duty-negative: run without probe lines"
	@grep -v "^GATE " $(GATE_DUTY)/interval.log > $(BUILD)/tests/gate_duty/unbound.log
	@! $(PYTHON) scripts/power/gate_duty.py $(BUILD)/tests/gate_duty/unbound.log --out $(BUILD)/tests/gate_duty/unbound.tsv \
	  > $(BUILD)/tests/gate_duty/unbound.out
	@grep -q "FAIL .*holds no gate line" $(BUILD)/tests/gate_duty/unbound.out
	@echo "test-gate-duty-negative: 2 failed as they must"
