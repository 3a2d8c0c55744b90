# Own timing, hold-buffer and layout checks

STA ?= sta -no_splash -exit
PYTHON_EXE ?= python3
CHECK_THREADS ?= 4
OWN_CHECKS := $(BUILD)/own_checks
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

# flat timing of the top with its four partitions
flat_env = FLAT_CORNER=$(1) FLAT_CORNER_NAME=$(cell_corner_$(1)) FLAT_OUT=$(OWN_CHECKS) \
  FLAT_LIBERTY="$(call corner_liberty,top,$(1))" \
  FLAT_TOP=$(top_TOP) FLAT_TOP_NETLIST=$(BUILD)/top/final.v FLAT_TOP_SPEF=$(BUILD)/top/$(top_TOP)_$(1).spef \
  FLAT_BLOCK=$(beam_TOP) FLAT_BLOCK_NETLIST=$(BUILD)/beam/final.v FLAT_BLOCK_SPEF=$(BUILD)/beam/$(beam_TOP)_$(1).spef \
  FLAT_SDC=flow/sdc/$(top_TOP).sdc FLAT_COPIES=4

# flat timing of the stand-in top with two partitions
standin_env = FLAT_CORNER=$(1) FLAT_CORNER_NAME=$(cell_corner_$(1)) FLAT_OUT=$(NEGATIVE)/$(2) \
  FLAT_LIBERTY="$(call corner_liberty,beam,$(1))" \
  FLAT_TOP=flat_standin FLAT_TOP_NETLIST=$(FLAT_CASES)/standin.v FLAT_TOP_SPEF=$(NEGATIVE)/standin_$(1).spef \
  FLAT_BLOCK=$(beam_TOP) FLAT_BLOCK_NETLIST=$(BUILD)/beam/final.v FLAT_BLOCK_SPEF=$(BUILD)/beam/$(beam_TOP)_$(1).spef \
  FLAT_SDC=$(FLAT_CASES)/standin.sdc FLAT_COPIES=2
flat_run = $(STA) -threads $(CHECK_THREADS) scripts/timing/flat_timing.tcl

# clock arrival at the port registers of one level
skew_env = SKEW_LEVEL=$(1) SKEW_CORNER=$(2) SKEW_CORNER_NAME=$(cell_corner_$(2)) SKEW_OUT=$(OWN_CHECKS) \
  SKEW_LIBERTY="$(call corner_liberty,$(1),$(2)) $(if $(filter top,$(1)),$(BUILD)/beam/views/$(beam_TOP)_$(2).lib)" \
  SKEW_ODB=$(BUILD)/$(1)/final.odb SKEW_SPEF=$(BUILD)/$(1)/$($(1)_TOP)_$(2).spef SKEW_SDC=flow/sdc/$($(1)_TOP).sdc \
  $(if $(filter top,$(1)),SKEW_BLOCK_VIEWS=$(beam_TOP)=$(BUILD)/beam/views/$(beam_TOP)_$(2).lib)
skew_run = $(OPENROAD) -threads $(CHECK_THREADS) scripts/timing/port_skew.tcl

.PHONY: own-checks flat-timing check-port-skew-beam check-port-skew-top check-hold-buffers check-gds-cells \
        test-negative-checks

own-checks: flat-timing check-port-skew-beam check-port-skew-top check-hold-buffers check-gds-cells

flat-timing:
	@mkdir -p $(OWN_CHECKS)
	@for file in $(BUILD)/top/final.v $(BUILD)/beam/final.v; do \
	  test -f $$file || { echo "flat-timing: $$file is missing, so flat timing cannot run"; exit 1; }; \
	done
	@failed=0; \
	$(foreach corner,slow fast,echo "flat-timing: $(corner) corner"; \
	  env $(call flat_env,$(corner)) $(flat_run) > $(OWN_CHECKS)/flat_timing_$(corner).log 2>&1 || failed=1; \
	  cat $(OWN_CHECKS)/flat_timing_$(corner).txt 2>/dev/null || tail -n 20 $(OWN_CHECKS)/flat_timing_$(corner).log;) \
	exit $$failed

define skew_rules
check-port-skew-$(1):
	@mkdir -p $(OWN_CHECKS)
	@test -f $(BUILD)/$(1)/final.odb || { echo "check-port-skew-$(1): $(BUILD)/$(1)/final.odb is missing"; exit 1; }
	@failed=0; \
	$(foreach corner,$(SKEW_CORNERS),echo "check-port-skew-$(1): $(corner) corner"; \
	  env $(call skew_env,$(1),$(corner)) $(skew_run) > $(OWN_CHECKS)/port_skew_$(1)_$(corner).log 2>&1 || failed=1; \
	  cat $(OWN_CHECKS)/port_skew_$(1)_$(corner).txt 2>/dev/null \
	    || tail -n 20 $(OWN_CHECKS)/port_skew_$(1)_$(corner).log;) \
	exit $$$$failed
endef
$(eval $(call skew_rules,beam))
$(eval $(call skew_rules,top))

check-hold-buffers:
	@mkdir -p $(OWN_CHECKS)
	@failed=0; \
	for level in beam top; do \
	  database=$(BUILD)/$$level/final.odb; \
	  if [ ! -f $$database ]; then \
	    echo "check-hold-buffers: $$database is missing, so the $$level check cannot run"; failed=1; continue; \
	  fi; \
	  $(ODB_PYTHON) scripts/timing/hold_buffers.py $$database --listed $(BUILD)/$$level/reports/hold_buffers.txt \
	    --report $(OWN_CHECKS)/hold_buffers_$$level.txt || failed=1; \
	done; \
	exit $$failed

check-gds-cells:
	@mkdir -p $(OWN_CHECKS)
	@failed=0; \
	for level in beam top; do \
	  layout=$(BUILD)/$$level/final.gds; \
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
	  $(BUILD)/beam/$(beam_TOP)_slow.spef; do \
	  test -f $$file || { echo "test-negative-checks: $$file is missing, so the tests cannot run"; exit 1; }; \
	done
	@rm -rf $(NEGATIVE)
	@mkdir -p $(NEGATIVE)
	@$(PYTHON) $(FLAT_CASES)/standin_spef.py $(FLAT_CASES)/standin.v $(NEGATIVE)/standin_slow.spef --corner slow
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
	@echo "test-negative-checks: 10 passed, 0 failed"
