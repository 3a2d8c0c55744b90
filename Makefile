# BOTEIN-MLTC implementation flow

SHELL := /bin/bash
.DEFAULT_GOAL := place-beam

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_splash -exit
ODB_PYTHON ?= openroad -no_splash -python -exit
DESIGNS ?= designs
BUILD ?= build

# the kit's root, where the machine installs it unless the environment says otherwise; exported for the sign-off
# configurations, which name the kit's Liberty under it
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL := $(KIT)/sg13g2_stdcell
SRAM := $(KIT)/sg13g2_sram
CELL_LIBS := $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(STDCELL)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIB_SLOW := $(firstword $(CELL_LIBS))
CELL_LEFS := $(STDCELL)/lef/sg13g2_tech.lef $(STDCELL)/lef/sg13g2_stdcell.lef
CELLS_TCL := $(BUILD)/tech/cells.tcl
APPROVED := $(BUILD)/tech/approved_cells.txt
STAGE := $(PYTHON) scripts/flow/run_stage.py

SETUP_TCL := flow/common/setup.tcl flow/common/procs.tcl flow/common/tracks.tcl flow/common/rc.tcl $(CELLS_TCL)
PLACE_TCL := flow/common/global_place.tcl flow/common/place_repair.tcl flow/common/backend.tcl
SCAN_SCRIPTS := scripts/scan/scan_stitch.py scripts/scan/netlist.py scripts/flow/settings.py
CHECK_SCRIPTS := scripts/floorplan/check_floorplan.py

# levels
beam_TOP := mltc_beam
beam_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist
beam_BLACKBOXES :=
top_TOP := mltc_top
top_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
top_BLACKBOXES := mltc_beam
top_INNER_SRAMS := $(beam_SRAMS)
top_BLOCK_VIEWS := $(BUILD)/beam/mltc_beam.lef

rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$($(1)_TOP).json 2>/dev/null)
sram_libs = $(foreach macro,$($(1)_SRAMS) $($(1)_INNER_SRAMS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
level_env = --env LEVEL=$(1) --env BUILD_DIR=$(BUILD)/$(1) --env CELLS_TCL=$(CELLS_TCL) --env SDC_FILE=flow/sdc/$($(1)_TOP).sdc
level_floorplan = $(SETUP_TCL) flow/$(1)/config.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $($(1)_FLOORPLAN_TCL)
level_place = $(SETUP_TCL) $(PLACE_TCL) flow/$(1)/config.tcl flow/sdc/$($(1)_TOP).sdc $($(1)_PLACE_TCL)

.PHONY: cells synth-beam floorplan-beam place-beam synth-top floorplan-top place-top \
        check-cells check-floorplan test-negative early ci cts route gds views clean-flow \
        test-model cases check-xcheck check-scan-beam check-scan-top check-scan-final-beam check-scan-final-top \
        signoff-function early-beam early-top-synth signoff

# approved cells
cells:
	@$(STAGE) --name cells --stamp $(BUILD)/tech/cells.stamp --log $(BUILD)/tech/cells.log \
	  --inputs scripts/tech/approved_cells.py scripts/tech/liberty.py $(CELL_LIBS) $(CELL_LEFS) \
	  --outputs $(CELLS_TCL) $(APPROVED) \
	  --step "$(PYTHON) scripts/tech/approved_cells.py --liberty $(CELL_LIBS) --lef $(lastword $(CELL_LEFS)) --out $(BUILD)/tech"

# synthesis, floorplan and placement of one level
define level_rules
synth-$(1): cells
	@test -f $(DESIGNS)/$($(1)_TOP).json || { echo "synth-$(1): $(DESIGNS)/$($(1)_TOP).json is missing"; exit 1; }
	@$(STAGE) --name synth-$(1) --stamp $(BUILD)/$(1)/synth.stamp --log $(BUILD)/$(1)/synth.log \
	  --inputs $(DESIGNS)/$($(1)_TOP).json $$(call rtl_files,$(1)) flow/yosys/synth.tcl scripts/flow/count_cells.py \
	    $(CELLS_TCL) $(LIB_SLOW) $$(call sram_libs,$(1)) \
	  --outputs $(BUILD)/$(1)/synth.v \
	  --env DESIGN_TOP=$($(1)_TOP) --env OUT_DIR=$(BUILD)/$(1) --env LIB_SLOW=$(LIB_SLOW) --env CELLS_TCL=$(CELLS_TCL) \
	  --env "MACRO_LIBS=$$(call sram_libs,$(1))" --env "BLACKBOX_MODULES=$($(1)_BLACKBOXES)" \
	  --env "RTL_FILES=$$(call rtl_files,$(1))" --env CLOCK_PERIOD=8.695 \
	  --step "$(YOSYS) -q -l $(BUILD)/$(1)/yosys.log -c flow/yosys/synth.tcl" \
	  --step "$(PYTHON) scripts/flow/count_cells.py $(BUILD)/$(1)/synth_stat.json $(BUILD)/$(1)/synth_cells.rpt --level $($(1)_TOP)" \
	  --step "$(PYTHON) scripts/tech/check_cells.py $(BUILD)/$(1)/synth.v --approved $(APPROVED) --macro 'RM_IHPSG13_*' $($(1)_BLACKBOXES)"

floorplan-$(1): synth-$(1) $($(1)_FLOORPLAN_DEPENDS)
	@$(STAGE) --name floorplan-$(1) --stamp $(BUILD)/$(1)/floorplan.stamp --log $(BUILD)/$(1)/floorplan.log \
	  --inputs $(BUILD)/$(1)/synth.v $$(call level_floorplan,$(1)) scripts/scan/scan_insert.py $($(1)_BLOCK_VIEWS) \
	  --outputs $(BUILD)/$(1)/floorplan.odb $($(1)_FLOORPLAN_OUTPUTS) $(call level_env,$(1)) \
	  --step "$(OPENROAD) flow/$(1)/floorplan.tcl" \
	  --step "$(ODB_PYTHON) scripts/scan/scan_insert.py $(BUILD)/$(1)/floorplan_macros.odb $(BUILD)/$(1)/floorplan_scan.odb" \
	  --step "$(OPENROAD) flow/$(1)/pdn.tcl" $($(1)_FLOORPLAN_STEPS)

place-$(1): floorplan-$(1) $($(1)_PLACE_DEPENDS)
	@$(STAGE) --name place-$(1) --stamp $(BUILD)/$(1)/place.stamp --log $(BUILD)/$(1)/place.log \
	  --inputs $(BUILD)/$(1)/floorplan.odb $$(call level_place,$(1)) $(SCAN_SCRIPTS) $(CHECK_SCRIPTS) $($(1)_BLOCK_VIEWS) \
	    $($(1)_PLACE_VIEWS) \
	  --outputs $(BUILD)/$(1)/place.odb $($(1)_PLACE_OUTPUTS) $(call level_env,$(1)) \
	  --step "$(OPENROAD) flow/common/global_place.tcl" \
	  --step "$(ODB_PYTHON) scripts/scan/scan_stitch.py $(BUILD)/$(1)/place_global.odb $(BUILD)/$(1)/place_stitched.odb --settings flow/$(1)/config.tcl" \
	  --step "$(OPENROAD) flow/common/place_repair.tcl" \
	  --step "$(ODB_PYTHON) scripts/floorplan/check_floorplan.py $(BUILD)/$(1)/place.odb --level $(1) --settings flow/$(1)/config.tcl" \
	  $($(1)_PLACE_STEPS)
endef

# partition
beam_FLOORPLAN_OUTPUTS := $(BUILD)/beam/mltc_beam.lef
beam_FLOORPLAN_TCL := flow/beam/abstract.tcl
beam_FLOORPLAN_STEPS := --step "$(OPENROAD) flow/beam/abstract.tcl"
# A second ECO round on the first one's result mends what the first round's reroute moved.
beam_ECO_STEPS := --step "ECO_FROM=eco $(OPENROAD) flow/common/eco.tcl"
top_ECO_STEPS := --step "ECO_FROM=eco $(OPENROAD) flow/common/eco.tcl"
beam_PLACE_TCL := flow/beam/views.tcl flow/beam/root_gate.tcl
beam_PLACE_OUTPUTS := $(foreach corner,slow typ fast,$(BUILD)/beam/mltc_beam_$(corner).lib)
beam_PLACE_STEPS := $(foreach corner,slow typ fast,--step "VIEW_CORNER=$(corner) $(OPENROAD) flow/beam/views.tcl")

# top
top_FLOORPLAN_DEPENDS := floorplan-beam
top_PLACE_DEPENDS := place-beam
top_PLACE_TCL := flow/top/output_stage.tcl flow/top/root_gates.tcl
top_PLACE_VIEWS := $(beam_PLACE_OUTPUTS)

$(eval $(call level_rules,beam))
$(eval $(call level_rules,top))

# own checks
# The top's files come from TOP_BUILD, so that another top layout can be checked by the same target.
check-cells: cells
	@for directory in $(BUILD)/beam $(TOP_BUILD); do \
	  for design in $$directory/synth.v $$directory/place.odb $$directory/final.v $$directory/final.odb; do \
	    if [ -f $$design ]; then \
	      $(PYTHON) scripts/tech/check_cells.py $$design --approved $(APPROVED) --macro 'RM_IHPSG13_*' mltc_beam || exit 1; \
	    fi; \
	  done; \
	done

check-floorplan:
	@for level in beam top; do \
	  if [ -f $(BUILD)/$$level/place.odb ]; then \
	    $(ODB_PYTHON) scripts/floorplan/check_floorplan.py $(BUILD)/$$level/place.odb --level $$level \
	      --settings flow/$$level/config.tcl || exit 1; \
	  fi; \
	done

# negative tests: each own check must fail on its bad input
CHECK_DESIGN := LEVEL=beam BUILD_DIR=$(BUILD)/beam CELLS_TCL=$(CELLS_TCL) CHECK_ODB=$(BUILD)/beam/floorplan.odb \
  $(OPENROAD) flow/common/check_design.tcl

test-negative: cells floorplan-beam floorplan-top
	@mkdir -p $(BUILD)/tests
	@# The failures that these cases must give go to their logs, so that they are not read as the check's verdict.
	@echo "test-negative: four-input cell in a netlist"
	@! $(PYTHON) scripts/tech/check_cells.py tests/cases/cells/nand4_netlist.v --approved $(APPROVED) \
	  > $(BUILD)/tests/nand4_netlist.log 2>&1
	@grep -q "FAIL sg13g2_nand4_1 is not approved (1 instances)" $(BUILD)/tests/nand4_netlist.log
	@echo "test-negative: delay-like cell in a Liberty excerpt"
	@$(PYTHON) scripts/tech/approved_cells.py --liberty tests/cases/cells/delay_like.lib --out $(BUILD)/tests/delay_like \
	  > $(BUILD)/tests/delay_like.log
	@grep -q "removed case_slow_1 .*delay cell" $(BUILD)/tests/delay_like.log
	@! $(PYTHON) scripts/tech/check_cells.py tests/cases/cells/delay_like_netlist.v \
	  --approved $(BUILD)/tests/delay_like/approved_cells.txt > $(BUILD)/tests/delay_like_netlist.log 2>&1
	@grep -q "FAIL case_slow_1 is not approved (1 instances)" $(BUILD)/tests/delay_like_netlist.log
	@echo "test-negative: partition constraints pass as written"
	@SDC_FILE=flow/sdc/mltc_beam.sdc $(CHECK_DESIGN) > $(BUILD)/tests/constraints_clean.log
	@echo "test-negative: constraint that matches nothing"
	@! SDC_FILE=tests/cases/constraints/unmatched.sdc $(CHECK_DESIGN) > $(BUILD)/tests/unmatched.log
	@grep -q "FLW-0001" $(BUILD)/tests/unmatched.log
	@echo "test-negative: unconstrained endpoints"
	@! SDC_FILE=tests/cases/constraints/unconstrained.sdc $(CHECK_DESIGN) > $(BUILD)/tests/unconstrained.log
	@grep -q "unconstrained endpoints" $(BUILD)/tests/unconstrained.log
	@echo "test-negative: floorplan with an overlapping macro, a turned macro, a moved pin and an open supply"
	@$(ODB_PYTHON) tests/cases/floorplan/make_bad_floorplan.py $(BUILD)/beam/floorplan.odb $(BUILD)/tests/bad_floorplan.odb
	@! $(ODB_PYTHON) scripts/floorplan/check_floorplan.py $(BUILD)/tests/bad_floorplan.odb --level beam \
	  --settings flow/beam/config.tcl --stage floorplan > $(BUILD)/tests/bad_floorplan.log
	@for item in "overlap" "its row wants MX" "north edge" "not on a supply net"; do \
	  grep "FAIL" $(BUILD)/tests/bad_floorplan.log | grep -q "$$item" || { echo "test-negative: no failure for $$item"; exit 1; }; \
	done
	@echo "test-negative: top floorplan passes as written"
	@$(ODB_PYTHON) scripts/floorplan/check_floorplan.py $(BUILD)/top/floorplan.odb --level top \
	  --settings flow/top/config.tcl --stage floorplan > $(BUILD)/tests/top_floorplan.log \
	  || { grep "FAIL" $(BUILD)/tests/top_floorplan.log; exit 1; }
	@echo "test-negative: top floorplan with a scan pin on the west edge"
	@$(ODB_PYTHON) tests/cases/floorplan/make_west_scan_pin.py $(BUILD)/top/floorplan.odb $(BUILD)/tests/west_scan_pin.odb
	@! $(ODB_PYTHON) scripts/floorplan/check_floorplan.py $(BUILD)/tests/west_scan_pin.odb --level top \
	  --settings flow/top/config.tcl --stage floorplan > $(BUILD)/tests/west_scan_pin.log
	@grep -q "FAIL pin scan_in\[8\] on the west edge, wanted south" $(BUILD)/tests/west_scan_pin.log \
	  || { echo "test-negative: no failure for scan_in[8] on the west edge"; exit 1; }
	@echo "test-negative: control output from an unreset flop"
	@! $(PYTHON) scripts/sim/reset_xcheck.py --level beam --top xcheck_broken_beam \
	  --files tests/cases/xcheck/broken_beam.sv --work $(BUILD)/tests/xcheck_bad > $(BUILD)/tests/xcheck_bad.log
	@echo "test-negative: netlist with an unstitched scan chain"
	@! $(PYTHON) scripts/sim/scan_shift.py --netlist tests/cases/scan/missing_chain.v --clock clk \
	  --hold rst_n=1 --work $(BUILD)/tests/scan_missing > $(BUILD)/tests/scan_missing.log
	@echo "test-negative: 10 passed, 0 failed"

# model tests and cases
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/cases/generate.py

# negative tests of the partition bench: each interval check must fail on a case that breaks it
# The bench is built outside the sign-off command, so the kit's clock gate cell takes a model of its own here.
BENCH_BEAM := $(BUILD)/tests/bench_beam
BENCH_BEAM_SOURCES = tests/cases/beam_negative/sg13g2_slgcp_1.sv $(SRAM)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(call rtl_files,beam) tb/mltc_beam_tb.sv

.PHONY: test-bench-negative-beam
ci: test-bench-negative-beam

test-bench-negative-beam:
	@mkdir -p $(BENCH_BEAM)
	@echo "test-bench-negative-beam: building the partition bench"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $(BENCH_BEAM)/obj \
	  --top-module mltc_beam_tb -o bench $(BENCH_BEAM_SOURCES) > $(BENCH_BEAM)/build.log 2>&1 \
	  || { tail -20 $(BENCH_BEAM)/build.log; exit 1; }
	@echo "test-bench-negative-beam: interval run passes as written"
	@$(BENCH_BEAM)/obj/bench +test=interval > $(BENCH_BEAM)/interval.log
	@grep -qx "BENCH PASS" $(BENCH_BEAM)/interval.log && ! grep -q "BENCH FAIL" $(BENCH_BEAM)/interval.log \
	  || { echo "test-bench-negative-beam: the interval run did not pass"; exit 1; }
	@echo "test-bench-negative-beam: firing 2 still gives outputs after firing 3 starts"
	@$(BENCH_BEAM)/obj/bench +test=interval_overlap +cases=tests/cases/beam_negative > $(BENCH_BEAM)/interval_overlap.log
	@grep -q "^BENCH FAIL interval figures out of order" $(BENCH_BEAM)/interval_overlap.log \
	  || { echo "test-bench-negative-beam: no failure for figures out of order"; exit 1; }
	@echo "test-bench-negative-beam: firings too long for their interval"
	@$(BENCH_BEAM)/obj/bench +test=interval_late +cases=tests/cases/beam_negative > $(BENCH_BEAM)/interval_late.log
	@grep -q "^BENCH FAIL firing 2 starts 300 cycles after the previous one, expected 200" \
	  $(BENCH_BEAM)/interval_late.log || { echo "test-bench-negative-beam: no failure for a late firing start"; exit 1; }
	@echo "test-bench-negative-beam: 2 passed, 0 failed"

# negative tests of the top bench, built the same way
BENCH_TOP := $(BUILD)/tests/bench_top
BENCH_TOP_MODELS = tests/cases/beam_negative/sg13g2_slgcp_1.sv \
  $(foreach macro,$(top_SRAMS) $(beam_SRAMS),$(SRAM)/verilog/$(macro).v) \
  $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
VERILATE_TOP_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module mltc_top_tb -o bench

.PHONY: test-bench-negative-top
ci: test-bench-negative-top

test-bench-negative-top:
	@mkdir -p $(BENCH_TOP)
	@echo "test-bench-negative-top: building the top bench"
	@$(VERILATE_TOP_BENCH) --Mdir $(BENCH_TOP)/obj $(BENCH_TOP_MODELS) $(call rtl_files,top) tb/mltc_top_tb.sv \
	  > $(BENCH_TOP)/build.log 2>&1 || { tail -20 $(BENCH_TOP)/build.log; exit 1; }
	@echo "test-bench-negative-top: interval run passes as written"
	@$(BENCH_TOP)/obj/bench +test=interval > $(BENCH_TOP)/interval.log
	@grep -qx "BENCH PASS" $(BENCH_TOP)/interval.log && ! grep -q "BENCH FAIL" $(BENCH_TOP)/interval.log \
	  || { echo "test-bench-negative-top: the interval run did not pass"; exit 1; }
	@echo "test-bench-negative-top: firing 2 still gives beats after firing 3 starts"
	@$(BENCH_TOP)/obj/bench +test=interval_overlap +cases=tests/cases/top_negative > $(BENCH_TOP)/interval_overlap.log
	@grep -q "^BENCH FAIL interval_overlap: interval figures out of order: " $(BENCH_TOP)/interval_overlap.log \
	  || { echo "test-bench-negative-top: no failure for figures out of order"; exit 1; }
	@echo "test-bench-negative-top: firings too long for their interval"
	@$(BENCH_TOP)/obj/bench +test=interval_late +cases=tests/cases/top_negative > $(BENCH_TOP)/interval_late.log
	@grep -qx "BENCH FAIL interval_late: firing 2 starts 300 cycles after firing 1, expected 200" \
	  $(BENCH_TOP)/interval_late.log || { echo "test-bench-negative-top: no failure for a late firing start"; exit 1; }
	@echo "test-bench-negative-top: two firings, so the interval has no end"
	@$(BENCH_TOP)/obj/bench +test=interval_short +cases=tests/cases/top_negative > $(BENCH_TOP)/interval_short.log
	@grep -qx "BENCH FAIL interval_short: no third firing or no beat of firing 2, so no interval figures" \
	  $(BENCH_TOP)/interval_short.log || { echo "test-bench-negative-top: no failure for a missing firing"; exit 1; }
	@echo "test-bench-negative-top: OUTPUT_STATUS against a changed model value"
	@rm -rf $(BENCH_TOP)/cases && mkdir -p $(BENCH_TOP)/cases
	@cp -r tests/cases/top/interval $(BENCH_TOP)/cases/
	@sed -i '/^[0-9a-f]\{8\}$$/y/0123456789abcdef/123456789abcdef0/' $(BENCH_TOP)/cases/interval/output_status.hex
	@$(BENCH_TOP)/obj/bench +test=interval +cases=$(BENCH_TOP)/cases > $(BENCH_TOP)/interval_status.log
	@grep -q "^BENCH FAIL interval: OUTPUT_STATUS after the measured interval reads .*, the model gives " \
	  $(BENCH_TOP)/interval_status.log \
	  || { echo "test-bench-negative-top: no failure for OUTPUT_STATUS against a changed model value"; exit 1; }
	@echo "test-bench-negative-top: 5 passed, 0 failed"

# reset and scan simulations
check-xcheck:
	$(PYTHON) scripts/sim/reset_xcheck.py --work $(BUILD)/tests/xcheck

check-scan-beam: place-beam
	$(PYTHON) scripts/sim/scan_shift.py $(BUILD)/beam/place.odb --work $(BUILD)/tests/scan_beam

check-scan-top: place-top
	$(PYTHON) scripts/sim/scan_shift.py $(BUILD)/top/place.odb --block $(BUILD)/beam/place.odb \
	  --work $(BUILD)/tests/scan_top

# scan shift through the shipped netlists, with the clock tree, hold buffers and repair buffers
# Neither target builds anything, so another layout can be checked with SCAN_TOP_NETLIST.
SCAN_BEAM_NETLIST ?= $(BUILD)/beam/final.v
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/final.v

check-scan-final-beam:
	$(PYTHON) scripts/sim/scan_shift.py --netlist $(SCAN_BEAM_NETLIST) --settings flow/beam/config.tcl \
	  --work $(BUILD)/tests/scan_final_beam

check-scan-final-top:
	$(PYTHON) scripts/sim/scan_shift.py --netlist $(SCAN_TOP_NETLIST) --block $(SCAN_BEAM_NETLIST) \
	  --settings flow/top/config.tcl --work $(BUILD)/tests/scan_final_top

# sign-off of the benches and of the constraints before routing
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

signoff-function:
	signoff run signoff/mltc_beam.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function/mltc_beam
	signoff run signoff/mltc_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function/mltc_top

early-beam: place-beam
	signoff run signoff/mltc_beam.toml --early $(BUILD)/beam/place.odb --out $(BUILD)/signoff/early/mltc_beam

early-top-synth: synth-top
	signoff run signoff/mltc_top.toml --early $(BUILD)/top/synth.v --out $(BUILD)/signoff/early/mltc_top

# continuous integration: benches, the partition through global placement, own checks
ci: test-model signoff-function place-beam test-negative test-antenna-strict test-gating test-slips check-cells check-floorplan \
    check-xcheck check-scan-beam early-beam early-top-synth
	@echo "ci: all steps passed"

# early sign-off of constraints
early: place-top
	signoff run signoff/mltc_beam.toml --early $(BUILD)/beam/place.odb --out $(BUILD)/signoff/early/mltc_beam
	signoff run signoff/mltc_top.toml --early $(BUILD)/top/place.odb --out $(BUILD)/signoff/early/mltc_top

# back end
-include flow/make/backend.mk

# own checks of the final layouts
-include flow/make/checks.mk

# hand-off views for chip integration
-include flow/make/handoff.mk

# release check of every sign-off configuration
-include flow/make/release.mk

# power over the firing interval and IR drop fed at the strap ends
-include flow/make/interval.mk

# full sign-off: both levels to GDS, the sign-off command on each, the own checks and the hand-off views
# Each sign-off run follows its layout as soon as that is built, so the partition's run goes beside the top's layout.
# The top's LVS reads the partition's sign-off report, so the top's run waits for the partition's, and the hand-off,
# which checks its GDS against the sign-off reports, waits for both (SIGNOFF_ORDER, set only here). Every part runs even
# when another fails (make -k), so one run gives every verdict, and the target fails if any part did.
# --release belongs to the release check, since the sign-off command refuses it beside --record. With
# SIGNOFF_RELEASE=1 and SIGNOFF_ARGS=--record, the release check of each configuration follows its recorded run in the
# same make, so that the whole release procedure is one command.
SIGNOFF_CHECKS := check-cells check-floorplan check-floorplan-final-top check-xcheck check-scan-final-beam \
  check-scan-final-top own-checks test-negative test-negative-checks test-antenna-strict test-gating test-slips
SIGNOFF_RELEASE ?=
signoff_release := $(if $(filter 1,$(SIGNOFF_RELEASE)),release-mltc_beam release-mltc_top)

.PHONY: signoff signoff-checks

signoff:
	@case " $(SIGNOFF_ARGS) " in *" --release "*) \
	  echo "signoff: run the release check with make release or SIGNOFF_RELEASE=1, not with SIGNOFF_ARGS=--release"; \
	  exit 1;; esac
	@case "$(SIGNOFF_RELEASE)" in 1) case " $(SIGNOFF_ARGS) " in *" --record "*) ;; *) \
	  echo "signoff: SIGNOFF_RELEASE=1 needs SIGNOFF_ARGS=--record, since the release check compares with the record"; \
	  exit 1;; esac;; esac
	@status=0; \
	$(MAKE) -k signoff-beam signoff-top signoff-checks handoff test-handoff-negative handoff-model-check \
	  $(signoff_release) SIGNOFF_ORDER=1 || status=1; \
	$(if $(filter 1,$(SIGNOFF_RELEASE)),$(MAKE) release-verdicts || status=1;) \
	echo "signoff: own checks and sign-off runs finished, status $$status"; \
	exit $$status

# the own checks of both levels
signoff-checks:
	@echo "signoff: own checks of both levels"
	@$(MAKE) -k $(SIGNOFF_CHECKS)

# order inside make signoff (above); a release check also waits for the top's recorded run, so that no run reads the
# record while another writes it
ifeq ($(SIGNOFF_ORDER),1)
signoff-top: | signoff-beam
signoff-checks: | signoff-top
handoff-beam: | signoff-top
release-mltc_beam: | signoff-top
release-mltc_top: | signoff-top
endif

clean-flow:
	rm -rf $(BUILD)/tech $(BUILD)/beam $(BUILD)/top $(BUILD)/tests

# flat power of the top over its windows
-include flow/make/power_flat.mk

# gated against ungated simulation
include flow/make/gating.mk

# slips of the top, with the known miss and the mutated copies
include flow/make/slips.mk
