# Flat power of the top with its four partitions

POWER_FLAT := $(BUILD)/power_flat
POWER_FLAT_TEST ?= interval
POWER_FLAT_WORK = $(POWER_FLAT)/$(POWER_FLAT_TEST)
POWER_FLAT_BENCH := tb/mltc_top_tb.sv
POWER_FLAT_NETLISTS := $(TOP_BUILD)/final.v $(BUILD)/beam/final.v
POWER_FLAT_SIM := $(POWER_FLAT)/obj/Vflat_power_tb
POWER_FLAT_JOBS ?= 4
POWER_FLAT_BUILD_JOBS ?= $(POWER_FLAT_JOBS)
POWER_FLAT_SCOPE := flat_power_tb/bench/dut

# Windows as NAME=FROM:TO, each a figure the bench prints, a time in ns, or "end" for the end of the run.
POWER_FLAT_WINDOWS_interval := interval=interval_start_ns:interval_end_ns busy=interval_start_ns:interval_idle_start_ns \
  idle=interval_idle_start_ns:interval_end_ns
POWER_FLAT_WINDOWS_workload := workload=0:end
POWER_FLAT_WINDOWS ?= $(POWER_FLAT_WINDOWS_$(POWER_FLAT_TEST))

# sign-off runs of the same windows, for the comparison
POWER_FLAT_SIGNOFF_interval := $(foreach window,interval busy idle,$(window)=$(INTERVAL_OUT)/mltc_top_$(window))
POWER_FLAT_SIGNOFF_workload := workload=$(BUILD)/signoff/workload/mltc_top
POWER_FLAT_SIGNOFF ?= $(POWER_FLAT_SIGNOFF_$(POWER_FLAT_TEST))
POWER_FLAT_PARTITION_interval := $(foreach window,interval busy idle,$(window)=$(INTERVAL_OUT)/mltc_beam_top_$(window))
POWER_FLAT_PARTITION_workload := workload=$(BUILD)/signoff/mltc_beam
POWER_FLAT_PARTITION ?= $(POWER_FLAT_PARTITION_$(POWER_FLAT_TEST))

# flat netlist at the typical corner, as the flat timing check links it
power_flat_env = FLAT_LIBERTY="$(call corner_liberty,top,typ)" FLAT_TOP=$(top_TOP) \
  FLAT_TOP_NETLIST=$(TOP_BUILD)/final.v FLAT_TOP_SPEF=$(TOP_BUILD)/$(top_TOP)_typ.spef \
  FLAT_BLOCK=$(beam_TOP) FLAT_BLOCK_NETLIST=$(BUILD)/beam/final.v FLAT_BLOCK_SPEF=$(BUILD)/beam/$(beam_TOP)_typ.spef \
  FLAT_COPIES=4 FLAT_SDC=flow/sdc/$(top_TOP).sdc FLAT_CORNER_NAME=$(cell_corner_typ)

.PHONY: power-flat-top power-flat-compare power-flat-workload signoff-power-workload-top \
        test-power-flat-negative

# kit models in a form Verilator simulates
$(POWER_FLAT)/models/models.f: scripts/sim/gate_models.py
	$(PYTHON) scripts/sim/gate_models.py $(foreach macro,$(top_SRAMS) $(beam_SRAMS),--macro $(macro)) --out $(POWER_FLAT)/models

# gate-level bench of the top on the final netlists
$(POWER_FLAT_SIM): $(POWER_FLAT)/models/models.f scripts/power/flat_power_tb.sv $(POWER_FLAT_NETLISTS) tb/mltc_top_tb.sv
	@echo "power-flat: building the gate-level bench, several minutes"
	@mkdir -p $(POWER_FLAT)
	verilator --binary --timing --trace-saif --trace-underscore -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -j $(POWER_FLAT_BUILD_JOBS) --Mdir $(POWER_FLAT)/obj --top-module flat_power_tb \
	  scripts/power/flat_power_tb.sv $(POWER_FLAT_BENCH) $(POWER_FLAT_NETLISTS) -f $(POWER_FLAT)/models/models.f \
	  > $(POWER_FLAT)/build.log 2>&1 || { tail -20 $(POWER_FLAT)/build.log; exit 1; }

# simulation, activity of each window and flat power, then the comparison with the sign-off runs
power-flat-top: finish-top $(POWER_FLAT_SIM)
	env $(power_flat_env) $(PYTHON) scripts/power/flat_power.py --simulation $(POWER_FLAT_SIM) --test $(POWER_FLAT_TEST) \
	  $(foreach window,$(POWER_FLAT_WINDOWS),--window $(window)) --scope $(POWER_FLAT_SCOPE) --jobs $(POWER_FLAT_JOBS) \
	  --work $(POWER_FLAT_WORK)
	$(MAKE) --no-print-directory power-flat-compare POWER_FLAT_TEST=$(POWER_FLAT_TEST)

# The sign-off runs are not made here: make signoff-interval-top, which also runs the partition over the top's
# windows, or signoff-power-workload-top and signoff-beam for the workload.
power-flat-compare:
	$(PYTHON) scripts/power/flat_compare.py $(POWER_FLAT_WORK)/summary.json \
	  $(foreach run,$(POWER_FLAT_SIGNOFF),--signoff $(run)) $(foreach run,$(POWER_FLAT_PARTITION),--partition $(run)) \
	  --out $(POWER_FLAT_WORK)/compare.txt

power-flat-workload:
	$(MAKE) --no-print-directory power-flat-top POWER_FLAT_TEST=workload

# the sign-off power check on the workload run, in a folder of its own
signoff-power-workload-top: finish-top
	$(SIGNOFF) run signoff/mltc_top.toml --only power -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/workload/mltc_top

# The flat reading must fail on a bad input. It reads the interval results of make power-flat-top.
POWER_FLAT_NEGATIVE := $(POWER_FLAT)/negative

test-power-flat-negative:
	@for file in $(POWER_FLAT_SIM) $(POWER_FLAT)/interval/run.log $(POWER_FLAT)/interval/dump_end.saif \
	  $(POWER_FLAT)/interval/window_busy.saif; do \
	  test -f $$file || { echo "test-power-flat-negative: $$file is missing, run make power-flat-top first"; exit 1; }; \
	done
	@rm -rf $(POWER_FLAT_NEGATIVE)
	@mkdir -p $(POWER_FLAT_NEGATIVE)/figure $(POWER_FLAT_NEGATIVE)/scope
	@echo "test-power-flat-negative: interval run whose log lacks FIGURE interval_idle_start_ns"
	@grep -v "^FIGURE interval_idle_start_ns " $(POWER_FLAT)/interval/run.log > $(POWER_FLAT_NEGATIVE)/figure/run.log
	@ln -s $(abspath $(POWER_FLAT))/interval/dump_end.saif $(POWER_FLAT_NEGATIVE)/figure/dump_end.saif
	@! env $(power_flat_env) $(PYTHON) scripts/power/flat_power.py --simulation $(POWER_FLAT_SIM) --test interval \
	  $(foreach window,$(POWER_FLAT_WINDOWS_interval),--window $(window)) --scope $(POWER_FLAT_SCOPE) --summarize \
	  --work $(POWER_FLAT_NEGATIVE)/figure > $(POWER_FLAT_NEGATIVE)/figure.log 2>&1
	@grep -q "FAIL window busy: the run printed no FIGURE interval_idle_start_ns" $(POWER_FLAT_NEGATIVE)/figure.log
	@echo "test-power-flat-negative: busy window read under a scope that the dump does not hold"
	@! env $(power_flat_env) POWER_WINDOW=busy POWER_SAIF=$(POWER_FLAT)/interval/window_busy.saif \
	  POWER_OUT=$(POWER_FLAT_NEGATIVE)/scope POWER_SCOPE=$(POWER_FLAT_SCOPE)_missing $(STA) scripts/power/flat_power.tcl \
	  > $(POWER_FLAT_NEGATIVE)/scope.log 2>&1
	@grep -q "FAIL only 0.00% of the pins have activity from the simulation, 95% needed" \
	  $(POWER_FLAT_NEGATIVE)/scope/flat_power_busy.txt
	@echo "test-power-flat-negative: run whose dump shows test_mode high for 1 ns"
	@mkdir -p $(POWER_FLAT_NEGATIVE)/test_mode
	@cp $(POWER_FLAT)/interval/run.log $(POWER_FLAT_NEGATIVE)/test_mode/run.log
	@sed -E 's/^( +\(test_mode )\(T0 ([0-9]+)\) \(T1 0\)(.*)\(TC 0\)\)$$/\1(T0 \2) (T1 1000)\3(TC 2))/' \
	  $(POWER_FLAT)/interval/dump_end.saif > $(POWER_FLAT_NEGATIVE)/test_mode/dump_end.saif
	@! env $(power_flat_env) $(PYTHON) scripts/power/flat_power.py --simulation $(POWER_FLAT_SIM) --test interval \
	  $(foreach window,$(POWER_FLAT_WINDOWS_interval),--window $(window)) --scope $(POWER_FLAT_SCOPE) --summarize \
	  --work $(POWER_FLAT_NEGATIVE)/test_mode > $(POWER_FLAT_NEGATIVE)/test_mode.log 2>&1
	@grep -q "FAIL test_mode rose during the run" $(POWER_FLAT_NEGATIVE)/test_mode.log
	@echo "test-power-flat-negative: bench run without case files"
	@! $(PYTHON) scripts/power/flat_power.py --simulation $(POWER_FLAT_SIM) --test missing_case --window whole=0:end \
	  --scope $(POWER_FLAT_SCOPE) --work $(POWER_FLAT_NEGATIVE)/simulation > $(POWER_FLAT_NEGATIVE)/simulation.log 2>&1
	@grep -q "FAIL the gate-level run failed: BENCH FAIL missing_case" $(POWER_FLAT_NEGATIVE)/simulation.log
	@echo "test-power-flat-negative: 4 passed, 0 failed"
