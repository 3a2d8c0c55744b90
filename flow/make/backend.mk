# Back end: clock tree, routing, layout and hand-off views

PYTHON_EXE ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=
# Both levels mend their last hold and load misses by the ECO stage on the routed database.
beam_ECO ?= 1
top_ECO ?= 1

BACKEND_TCL := flow/common/backend.tcl flow/common/procs.tcl
# diodes beside the hardened blocks, placed ahead of global routing and again wherever a buffer changes their nets
GROUTE_TCL := flow/common/antenna_guard.tcl
GDS_SCRIPTS := scripts/gds/stream.py scripts/gds/picture.py
VIEW_CORNERS := slow typ fast
KLAYOUT_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KLAYOUT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

level_backend = $(SETUP_TCL) $(BACKEND_TCL) flow/$(1)/config.tcl flow/$(1)/backend.tcl flow/sdc/$($(1)_TOP).sdc \
  $($(1)_BLOCK_VIEWS) $($(1)_BACKEND_VIEWS)
routed_stage = $(if $(filter 1,$($(1)_ECO)),eco,route)
sram_lefs = $(foreach macro,$($(1)_SRAMS) $($(1)_INNER_SRAMS),$(SRAM)/lef/$(macro).lef)
sram_gds = $(foreach macro,$($(1)_SRAMS) $($(1)_INNER_SRAMS),$(SRAM)/gds/$(macro).gds)
stream_step = $(PYTHON_EXE) scripts/gds/stream.py --def $(BUILD)/$(1)/final.def --top $($(1)_TOP) \
  --lef $(CELL_LEFS) $(call sram_lefs,$(1)) $($(1)_BLOCK_VIEWS) \
  --gds $(STDCELL)/gds/sg13g2_stdcell.gds $(call sram_gds,$(1)) --blocks $($(1)_BLOCK_GDS) \
  --map $(KLAYOUT_MAP) --out $(BUILD)/$(1)/final.gds

.PHONY: cts-beam groute-beam route-beam eco-beam finish-beam views-beam \
        cts-top groute-top route-top eco-top finish-top views-top gds-all views-all signoff-beam signoff-top

# clock tree, routing, ECO, finish and views of one level
define backend_rules
cts-$(1): place-$(1) $($(1)_BACKEND_DEPENDS)
	@$(STAGE) --name cts-$(1) --stamp $(BUILD)/$(1)/cts.stamp --log $(BUILD)/$(1)/cts.log \
	  --inputs $(BUILD)/$(1)/place.odb $$(call level_backend,$(1)) $($(1)_CTS_TCL) \
	  --outputs $(BUILD)/$(1)/cts.odb $(call level_env,$(1)) $($(1)_BACKEND_ENV) \
	  --step "$(OPENROAD) $(firstword $($(1)_CTS_TCL))"

groute-$(1): cts-$(1)
	@$(STAGE) --name groute-$(1) --stamp $(BUILD)/$(1)/groute.stamp --log $(BUILD)/$(1)/groute.log \
	  --inputs $(BUILD)/$(1)/cts.odb $$(call level_backend,$(1)) flow/common/route_global.tcl $(GROUTE_TCL) \
	  --outputs $(BUILD)/$(1)/route_global.odb $(call level_env,$(1)) $($(1)_BACKEND_ENV) \
	  --step "$(OPENROAD) flow/common/route_global.tcl"

route-$(1): groute-$(1)
	@$(STAGE) --name route-$(1) --stamp $(BUILD)/$(1)/route.stamp --log $(BUILD)/$(1)/route.log \
	  --inputs $(BUILD)/$(1)/route_global.odb $$(call level_backend,$(1)) flow/common/route_detail.tcl $(RCX_RULES) \
	  --outputs $(BUILD)/$(1)/route.odb $(call level_env,$(1)) $($(1)_BACKEND_ENV) \
	  --step "$(OPENROAD) flow/common/route_detail.tcl"

eco-$(1): route-$(1)
	@$(STAGE) --name eco-$(1) --stamp $(BUILD)/$(1)/eco.stamp --log $(BUILD)/$(1)/eco.log \
	  --inputs $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/route_slow.spef $(BUILD)/$(1)/route_fast.spef \
	    $$(call level_backend,$(1)) flow/common/eco.tcl $(GROUTE_TCL) $(wildcard flow/$(1)/eco_settings.tcl) $(RCX_RULES) \
	    $($(1)_ECO_VIEWS) \
	  --outputs $(BUILD)/$(1)/eco.odb $(call level_env,$(1)) $($(1)_BACKEND_ENV) \
	  --step "$(OPENROAD) flow/common/eco.tcl" $($(1)_ECO_STEPS)

finish-$(1): $(routed_stage)-$(1) $($(1)_FINISH_DEPENDS)
	@$(STAGE) --name finish-$(1) --stamp $(BUILD)/$(1)/finish.stamp --log $(BUILD)/$(1)/finish.log \
	  --inputs $(BUILD)/$(1)/$(routed_stage).odb $$(call level_backend,$(1)) flow/common/finish.tcl $(GDS_SCRIPTS) \
	    $(KLAYOUT_MAP) $($(1)_BLOCK_GDS) \
	  --outputs $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.gds \
	    $(BUILD)/$(1)/final.png \
	  $(call level_env,$(1)) $($(1)_BACKEND_ENV) --env ROUTED_ODB=$(BUILD)/$(1)/$(routed_stage).odb \
	  --step "$(OPENROAD) flow/common/finish.tcl" \
	  --step "$(call stream_step,$(1))" \
	  --step "$(PYTHON_EXE) scripts/gds/picture.py $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png --layers $(KLAYOUT_LAYERS)"

views-$(1): finish-$(1)
	@$(STAGE) --name views-$(1) --stamp $(BUILD)/$(1)/views.stamp --log $(BUILD)/$(1)/views.log \
	  --inputs $(BUILD)/$(1)/final.odb $$(call level_backend,$(1)) flow/common/views_parasitics.tcl \
	    flow/common/views_model.tcl flow/common/timing_model.tcl $(RCX_RULES) $($(1)_VIEW_TCL) \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$($(1)_TOP)_$(corner).spef) $(BUILD)/$(1)/$($(1)_TOP).sdc \
	    $($(1)_VIEW_OUTPUTS) $(call level_env,$(1)) $($(1)_BACKEND_ENV) \
	  --step "$(OPENROAD) flow/common/views_parasitics.tcl" $($(1)_VIEW_STEPS)
endef

# partition: the stock tree, a timing model per corner, each in a session of its own, and the abstract of the routed block
beam_CTS_TCL := flow/common/cts.tcl
beam_VIEW_TCL := flow/beam/abstract_routed.tcl
beam_VIEW_OUTPUTS := $(BUILD)/beam/views/mltc_beam.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/beam/views/mltc_beam_$(corner).lib \
  $(BUILD)/beam/views/mltc_beam_$(corner)_clock.txt $(BUILD)/beam/views/mltc_beam_$(corner)_clock_edges.txt)
beam_VIEW_STEPS := $(foreach corner,$(VIEW_CORNERS),--step "VIEW_CORNER=$(corner) $(OPENROAD) flow/common/views_model.tcl") \
  --step "$(OPENROAD) flow/beam/abstract_routed.tcl"

# top: taps for its regions, the partition's routed views and layout
top_CTS_TCL := flow/top/cts.tcl flow/top/clock_gates.tcl flow/top/clock_macros.tcl
top_BACKEND_DEPENDS := views-beam
top_BACKEND_VIEWS := $(BUILD)/beam/views/mltc_beam_slow.lib $(BUILD)/beam/views/mltc_beam_fast.lib \
  $(BUILD)/beam/views/mltc_beam_slow_clock.txt
top_BACKEND_ENV := --env BLOCK_VIEW_DIR=$(BUILD)/beam/views
top_ECO_VIEWS := $(BUILD)/beam/views/mltc_beam_slow_clock_edges.txt
top_BLOCK_GDS := $(BUILD)/beam/final.gds

$(eval $(call backend_rules,beam))
$(eval $(call backend_rules,top))

# layouts and views of both levels
gds-all: finish-beam finish-top
views-all: views-beam views-top

# sign-off runs, each with its own output folder
signoff-beam: finish-beam views-beam
	$(SIGNOFF) run signoff/mltc_beam.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mltc_beam

signoff-top: finish-top views-top
	$(SIGNOFF) run signoff/mltc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mltc_top
