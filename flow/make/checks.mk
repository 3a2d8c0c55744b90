# Own timing, hold-buffer and layout checks

STA ?= sta -no_splash -exit
PYTHON_EXE ?= python3
CHECK_THREADS ?= 3
OWN_CHECKS ?= $(BUILD)/own_checks
# The top's checks read this folder's final views, so that another top layout can be checked as well.
TOP_BUILD ?= $(BUILD)/top
check_build_beam = $(BUILD)/beam
check_build_top = $(TOP_BUILD)
NEGATIVE := $(OWN_CHECKS)/negative
FLAT_CASES := tests/cases/flat_timing
CHECK_CASES := tests/cases/own_checks
SKEW_CORNERS := slow typ fast

# library corners
cell_corner_slow := slow_1p08V_125C
cell_corner_typ := typ_1p20V_25C
cell_corner_fast := fast_1p32V_m40C
sram_corner_slow := slow_1p08V_125C
sram_corner_typ := typ_1p20V_25C
sram_corner_fast := fast_1p32V_m55C
corner_liberty = $(STDCELL)/lib/sg13g2_stdcell_$(cell_corner_$(2)).lib \
  $(foreach macro,$($(1)_SRAMS) $($(1)_INNER_SRAMS),$(SRAM)/lib/$(macro)_$(sram_corner_$(2)).lib)

# flat netlist of the top with its four partitions
flat_inputs = FLAT_LIBERTY="$(call corner_liberty,top,$(1))" \
  FLAT_TOP=$(top_TOP) FLAT_TOP_NETLIST=$(TOP_BUILD)/final.v FLAT_TOP_SPEF=$(TOP_BUILD)/$(top_TOP)_$(1).spef \
  FLAT_BLOCK=$(beam_TOP) FLAT_BLOCK_NETLIST=$(BUILD)/beam/final.v FLAT_BLOCK_SPEF=$(BUILD)/beam/$(beam_TOP)_$(1).spef \
  FLAT_COPIES=4
flat_env = FLAT_CORNER=$(1) FLAT_CORNER_NAME=$(cell_corner_$(1)) FLAT_MODE=$(2) FLAT_OUT=$(OWN_CHECKS) \
  FLAT_SDC=flow/sdc/$(top_TOP).sdc $(call flat_inputs,$(1))
flat_stem = $(OWN_CHECKS)/flat_timing_$(if $(filter func,$(1)),,$(1)_)$(2)
FLAT_MODES := func shift

# flat netlist of the stand-in top with two partitions
standin_inputs = FLAT_LIBERTY="$(call corner_liberty,beam,$(1))" \
  FLAT_TOP=flat_standin FLAT_TOP_NETLIST=$(FLAT_CASES)/standin.v FLAT_TOP_SPEF=$(NEGATIVE)/standin_$(1).spef \
  FLAT_BLOCK=$(beam_TOP) FLAT_BLOCK_NETLIST=$(BUILD)/beam/final.v FLAT_BLOCK_SPEF=$(BUILD)/beam/$(beam_TOP)_$(1).spef \
  FLAT_COPIES=2
standin_env = FLAT_CORNER=$(1) FLAT_CORNER_NAME=$(cell_corner_$(1)) FLAT_OUT=$(NEGATIVE)/$(2) \
  FLAT_SDC=$(FLAT_CASES)/standin.sdc $(call standin_inputs,$(1))
flat_run = $(STA) -threads $(CHECK_THREADS) scripts/timing/flat_timing.tcl

# clock arrival at the port registers of one level
skew_env = SKEW_LEVEL=$(1) SKEW_CORNER=$(2) SKEW_CORNER_NAME=$(cell_corner_$(2)) SKEW_OUT=$(OWN_CHECKS) \
  SKEW_LIBERTY="$(call corner_liberty,$(1),$(2)) $(if $(filter top,$(1)),$(BUILD)/beam/views/$(beam_TOP)_$(2).lib)" \
  SKEW_ODB=$(check_build_$(1))/final.odb SKEW_SPEF=$(check_build_$(1))/$($(1)_TOP)_$(2).spef SKEW_SDC=flow/sdc/$($(1)_TOP).sdc \
  $(if $(filter top,$(1)),SKEW_BLOCK_VIEWS=$(beam_TOP)=$(BUILD)/beam/views/$(beam_TOP)_$(2).lib)
skew_run = $(OPENROAD) -threads $(CHECK_THREADS) scripts/timing/port_skew.tcl

# clock arrival over the flat netlist, with the offset between the levels
skew_flat_env = SKEW_LEVEL=flat SKEW_CORNER=$(1) SKEW_CORNER_NAME=$(cell_corner_$(1)) SKEW_OUT=$(OWN_CHECKS) \
  SKEW_SDC=flow/sdc/$(top_TOP).sdc $(call flat_inputs,$(1))
standin_skew_env = SKEW_LEVEL=flat SKEW_CORNER=$(1) SKEW_CORNER_NAME=$(cell_corner_$(1)) SKEW_OUT=$(NEGATIVE)/$(2) \
  SKEW_SDC=$(FLAT_CASES)/standin.sdc $(call standin_inputs,$(1))
skew_flat_run = $(STA) -threads $(CHECK_THREADS) scripts/timing/port_skew.tcl

.PHONY: own-checks check-floorplan-final-top flat-timing check-port-skew-beam check-port-skew-top check-port-skew-flat check-hold-buffers \
        check-gds-cells test-negative-checks

own-checks: flat-timing check-port-skew-beam check-port-skew-top check-port-skew-flat check-hold-buffers check-gds-cells \
  check-antenna-strict

# the floorplan targets on the top's final database
check-floorplan-final-top:
	$(ODB_PYTHON) scripts/floorplan/check_floorplan.py $(TOP_BUILD)/final.odb --level top --settings flow/top/config.tcl

# Each flat run takes minutes, so the four start together and every status is collected before the summaries.
flat-timing:
	@mkdir -p $(OWN_CHECKS)
	@for file in $(TOP_BUILD)/final.v $(BUILD)/beam/final.v; do \
	  test -f $$file || { echo "flat-timing: $$file is missing, so flat timing cannot run"; exit 1; }; \
	done
	@rm -f $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(call flat_stem,$(mode),$(corner)).txt))
	@pids=""; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,echo "flat-timing: $(mode) mode, $(corner) corner started"; \
	  env $(call flat_env,$(corner),$(mode)) $(flat_run) > $(call flat_stem,$(mode),$(corner)).log 2>&1 & \
	  pids="$$pids $$!";)) \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,echo; \
	  cat $(call flat_stem,$(mode),$(corner)).txt 2>/dev/null \
	    || { echo "flat-timing: $(mode) $(corner) wrote no summary"; tail -n 20 $(call flat_stem,$(mode),$(corner)).log; \
	      failed=1; };)) \
	exit $$failed

define skew_rules
check-port-skew-$(1):
	@mkdir -p $(OWN_CHECKS)
	@test -f $(check_build_$(1))/final.odb || { echo "check-port-skew-$(1): $(check_build_$(1))/final.odb is missing"; exit 1; }
	@failed=0; \
	$(foreach corner,$(SKEW_CORNERS),echo "check-port-skew-$(1): $(corner) corner"; \
	  env $(call skew_env,$(1),$(corner)) $(skew_run) > $(OWN_CHECKS)/port_skew_$(1)_$(corner).log 2>&1 || failed=1; \
	  cat $(OWN_CHECKS)/port_skew_$(1)_$(corner).txt 2>/dev/null \
	    || tail -n 20 $(OWN_CHECKS)/port_skew_$(1)_$(corner).log;) \
	exit $$$$failed
endef
$(eval $(call skew_rules,beam))
$(eval $(call skew_rules,top))

check-port-skew-flat:
	@mkdir -p $(OWN_CHECKS)
	@for file in $(TOP_BUILD)/final.v $(BUILD)/beam/final.v; do \
	  test -f $$file || { echo "check-port-skew-flat: $$file is missing, so the check cannot run"; exit 1; }; \
	done
	@rm -f $(foreach corner,$(SKEW_CORNERS),$(OWN_CHECKS)/port_skew_flat_$(corner).txt)
	@pids=""; \
	$(foreach corner,$(SKEW_CORNERS),echo "check-port-skew-flat: $(corner) corner started"; \
	  env $(call skew_flat_env,$(corner)) $(skew_flat_run) > $(OWN_CHECKS)/port_skew_flat_$(corner).log 2>&1 & \
	  pids="$$pids $$!";) \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	$(foreach corner,$(SKEW_CORNERS),echo; \
	  cat $(OWN_CHECKS)/port_skew_flat_$(corner).txt 2>/dev/null \
	    || { echo "check-port-skew-flat: $(corner) wrote no summary"; tail -n 20 $(OWN_CHECKS)/port_skew_flat_$(corner).log; \
	      failed=1; };) \
	exit $$failed

check-hold-buffers:
	@mkdir -p $(OWN_CHECKS)
	@failed=0; \
	for level in beam:$(BUILD)/beam top:$(TOP_BUILD); do \
	  directory=$${level#*:}; level=$${level%%:*}; \
	  database=$$directory/final.odb; \
	  if [ ! -f $$database ]; then \
	    echo "check-hold-buffers: $$database is missing, so the $$level check cannot run"; failed=1; continue; \
	  fi; \
	  $(ODB_PYTHON) scripts/timing/hold_buffers.py $$database --listed $$directory/reports/hold_buffers.txt \
	    --report $(OWN_CHECKS)/hold_buffers_$$level.txt || failed=1; \
	done; \
	exit $$failed

check-gds-cells:
	@mkdir -p $(OWN_CHECKS)
	@failed=0; \
	for level in beam:$(BUILD)/beam top:$(TOP_BUILD); do \
	  directory=$${level#*:}; level=$${level%%:*}; \
	  layout=$$directory/final.gds; \
	  if [ ! -f $$layout ]; then \
	    echo "check-gds-cells: $$layout is missing, so the $$level check cannot run"; failed=1; continue; \
	  fi; \
	  PYTHON_EXE=$(PYTHON_EXE) $(PYTHON) scripts/tech/check_cells.py $$layout --approved $(APPROVED) \
	    --macro 'RM_IHPSG13_*' $(beam_TOP) > $(OWN_CHECKS)/gds_cells_$$level.txt 2>&1 || failed=1; \
	  cat $(OWN_CHECKS)/gds_cells_$$level.txt; \
	done; \
	exit $$failed

# negative tests: each new check must fail on its bad input
test-negative-checks:
	@for file in $(BUILD)/beam/final.v $(BUILD)/beam/final.odb $(BUILD)/beam/final.gds $(APPROVED) \
	  $(BUILD)/beam/$(beam_TOP)_slow.spef $(BUILD)/beam/$(beam_TOP)_fast.spef; do \
	  test -f $$file || { echo "test-negative-checks: $$file is missing, so the tests cannot run"; exit 1; }; \
	done
	@rm -rf $(NEGATIVE)
	@mkdir -p $(NEGATIVE)
	@for corner in slow fast; do \
	  $(PYTHON) $(FLAT_CASES)/standin_spef.py $(FLAT_CASES)/standin.v $(NEGATIVE)/standin_$$corner.spef --corner $$corner \
	    || exit 1; \
	done
	@echo "test-negative-checks: flat timing of the stand-in passes as written"
	@env $(call standin_env,slow,clean) $(flat_run) > $(NEGATIVE)/flat_clean.log 2>&1 \
	  || { tail -n 20 $(NEGATIVE)/flat_clean.log; exit 1; }
	@echo "test-negative-checks: flat timing with a partition SPEF missing"
	@! env $(call standin_env,slow,missing) FLAT_BLOCK_SPEF=$(NEGATIVE)/absent.spef $(flat_run) \
	  > $(NEGATIVE)/flat_missing.log 2>&1
	@grep -q "FAIL input .*absent.spef is missing" $(NEGATIVE)/missing/flat_timing_slow.txt
	@echo "test-negative-checks: flat timing with the top's SPEF read for a partition"
	@! env $(call standin_env,slow,wrong) FLAT_COPY_SPEF=u_beam1=$(NEGATIVE)/standin_slow.spef $(flat_run) \
	  > $(NEGATIVE)/flat_wrong.log 2>&1
	@grep -q "FAIL .*written for 'flat_standin', not for u_beam1" $(NEGATIVE)/wrong/flat_timing_slow.txt
	@echo "test-negative-checks: flat timing with a partition SPEF that holds only the clock port"
	@! env $(call standin_env,slow,clock_only) FLAT_COPY_SPEF=u_beam1=$(FLAT_CASES)/clock_only.spef $(flat_run) \
	  > $(NEGATIVE)/flat_clock_only.log 2>&1
	@grep -q "FAIL .*lack parasitics" $(NEGATIVE)/clock_only/flat_timing_slow.txt
	@echo "test-negative-checks: flat timing at a 4 ns period"
	@! env $(call standin_env,slow,short) STANDIN_PERIOD=4.0 $(flat_run) > $(NEGATIVE)/flat_short.log 2>&1
	@grep -q "FAIL group .* violating endpoints, worst setup slack -" $(NEGATIVE)/short/flat_timing_slow.txt
	@echo "test-negative-checks: flat hold of the stand-in in shift passes as written"
	@env $(call standin_env,fast,shift) FLAT_MODE=shift $(flat_run) > $(NEGATIVE)/flat_shift.log 2>&1 \
	  || { tail -n 20 $(NEGATIVE)/flat_shift.log; exit 1; }
	@grep -q "scan crossings timed for hold: 16," $(NEGATIVE)/shift/flat_timing_shift_fast.txt
	@echo "test-negative-checks: flat hold in shift with one chain crossing cut"
	@! env $(call standin_env,fast,cut) FLAT_MODE=shift FLAT_SDC=$(FLAT_CASES)/cut_chain.sdc $(flat_run) \
	  > $(NEGATIVE)/flat_cut.log 2>&1
	@grep -q "FAIL no hold path crosses u_beam1/scan_in\[0\] in shift" $(NEGATIVE)/cut/flat_timing_shift_fast.txt
	@echo "test-negative-checks: inter-level clock offset of the stand-in passes as written"
	@env $(call standin_skew_env,slow,offset_clean) $(skew_flat_run) > $(NEGATIVE)/offset_clean.log 2>&1 \
	  || { tail -n 20 $(NEGATIVE)/offset_clean.log; exit 1; }
	@echo "test-negative-checks: inter-level clock offset with one copy clocked 120 ps late"
	@! env $(call standin_skew_env,slow,offset_late) STANDIN_LATE_COPY=u_beam1 $(skew_flat_run) \
	  > $(NEGATIVE)/offset_late.log 2>&1
	@grep -q "FAIL inter-level clock offset of clk at u_beam1 is 0.1" $(NEGATIVE)/offset_late/port_skew_flat_slow.txt
	@grep -q "FAIL inter-level clock offset of clk over all copies is 0.0" $(NEGATIVE)/offset_late/port_skew_flat_slow.txt
	@! grep -q "FAIL inter-level clock offset of clk at u_beam0" $(NEGATIVE)/offset_late/port_skew_flat_slow.txt
	@echo "test-negative-checks: port skew with a late clock buffer ahead of port registers"
	@! env $(call skew_env,beam,slow) SKEW_OUT=$(NEGATIVE) SKEW_SDC=$(CHECK_CASES)/late_port_clock.sdc $(skew_run) \
	  > $(NEGATIVE)/skew_late.log 2>&1
	@grep -q "FAIL .* port registers of clk are more than" $(NEGATIVE)/port_skew_beam_slow.txt
	@echo "test-negative-checks: hold buffers over 10% of cell area"
	@$(ODB_PYTHON) $(CHECK_CASES)/hold_heavy.py $(NEGATIVE)/hold_heavy.odb --lef $(CELL_LEFS) \
	  > $(NEGATIVE)/hold_heavy.log 2>&1
	@! $(ODB_PYTHON) scripts/timing/hold_buffers.py $(NEGATIVE)/hold_heavy.odb --listed $(NEGATIVE)/hold_heavy_listed.txt \
	  --report $(NEGATIVE)/hold_heavy.txt > /dev/null 2>&1
	@grep -q "FAIL hold buffers take .* over 10.0%" $(NEGATIVE)/hold_heavy.txt
	@echo "test-negative-checks: listed hold buffer whose name the rule does not know"
	@$(ODB_PYTHON) $(CHECK_CASES)/hold_heavy.py $(NEGATIVE)/hold_stray.odb --buffers 4 --stray --lef $(CELL_LEFS) \
	  > $(NEGATIVE)/hold_stray.log 2>&1
	@! $(ODB_PYTHON) scripts/timing/hold_buffers.py $(NEGATIVE)/hold_stray.odb --listed $(NEGATIVE)/hold_stray_listed.txt \
	  --report $(NEGATIVE)/hold_stray.txt > /dev/null 2>&1
	@grep -q "FAIL 1 listed hold buffers escape the rule" $(NEGATIVE)/hold_stray.txt
	@echo "test-negative-checks: hold buffer check on a missing database"
	@! $(ODB_PYTHON) scripts/timing/hold_buffers.py $(NEGATIVE)/absent.odb > $(NEGATIVE)/hold_absent.log 2>&1
	@echo "test-negative-checks: layout with an unapproved cell and a device cell of no library"
	@$(PYTHON_EXE) $(CHECK_CASES)/bad_gds.py $(NEGATIVE)/bad.gds --cells $(STDCELL)/gds/sg13g2_stdcell.gds \
	  --block $(BUILD)/beam/final.gds > $(NEGATIVE)/bad_gds.log 2>&1
	@! PYTHON_EXE=$(PYTHON_EXE) $(PYTHON) scripts/tech/check_cells.py $(NEGATIVE)/bad.gds --approved $(APPROVED) \
	  --macro 'RM_IHPSG13_*' $(beam_TOP) > $(NEGATIVE)/gds_bad.txt 2>&1
	@grep -q "FAIL sg13g2_nand4_1 is not approved" $(NEGATIVE)/gds_bad.txt
	@grep -q "FAIL spare_inverter is not approved" $(NEGATIVE)/gds_bad.txt
	@echo "test-negative-checks: scan shift of the final partition netlist with one chain cut"
	@! $(PYTHON) scripts/sim/scan_shift.py --netlist $(BUILD)/beam/final.v --settings flow/beam/config.tcl --break cut \
	  --work $(NEGATIVE)/scan_cut > $(NEGATIVE)/scan_cut.log 2>&1
	@grep -q "broken on purpose: SCD of .* tied low" $(NEGATIVE)/scan_cut.log
	@! $(PYTHON) scripts/sim/scan_shift.py --netlist $(NEGATIVE)/scan_cut/netlist_broken.v --settings flow/beam/config.tcl \
	  --work $(NEGATIVE)/scan_cut_check > $(NEGATIVE)/scan_cut_check.log 2>&1
	@grep -q "FAIL chain [0-9]* ends after [0-9]* flops" $(NEGATIVE)/scan_cut_check.log
	@echo "test-negative-checks: scan shift of the final partition netlist against the top's chain list"
	@! $(PYTHON) scripts/sim/scan_shift.py --netlist $(BUILD)/beam/final.v --settings flow/top/config.tcl \
	  --work $(NEGATIVE)/scan_count > $(NEGATIVE)/scan_count.log 2>&1
	@grep -q "FAIL 4 chains traced, flow/top/config.tcl expects 20" $(NEGATIVE)/scan_count.log
	@echo "test-negative-checks: 16 passed, 0 failed"

# antennas on the GDS, counting a driver or diode only from the metal that joins it, with the metal and gates inside
# the macros; the partition's deck takes over half an hour
ANTENNA_CHECKS := $(OWN_CHECKS)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_CASES := $(BUILD)/tests/antenna
antenna_strict = $(PYTHON_EXE) scripts/gds/antenna_strict.py --threads $(ANTENNA_THREADS)

.PHONY: check-antenna-strict check-antenna-strict-beam check-antenna-strict-top test-antenna-strict

check-antenna-strict: check-antenna-strict-beam check-antenna-strict-top

check-antenna-strict-beam:
	$(antenna_strict) $(BUILD)/beam/final.gds --top $(beam_TOP) --work $(ANTENNA_CHECKS)/beam

check-antenna-strict-top:
	$(antenna_strict) $(TOP_BUILD)/final.gds --top $(top_TOP) --work $(ANTENNA_CHECKS)/top

# negative test: a long Metal2 wire on a gate fails, the same wire with a diode on Metal1 passes
test-antenna-strict:
	@$(PYTHON_EXE) tests/cases/antenna/make_antenna_cases.py --out $(ANTENNA_CASES)
	@echo "test-antenna-strict: long Metal2 wire on an inverter's input"
	@! $(antenna_strict) $(ANTENNA_CASES)/long_wire.gds --top long_wire --work $(ANTENNA_CASES)/long_wire \
	  > $(ANTENNA_CASES)/long_wire.log 2>&1
	@grep -q "^antenna_strict: FAIL 2 markers above 220, worst 496.7, Ant.b_Metal2 in long_wire" \
	  $(ANTENNA_CASES)/long_wire.log || { cat $(ANTENNA_CASES)/long_wire.log; exit 1; }
	@echo "test-antenna-strict: the same wire with a diode on Metal1 passes"
	@$(antenna_strict) $(ANTENNA_CASES)/guarded_wire.gds --top guarded_wire --work $(ANTENNA_CASES)/guarded_wire \
	  > $(ANTENNA_CASES)/guarded_wire.log 2>&1 || { cat $(ANTENNA_CASES)/guarded_wire.log; exit 1; }
	@grep -q "^antenna_strict: PASS" $(ANTENNA_CASES)/guarded_wire.log
	@echo "test-antenna-strict: 2 passed, 0 failed"
