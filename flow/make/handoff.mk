# Hand-off views for chip integration

STA ?= sta -no_splash -exit
PYTHON_EXE ?= python3
HANDOFF := $(BUILD)/handoff
HANDOFF_NEGATIVE := $(BUILD)/handoff_negative
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_TCL := flow/handoff/session.tcl flow/handoff/verdict.tcl flow/handoff/layout.tcl flow/handoff/model.tcl \
  flow/handoff/constraints.tcl flow/handoff/readback_layout.tcl flow/handoff/readback_timing.tcl \
  flow/common/timing_model.tcl
HANDOFF_PY := flow/handoff/readback_gds.py flow/handoff/manifest.py scripts/gds/stream.py
sta_run = $(STA) -threads $(HANDOFF_THREADS)

# where each level's final views and sign-off come from
HANDOFF_TOP_BUILD ?= $(BUILD)/top
HANDOFF_TOP_CONFIG ?= mltc_top
handoff_build_beam = $(BUILD)/beam
handoff_build_top = $(HANDOFF_TOP_BUILD)
handoff_config_beam = $(beam_TOP)
handoff_config_top = $(HANDOFF_TOP_CONFIG)

# what each level hands off
handoff_dir = $(HANDOFF)/$($(1)_TOP)
handoff_views = $(addprefix $(call handoff_dir,$(1))/$($(1)_TOP),.gds .lef .v _supply.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).sdc)))
handoff_liberty = $(call corner_liberty,$(1),$(2)) \
  $(foreach block,$($(1)_HANDOFF_BLOCKS),$(HANDOFF)/$(block)/$(block)_$(2).lib)
handoff_sta_env = HANDOFF_TOP=$($(1)_TOP) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(call handoff_dir,$(1))/$($(1)_TOP).v \
  HANDOFF_LIBERTY="$(strip $(call handoff_liberty,$(1),$(2)))"
handoff_env = --env LEVEL=$(1) --env BUILD_DIR=$(handoff_build_$(1)) --env CELLS_TCL=$(CELLS_TCL) \
  --env SDC_FILE=flow/sdc/$($(1)_TOP).sdc --env HANDOFF_DIR=$(call handoff_dir,$(1)) \
  --env "HANDOFF_BLOCKS=$(foreach block,$($(1)_HANDOFF_BLOCKS),$(HANDOFF)/$(block))" $($(1)_HANDOFF_ENV)

# copy what the final and views stages wrote
handoff_copy = mkdir -p $(call handoff_dir,$(1)) \
  && cp $(handoff_build_$(1))/final.gds $(call handoff_dir,$(1))/$($(1)_TOP).gds \
  && cp $(handoff_build_$(1))/final.v $(call handoff_dir,$(1))/$($(1)_TOP).v \
  && cp $(foreach corner,$(VIEW_CORNERS),$(handoff_build_$(1))/$($(1)_TOP)_$(corner).spef) $($(1)_HANDOFF_COPIES) \
    $(call handoff_dir,$(1))/

# read every view back with the tool that consumes it
handoff_readback = \
  --step "$(OPENROAD) flow/handoff/readback_layout.tcl" \
  --step "HANDOFF_SUPPLY=1 $(OPENROAD) flow/handoff/readback_layout.tcl" \
  $(foreach corner,$(VIEW_CORNERS),--step '$(call handoff_sta_env,$(1),$(corner)) \
    HANDOFF_MODEL=$(call handoff_dir,$(1))/$($(1)_TOP)_$(corner).lib \
    HANDOFF_SPEF=$(call handoff_dir,$(1))/$($(1)_TOP)_$(corner).spef $(sta_run) flow/handoff/readback_timing.tcl') \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),--step '$(call handoff_sta_env,$(1),$(corner)) \
    HANDOFF_SDC=$(call handoff_dir,$(1))/$($(1)_TOP)_$(mode)_$(corner).sdc \
    $(sta_run) flow/handoff/readback_timing.tcl')) \
  --step "$(PYTHON_EXE) flow/handoff/readback_gds.py $(call handoff_dir,$(1))/$($(1)_TOP).gds --top $($(1)_TOP) \
    --lef $(call handoff_dir,$(1))/$($(1)_TOP).lef --map $(KLAYOUT_MAP)"

.PHONY: handoff handoff-beam handoff-top test-handoff-negative handoff-model-check

define handoff_rules
handoff-$(1): $($(1)_HANDOFF_DEPENDS)
	@$(STAGE) --name handoff-$(1) --stamp $(HANDOFF)/$($(1)_TOP).stamp --log $(HANDOFF)/$($(1)_TOP).log \
	  --inputs $(handoff_build_$(1))/final.odb $(handoff_build_$(1))/final.v $(handoff_build_$(1))/final.gds \
	    $(foreach corner,$(VIEW_CORNERS),$(handoff_build_$(1))/$($(1)_TOP)_$(corner).spef) $($(1)_HANDOFF_COPIES) \
	    $($(1)_HANDOFF_INPUTS) $(SETUP_TCL) flow/$(1)/config.tcl flow/$(1)/backend.tcl flow/sdc/$($(1)_TOP).sdc \
	    $(SIGNOFF_SDC_HELPER) $(HANDOFF_TCL) $(HANDOFF_PY) scripts/timing/annotation.tcl $(KLAYOUT_MAP) \
	    $(foreach corner,$(VIEW_CORNERS),$(call corner_liberty,$(1),$(corner))) $(call sram_lefs,$(1)) \
	    signoff/$(handoff_config_$(1)).toml $(BUILD)/signoff/$(handoff_config_$(1))/report.json \
	  --outputs $(call handoff_views,$(1)) $(call handoff_dir,$(1))/manifest.txt $(call handoff_env,$(1)) \
	  --step "rm -rf $(call handoff_dir,$(1))" \
	  --step "$(call handoff_copy,$(1))" \
	  --step "HANDOFF_ABSTRACT=$($(1)_HANDOFF_ABSTRACT) $(OPENROAD) flow/handoff/layout.tcl" \
	  $($(1)_HANDOFF_STEPS) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    --step "HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) $(OPENROAD) flow/handoff/constraints.tcl")) \
	  $(call handoff_readback,$(1)) \
	  --step "$(PYTHON) flow/handoff/manifest.py $(call handoff_dir,$(1)) --top $($(1)_TOP) \
	    --source $(handoff_build_$(1))/final.odb --signoff signoff/$(handoff_config_$(1)).toml \
	    --report $(BUILD)/signoff/$(handoff_config_$(1))/report.json"
endef

# partition: the abstract and timing models that the top was built and signed off with
beam_HANDOFF_ABSTRACT := 0
beam_HANDOFF_COPIES := $(filter %.lef %.lib,$(beam_VIEW_OUTPUTS))

# top: its own abstract with the keep-out open and its own timing models, over the partition's hand-off views
top_HANDOFF_DEPENDS := handoff-beam
top_HANDOFF_BLOCKS := $(beam_TOP)
top_HANDOFF_ABSTRACT := 1
top_HANDOFF_INPUTS := $(filter %.lef %.lib,$(call handoff_views,beam))
top_HANDOFF_ENV := --env BLOCK_VIEW_DIR=$(call handoff_dir,beam)
top_HANDOFF_STEPS := $(foreach corner,$(VIEW_CORNERS),\
  --step "HANDOFF_CORNER=$(corner) $(OPENROAD) flow/handoff/model.tcl")

$(eval $(call handoff_rules,beam))
$(eval $(call handoff_rules,top))

handoff: handoff-beam handoff-top

# negative tests: each readback must fail on its spoiled view
negative_layout = LEVEL=$(1) BUILD_DIR=$(handoff_build_$(1)) CELLS_TCL=$(CELLS_TCL) HANDOFF_DIR=$(call handoff_dir,$(1)) \
  HANDOFF_BLOCKS="$(foreach block,$($(1)_HANDOFF_BLOCKS),$(HANDOFF)/$(block))" \
  $(OPENROAD) flow/handoff/readback_layout.tcl
SPOIL := $(PYTHON) flow/handoff/spoil.py
BEAM_HANDOFF := $(call handoff_dir,beam)/$(beam_TOP)

test-handoff-negative: handoff
	@rm -rf $(HANDOFF_NEGATIVE)
	@mkdir -p $(HANDOFF_NEGATIVE)
	@echo "test-handoff-negative: truncated Liberty"
	@$(SPOIL) truncate $(BEAM_HANDOFF)_slow.lib $(HANDOFF_NEGATIVE)/truncated_slow.lib
	@! env $(call handoff_sta_env,beam,slow) HANDOFF_MODEL=$(HANDOFF_NEGATIVE)/truncated_slow.lib \
	  $(sta_run) flow/handoff/readback_timing.tcl > $(HANDOFF_NEGATIVE)/truncated_slow.log 2>&1
	@grep -q "FAIL .*truncated_slow.lib" $(HANDOFF_NEGATIVE)/truncated_slow.log
	@echo "test-handoff-negative: timing model without the clock insertion delay"
	@$(SPOIL) drop-arc $(BEAM_HANDOFF)_slow.lib $(HANDOFF_NEGATIVE)/no_insertion_slow.lib --name min_clock_tree_path
	@! env $(call handoff_sta_env,beam,slow) HANDOFF_MODEL=$(HANDOFF_NEGATIVE)/no_insertion_slow.lib \
	  $(sta_run) flow/handoff/readback_timing.tcl > $(HANDOFF_NEGATIVE)/no_insertion_slow.log 2>&1
	@grep -q "FAIL clock pin clk has no min_clock_tree_path arc" $(HANDOFF_NEGATIVE)/no_insertion_slow.log
	@echo "test-handoff-negative: abstract without the pin in_valid"
	@$(SPOIL) drop-pin $(BEAM_HANDOFF).lef $(HANDOFF_NEGATIVE)/missing_pin.lef --name in_valid
	@! HANDOFF_LEF=$(HANDOFF_NEGATIVE)/missing_pin.lef $(call negative_layout,beam) \
	  > $(HANDOFF_NEGATIVE)/missing_pin.log 2>&1
	@grep -q "FAIL port in_valid of .* has no pin in .*missing_pin.lef" $(HANDOFF_NEGATIVE)/missing_pin.log
	@echo "test-handoff-negative: supply netlist with an open supply pin"
	@$(SPOIL) open-supply $(BEAM_HANDOFF)_supply.v $(HANDOFF_NEGATIVE)/open_supply.v --name VDD
	@! HANDOFF_SUPPLY=1 HANDOFF_NETLIST=$(HANDOFF_NEGATIVE)/open_supply.v $(call negative_layout,beam) \
	  > $(HANDOFF_NEGATIVE)/open_supply.log 2>&1
	@grep -q "FAIL supply pin VDD of .* is not connected" $(HANDOFF_NEGATIVE)/open_supply.log
	@echo "test-handoff-negative: top abstract whose obstructions cover the keep-out"
	@$(SPOIL) cover-block $(call handoff_dir,top)/$(top_TOP).lef $(HANDOFF_NEGATIVE)/covered.lef
	@! HANDOFF_LEF=$(HANDOFF_NEGATIVE)/covered.lef $(call negative_layout,top) > $(HANDOFF_NEGATIVE)/covered.log 2>&1
	@grep -q "FAIL an obstruction on Metal1 .* covers the keep-out" $(HANDOFF_NEGATIVE)/covered.log
	@echo "test-handoff-negative: abstract that leaves the Metal3 wiring open"
	@$(SPOIL) drop-obstruction $(BEAM_HANDOFF).lef $(HANDOFF_NEGATIVE)/open_metal3.lef --name Metal3
	@! $(PYTHON_EXE) flow/handoff/readback_gds.py $(BEAM_HANDOFF).gds --top $(beam_TOP) \
	  --lef $(HANDOFF_NEGATIVE)/open_metal3.lef --map $(KLAYOUT_MAP) > $(HANDOFF_NEGATIVE)/open_metal3.log 2>&1
	@grep -q "FAIL .* Metal3 shapes of the layout lie where the abstract leaves Metal3 open" \
	  $(HANDOFF_NEGATIVE)/open_metal3.log
	@echo "test-handoff-negative: layout whose top cell is empty"
	@$(PYTHON_EXE) flow/handoff/spoil.py empty-layout $(HANDOFF_NEGATIVE)/empty.gds --name $(beam_TOP)
	@! $(PYTHON_EXE) flow/handoff/readback_gds.py $(HANDOFF_NEGATIVE)/empty.gds --top $(beam_TOP) \
	  --lef $(BEAM_HANDOFF).lef --map $(KLAYOUT_MAP) > $(HANDOFF_NEGATIVE)/empty.log 2>&1
	@grep -q "FAIL $(beam_TOP) is empty" $(HANDOFF_NEGATIVE)/empty.log
	@echo "test-handoff-negative: constraints that still call the sign-off helper"
	@$(SPOIL) call-helper $(BEAM_HANDOFF)_func_slow.sdc $(HANDOFF_NEGATIVE)/helper.sdc --name in_valid
	@! env $(call handoff_sta_env,beam,slow) HANDOFF_SDC=$(HANDOFF_NEGATIVE)/helper.sdc \
	  $(sta_run) flow/handoff/readback_timing.tcl > $(HANDOFF_NEGATIVE)/helper.log 2>&1
	@grep -q "FAIL .*helper.sdc still needs the flow or the sign-off helper" $(HANDOFF_NEGATIVE)/helper.log
	@echo "test-handoff-negative: parasitics of a net the netlist lacks"
	@$(SPOIL) rename-net $(BEAM_HANDOFF)_slow.spef $(HANDOFF_NEGATIVE)/stray_net.spef --name no_such_net
	@! env $(call handoff_sta_env,beam,slow) HANDOFF_SPEF=$(HANDOFF_NEGATIVE)/stray_net.spef \
	  $(sta_run) flow/handoff/readback_timing.tcl > $(HANDOFF_NEGATIVE)/stray_net.log 2>&1
	@grep -q "FAIL reading .*stray_net.spef gave .* warnings" $(HANDOFF_NEGATIVE)/stray_net.log
	@echo "test-handoff-negative: constraints that pick no reference register"
	@echo "create_clock -name clk -period 8.695 [get_ports clk]" > $(HANDOFF_NEGATIVE)/no_reference.sdc
	@! LEVEL=beam BUILD_DIR=$(BUILD)/beam CELLS_TCL=$(CELLS_TCL) SDC_FILE=$(HANDOFF_NEGATIVE)/no_reference.sdc \
	  HANDOFF_DIR=$(HANDOFF_NEGATIVE) HANDOFF_MODE=func HANDOFF_CORNER=slow $(OPENROAD) flow/handoff/constraints.tcl \
	  > $(HANDOFF_NEGATIVE)/no_reference.log 2>&1
	@grep -q "FLW-0040" $(HANDOFF_NEGATIVE)/no_reference.log
	@echo "test-handoff-negative: hand-off folder with a stray file"
	@mkdir -p $(HANDOFF_NEGATIVE)/stray
	@echo "notes" > $(HANDOFF_NEGATIVE)/stray/notes.txt
	@! $(PYTHON) flow/handoff/manifest.py $(HANDOFF_NEGATIVE)/stray --top $(beam_TOP) --source $(BUILD)/beam/final.odb \
	  > $(HANDOFF_NEGATIVE)/stray.log 2>&1
	@grep -q "FAIL .*notes.txt is no hand-off view" $(HANDOFF_NEGATIVE)/stray.log
	@echo "test-handoff-negative: hand-off folder whose layout is not the one signed off"
	@mkdir -p $(HANDOFF_NEGATIVE)/other_layout
	@cp $(HANDOFF_NEGATIVE)/empty.gds $(HANDOFF_NEGATIVE)/other_layout/$(beam_TOP).gds
	@! $(PYTHON) flow/handoff/manifest.py $(HANDOFF_NEGATIVE)/other_layout --top $(beam_TOP) \
	  --source $(BUILD)/beam/final.odb --signoff signoff/$(beam_TOP).toml \
	  --report $(BUILD)/signoff/$(beam_TOP)/report.json > $(HANDOFF_NEGATIVE)/other_layout.log 2>&1
	@grep -q "FAIL .*$(beam_TOP).gds differs from $(BUILD)/beam/final.gds" $(HANDOFF_NEGATIVE)/other_layout.log
	@grep -q "FAIL .*$(beam_TOP).gds differs from the layout that .*report.json recorded" \
	  $(HANDOFF_NEGATIVE)/other_layout.log
	@echo "test-handoff-negative: model check with its timing model missing"
	@! env $(call model_check_env,partition,slow) MODEL_CHECK_MODEL=$(HANDOFF_NEGATIVE)/absent.lib \
	  MODEL_CHECK_OUT=$(HANDOFF_NEGATIVE) MODEL_CHECK_SIDE=model $(sta_run) scripts/timing/model_check.tcl \
	  > $(HANDOFF_NEGATIVE)/model_absent.log 2>&1
	@grep -q "FAIL input .*absent.lib is missing" $(HANDOFF_NEGATIVE)/model_absent.log
	@echo "test-handoff-negative: flat side of the model check without the model side's reference registers"
	@mkdir -p $(HANDOFF_NEGATIVE)/no_reference_side
	@rm -f $(HANDOFF_NEGATIVE)/no_reference_side/model_check_slow_reference.txt
	@! env $(call model_check_env,partition,slow) MODEL_CHECK_OUT=$(HANDOFF_NEGATIVE)/no_reference_side \
	  MODEL_CHECK_SIDE=flat $(sta_run) scripts/timing/model_check.tcl > $(HANDOFF_NEGATIVE)/no_reference_side.log 2>&1
	@grep -q "FAIL .*model_check_slow_reference.txt is missing" $(HANDOFF_NEGATIVE)/no_reference_side.log
	@echo "test-handoff-negative: partition model with the setup of in_data[3] 0.1 ns smaller"
	@$(SPOIL) shift-arc $(BEAM_HANDOFF)_slow.lib $(HANDOFF_NEGATIVE)/shifted_slow.lib --name 'in_data[3]' \
	  --arc setup_rising --by -0.1
	@# Today's model is out of bounds at many pins, so the spoiled model is compared with the good one.
	@env $(call model_check_env,partition,slow) MODEL_CHECK_OUT=$(HANDOFF_NEGATIVE)/shift_reference \
	  MODEL_CHECK_SIDE=model $(sta_run) scripts/timing/model_check.tcl > $(HANDOFF_NEGATIVE)/shift_reference.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_NEGATIVE)/shift_reference.log; exit 1; }
	@env $(call model_check_env,partition,slow) MODEL_CHECK_OUT=$(HANDOFF_NEGATIVE)/shift \
	  MODEL_CHECK_MODEL=$(HANDOFF_NEGATIVE)/shifted_slow.lib MODEL_CHECK_SIDE=model $(sta_run) \
	  scripts/timing/model_check.tcl > $(HANDOFF_NEGATIVE)/shift_model.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_NEGATIVE)/shift_model.log; exit 1; }
	@! env $(call model_check_env,partition,slow) MODEL_CHECK_OUT=$(HANDOFF_NEGATIVE)/shift MODEL_CHECK_SIDE=compare \
	  MODEL_CHECK_MEASURED=$(HANDOFF_NEGATIVE)/shift/model_check_slow_model.tsv \
	  MODEL_CHECK_REFERENCE=$(HANDOFF_NEGATIVE)/shift_reference/model_check_slow_model.tsv \
	  $(sta_run) scripts/timing/model_check.tcl > $(HANDOFF_NEGATIVE)/shift_compare.log 2>&1
	@grep -q "^FAIL slow input setup of in_data\[3\]: model 0.100 ns optimistic" \
	  $(HANDOFF_NEGATIVE)/shift/model_check_slow.txt
	@test "$$(grep -c '^FAIL' $(HANDOFF_NEGATIVE)/shift/model_check_slow.txt)" = 1 \
	  || { echo "test-handoff-negative: the shifted arc failed more than in_data[3]"; exit 1; }
	@echo "test-handoff-negative: 15 passed, 0 failed"

# timing models against flat timing of the same paths
# The partition's model is timed inside the top against the sign-off constraints, the top's own model in a wrapper
# against its hand-off constraints.
MODEL_CHECK_OPTIMISTIC := 0.020
MODEL_CHECK_PESSIMISTIC := 0.150
MODEL_CHECK_THREADS ?= 3
MODEL_CHECK_LEVELS := partition top
TOP_HANDOFF := $(call handoff_dir,top)/$(top_TOP)
model_check_handoff = $(if $(filter top,$(1)),$(TOP_HANDOFF),$(BEAM_HANDOFF))
model_check_env = MODEL_CHECK_LEVEL=$(1) MODEL_CHECK_CORNER=$(2) MODEL_CHECK_CORNER_NAME=$(cell_corner_$(2)) \
  MODEL_CHECK_OUT=$(HANDOFF) MODEL_CHECK_LIBERTY="$(strip $(call corner_liberty,top,$(2)))" \
  MODEL_CHECK_MODEL=$(call model_check_handoff,$(1))_$(2).lib \
  MODEL_CHECK_TOP=$(top_TOP) MODEL_CHECK_TOP_NETLIST=$(TOP_HANDOFF).v MODEL_CHECK_TOP_SPEF=$(TOP_HANDOFF)_$(2).spef \
  MODEL_CHECK_BLOCK=$(beam_TOP) MODEL_CHECK_BLOCK_NETLIST=$(BEAM_HANDOFF).v \
  MODEL_CHECK_BLOCK_SPEF=$(BEAM_HANDOFF)_$(2).spef MODEL_CHECK_COPIES=4 \
  MODEL_CHECK_SDC=$(if $(filter top,$(1)),$(TOP_HANDOFF)_func_$(2).sdc,flow/sdc/$(top_TOP).sdc) \
  MODEL_CHECK_OPTIMISTIC=$(MODEL_CHECK_OPTIMISTIC) MODEL_CHECK_PESSIMISTIC=$(MODEL_CHECK_PESSIMISTIC)
model_check_stem = $(HANDOFF)/model_check_$(if $(filter top,$(1)),top_)$(2)
model_check_run = $(STA) -threads $(MODEL_CHECK_THREADS) scripts/timing/model_check.tcl

# The four model sides run together, then the four flat sides, each of which compares with its model side.
handoff-model-check: handoff
	@rm -f $(foreach level,$(MODEL_CHECK_LEVELS),$(foreach corner,slow fast,\
	  $(addprefix $(call model_check_stem,$(level),$(corner)),.txt _model.tsv _flat.tsv)))
	@failed=0; \
	for side in model flat; do \
	  pids=""; \
	  $(foreach level,$(MODEL_CHECK_LEVELS),$(foreach corner,slow fast,\
	    echo "handoff-model-check: $(level) model, $(corner) corner, $$side side started"; \
	    env $(call model_check_env,$(level),$(corner)) MODEL_CHECK_SIDE=$$side $(model_check_run) \
	      > $(call model_check_stem,$(level),$(corner))_$$side.log 2>&1 & \
	    pids="$$pids $$!";)) \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	done; \
	$(foreach level,$(MODEL_CHECK_LEVELS),$(foreach corner,slow fast,echo; \
	  report=$(call model_check_stem,$(level),$(corner)).txt; \
	  if [ -f $$report ]; then \
	    sed -n 1,14p $$report; grep "^FAIL" $$report; tail -n 1 $$report; \
	  else \
	    echo "handoff-model-check: the $(level) check at $(corner) wrote no report"; \
	    tail -n 5 $(call model_check_stem,$(level),$(corner))_model.log \
	      $(call model_check_stem,$(level),$(corner))_flat.log; \
	    failed=1; \
	  fi;)) \
	exit $$failed
