# Functional ECO of release 1.1 (OUTPUT_STATUS) on the signed-off top

LAYOUT_ECO_DIR := $(BUILD)/eco/output_status
LAYOUT_ECO_DESIGN ?= $(LAYOUT_ECO_DIR)/mltc_top.json
LAYOUT_ECO_START := $(BUILD)/top/final.odb
LAYOUT_ECO_START_STEM := $(BUILD)/top/mltc_top
LAYOUT_ECO_SCRIPTS := flow/eco/output_status
# OpenROAD runs with four threads at most on this machine.
LAYOUT_ECO_OPENROAD := $(OPENROAD) -threads 4
LAYOUT_ECO_PYTHON := $(ODB_PYTHON) -threads 4
LAYOUT_ECO_LEFS := $(CELL_LEFS) $(call sram_lefs,top) $(BUILD)/beam/views/mltc_beam.lef
LAYOUT_ECO_BACKEND := $(SETUP_TCL) $(BACKEND_TCL) flow/top/config.tcl flow/top/backend.tcl flow/sdc/mltc_top.sdc \
  $(top_BLOCK_VIEWS) $(top_BACKEND_VIEWS)
layout_eco_env = --env LEVEL=top --env BUILD_DIR=$(LAYOUT_ECO_DIR) --env CELLS_TCL=$(CELLS_TCL) --env SDC_FILE=flow/sdc/mltc_top.sdc \
  --env BLOCK_VIEW_DIR=$(BUILD)/beam/views
layout_eco_rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LAYOUT_ECO_DESIGN) 2>/dev/null)
# A layout's netlist must do what the patched netlist does, scan outputs aside.
layout_eco_check = $(PYTHON) $(LAYOUT_ECO_SCRIPTS)/change_set.py $(1) $(LAYOUT_ECO_DIR)/synth.v --lef $(LAYOUT_ECO_LEFS) \
  --liberty $(LIB_SLOW) --check --inserted 'scan_out*' --out $(2).json --report $(2).rpt
# The patched sources come from make eco-source where that rule is present.
LAYOUT_ECO_SOURCE := $(if $(wildcard flow/make/eco_source.mk),eco-source)

.PHONY: eco-synth eco-change eco-place eco-route eco-repair eco-skew eco-finish eco-views eco-compare eco-output-status \
        signoff-eco test-eco-negative

# synthesis of the patched top with the base settings
# It reads the approved cells, which make cells writes.
eco-synth: $(LAYOUT_ECO_SOURCE) cells
	@test -f $(LAYOUT_ECO_DESIGN) || { echo "eco-synth: $(LAYOUT_ECO_DESIGN) is missing, run make eco-source"; exit 1; }
	@$(STAGE) --name eco-synth --stamp $(LAYOUT_ECO_DIR)/synth.stamp --log $(LAYOUT_ECO_DIR)/synth.log \
	  --inputs $(LAYOUT_ECO_DESIGN) $(call layout_eco_rtl_files) flow/yosys/synth.tcl scripts/flow/count_cells.py \
	    $(CELLS_TCL) $(APPROVED) $(LIB_SLOW) $(call sram_libs,top) \
	  --outputs $(LAYOUT_ECO_DIR)/synth.v \
	  --env DESIGN_TOP=mltc_top --env OUT_DIR=$(LAYOUT_ECO_DIR) --env LIB_SLOW=$(LIB_SLOW) --env CELLS_TCL=$(CELLS_TCL) \
	  --env "MACRO_LIBS=$(call sram_libs,top)" --env "BLACKBOX_MODULES=$(top_BLACKBOXES)" \
	  --env "RTL_FILES=$(call layout_eco_rtl_files)" --env CLOCK_PERIOD=8.695 \
	  --step "$(YOSYS) -q -l $(LAYOUT_ECO_DIR)/yosys.log -c flow/yosys/synth.tcl" \
	  --step "$(PYTHON) scripts/flow/count_cells.py $(LAYOUT_ECO_DIR)/synth_stat.json $(LAYOUT_ECO_DIR)/synth_cells.rpt --level mltc_top" \
	  --step "$(PYTHON) scripts/tech/check_cells.py $(LAYOUT_ECO_DIR)/synth.v --approved $(APPROVED) --macro 'RM_IHPSG13_*' $(top_BLACKBOXES)"

# cells and nets that differ between the base and the patched netlists
# It reads the base top's synthesized netlist and the partition's abstract.
eco-change: eco-synth synth-top views-beam
	@$(STAGE) --name eco-change --stamp $(LAYOUT_ECO_DIR)/change.stamp --log $(LAYOUT_ECO_DIR)/change.log \
	  --inputs $(BUILD)/top/synth.v $(LAYOUT_ECO_DIR)/synth.v $(LAYOUT_ECO_SCRIPTS)/change_set.py scripts/tech/liberty.py \
	    $(LAYOUT_ECO_LEFS) $(LIB_SLOW) \
	  --outputs $(LAYOUT_ECO_DIR)/change.json $(LAYOUT_ECO_DIR)/reports/change_set.rpt \
	  --step "mkdir -p $(LAYOUT_ECO_DIR)/reports" \
	  --step "$(PYTHON) $(LAYOUT_ECO_SCRIPTS)/change_set.py $(BUILD)/top/synth.v $(LAYOUT_ECO_DIR)/synth.v --lef $(LAYOUT_ECO_LEFS) \
	    --liberty $(LIB_SLOW) --out $(LAYOUT_ECO_DIR)/change.json --report $(LAYOUT_ECO_DIR)/reports/change_set.rpt"

# the change on the start database: clock nets and slacks of the start, the edit, and legal places
# It starts from the base top's final database and parasitics, so the base top's layout and views come first.
eco-place: eco-change views-top
	@$(STAGE) --name eco-place --stamp $(LAYOUT_ECO_DIR)/place.stamp --log $(LAYOUT_ECO_DIR)/place.log \
	  --inputs $(LAYOUT_ECO_START) $(LAYOUT_ECO_START_STEM)_slow.spef $(LAYOUT_ECO_START_STEM)_fast.spef $(LAYOUT_ECO_DIR)/change.json \
	    $(LAYOUT_ECO_SCRIPTS)/start.tcl $(LAYOUT_ECO_SCRIPTS)/apply_change.py $(LAYOUT_ECO_SCRIPTS)/place.tcl scripts/flow/settings.py \
	    $(LAYOUT_ECO_BACKEND) \
	  --outputs $(LAYOUT_ECO_DIR)/place.odb $(LAYOUT_ECO_DIR)/touched_nets.txt $(LAYOUT_ECO_DIR)/new_cells.txt $(LAYOUT_ECO_DIR)/removed_cells.txt \
	    $(LAYOUT_ECO_DIR)/start_endpoints.tsv $(call layout_eco_env) \
	  --env START_ODB=$(LAYOUT_ECO_START) --env START_STEM=$(LAYOUT_ECO_START_STEM) --env CLOCK_TABLE=$(LAYOUT_ECO_DIR)/clock_nets.tsv \
	  --env ENDPOINT_TABLE=$(LAYOUT_ECO_DIR)/start_endpoints.tsv --env ARRIVAL_TABLE=$(LAYOUT_ECO_DIR)/start_arrivals.tsv \
	  --step "$(LAYOUT_ECO_OPENROAD) $(LAYOUT_ECO_SCRIPTS)/start.tcl" \
	  --step "$(LAYOUT_ECO_PYTHON) $(LAYOUT_ECO_SCRIPTS)/apply_change.py $(LAYOUT_ECO_START) $(LAYOUT_ECO_DIR)/edit.odb \
	    --changes $(LAYOUT_ECO_DIR)/change.json --clock-table $(LAYOUT_ECO_DIR)/clock_nets.tsv --settings flow/top/config.tcl \
	    --arrivals $(LAYOUT_ECO_DIR)/start_arrivals.tsv --period 8.695 --touched $(LAYOUT_ECO_DIR)/touched_nets.txt --new-cells $(LAYOUT_ECO_DIR)/new_cells.txt \
	    --removed-cells $(LAYOUT_ECO_DIR)/removed_cells.txt --report $(LAYOUT_ECO_DIR)/reports/apply.rpt" \
	  --step "$(LAYOUT_ECO_OPENROAD) $(LAYOUT_ECO_SCRIPTS)/place.tcl" \
	  --step "$(call layout_eco_check,$(LAYOUT_ECO_DIR)/place.v,$(LAYOUT_ECO_DIR)/reports/place_check)"

# new routes for the touched nets
eco-route: eco-place
	@$(STAGE) --name eco-route --stamp $(LAYOUT_ECO_DIR)/route.stamp --log $(LAYOUT_ECO_DIR)/route.log \
	  --inputs $(LAYOUT_ECO_DIR)/place.odb $(LAYOUT_ECO_DIR)/touched_nets.txt $(LAYOUT_ECO_SCRIPTS)/route.tcl $(LAYOUT_ECO_SCRIPTS)/reroute.tcl \
	    $(LAYOUT_ECO_BACKEND) $(RCX_RULES) \
	  --outputs $(LAYOUT_ECO_DIR)/route.odb $(LAYOUT_ECO_DIR)/route_slow.spef $(LAYOUT_ECO_DIR)/route_fast.spef $(call layout_eco_env) \
	  --env ROUTE_FROM=place --env ROUTE_NETS=touched_nets.txt --env ROUTE_STAGE=route \
	  --step "$(LAYOUT_ECO_OPENROAD) $(LAYOUT_ECO_SCRIPTS)/route.tcl"

# buffers, sizes and later clocks for what the edit slowed, in two rounds, each routed and extracted again
eco-repair: eco-route
	@$(STAGE) --name eco-repair --stamp $(LAYOUT_ECO_DIR)/repair.stamp --log $(LAYOUT_ECO_DIR)/repair.log \
	  --inputs $(LAYOUT_ECO_DIR)/route.odb $(LAYOUT_ECO_DIR)/route_slow.spef $(LAYOUT_ECO_DIR)/route_fast.spef \
	    $(LAYOUT_ECO_DIR)/start_endpoints.tsv $(LAYOUT_ECO_DIR)/new_cells.txt $(LAYOUT_ECO_DIR)/touched_nets.txt \
	    $(LAYOUT_ECO_SCRIPTS)/repair.tcl $(LAYOUT_ECO_SCRIPTS)/route.tcl $(LAYOUT_ECO_SCRIPTS)/reroute.tcl \
	    $(LAYOUT_ECO_BACKEND) $(RCX_RULES) \
	  --outputs $(LAYOUT_ECO_DIR)/repair.odb $(LAYOUT_ECO_DIR)/repair_slow.spef $(LAYOUT_ECO_DIR)/repair_fast.spef \
	  $(call layout_eco_env) \
	  --step "REPAIR_ROUND=1 $(LAYOUT_ECO_OPENROAD) $(LAYOUT_ECO_SCRIPTS)/repair.tcl" \
	  --step "ROUTE_FROM=repair1_edit ROUTE_NETS=repair1_nets.txt ROUTE_STAGE=repair \
	    $(LAYOUT_ECO_OPENROAD) $(LAYOUT_ECO_SCRIPTS)/route.tcl" \
	  --step "REPAIR_ROUND=2 $(LAYOUT_ECO_OPENROAD) $(LAYOUT_ECO_SCRIPTS)/repair.tcl" \
	  --step "ROUTE_FROM=repair2_edit ROUTE_NETS=repair2_nets.txt ROUTE_STAGE=repair \
	    $(LAYOUT_ECO_OPENROAD) $(LAYOUT_ECO_SCRIPTS)/route.tcl"

# later clocks for new registers that still miss setup, the original last flop back at each scan output, fanout and
# slew on the nets that the edit joined, routed and extracted again
eco-skew: eco-repair
	@$(STAGE) --name eco-skew --stamp $(LAYOUT_ECO_DIR)/skew.stamp --log $(LAYOUT_ECO_DIR)/skew.log \
	  --inputs $(LAYOUT_ECO_DIR)/repair.odb $(LAYOUT_ECO_DIR)/repair_slow.spef $(LAYOUT_ECO_DIR)/repair_fast.spef \
	    $(LAYOUT_ECO_DIR)/new_cells.txt $(LAYOUT_ECO_DIR)/start_endpoints.tsv $(LAYOUT_ECO_SCRIPTS)/skew.tcl $(LAYOUT_ECO_SCRIPTS)/route.tcl $(LAYOUT_ECO_SCRIPTS)/reroute.tcl \
	    $(LAYOUT_ECO_BACKEND) $(RCX_RULES) \
	  --outputs $(LAYOUT_ECO_DIR)/skew.odb $(LAYOUT_ECO_DIR)/skew_slow.spef $(LAYOUT_ECO_DIR)/skew_fast.spef \
	    $(LAYOUT_ECO_DIR)/skew_registers.txt \
	  $(call layout_eco_env) \
	  --step "$(LAYOUT_ECO_OPENROAD) $(LAYOUT_ECO_SCRIPTS)/skew.tcl" \
	  --step "ROUTE_FROM=skew_edit ROUTE_NETS=skew_nets.txt ROUTE_STAGE=skew \
	    $(LAYOUT_ECO_OPENROAD) $(LAYOUT_ECO_SCRIPTS)/route.tcl"

# fill, final database, netlist, DEF and GDS, as the base finish stage writes them, and the tree stage's list of hold
# buffers, which the hold buffer check compares with what its rule finds
eco-finish: eco-skew
	@$(STAGE) --name eco-finish --stamp $(LAYOUT_ECO_DIR)/finish.stamp --log $(LAYOUT_ECO_DIR)/finish.log \
	  --inputs $(LAYOUT_ECO_DIR)/skew.odb $(LAYOUT_ECO_BACKEND) flow/common/finish.tcl $(GDS_SCRIPTS) $(KLAYOUT_MAP) \
	    $(top_BLOCK_GDS) $(LAYOUT_ECO_DIR)/synth.v $(LAYOUT_ECO_SCRIPTS)/change_set.py $(BUILD)/top/reports/hold_buffers.txt \
	  --outputs $(LAYOUT_ECO_DIR)/final.odb $(LAYOUT_ECO_DIR)/final.def $(LAYOUT_ECO_DIR)/final.v $(LAYOUT_ECO_DIR)/final.gds $(LAYOUT_ECO_DIR)/final.png \
	    $(LAYOUT_ECO_DIR)/reports/hold_buffers.txt \
	  $(call layout_eco_env) --env ROUTED_ODB=$(LAYOUT_ECO_DIR)/skew.odb \
	  --step "$(LAYOUT_ECO_OPENROAD) flow/common/finish.tcl" \
	  --step "$(PYTHON_EXE) scripts/gds/stream.py --def $(LAYOUT_ECO_DIR)/final.def --top mltc_top \
	    --lef $(CELL_LEFS) $(call sram_lefs,top) $(top_BLOCK_VIEWS) \
	    --gds $(STDCELL)/gds/sg13g2_stdcell.gds $(call sram_gds,top) --blocks $(top_BLOCK_GDS) \
	    --map $(KLAYOUT_MAP) --out $(LAYOUT_ECO_DIR)/final.gds" \
	  --step "$(PYTHON_EXE) scripts/gds/picture.py $(LAYOUT_ECO_DIR)/final.gds $(LAYOUT_ECO_DIR)/final.png --layers $(KLAYOUT_LAYERS)" \
	  --step "$(call layout_eco_check,$(LAYOUT_ECO_DIR)/final.v,$(LAYOUT_ECO_DIR)/reports/final_check)" \
	  --step "cp $(BUILD)/top/reports/hold_buffers.txt $(LAYOUT_ECO_DIR)/reports/hold_buffers.txt"

# parasitics at three corners and the constraints, as the base views stage writes them
eco-views: eco-finish
	@$(STAGE) --name eco-views --stamp $(LAYOUT_ECO_DIR)/views.stamp --log $(LAYOUT_ECO_DIR)/views.log \
	  --inputs $(LAYOUT_ECO_DIR)/final.odb $(LAYOUT_ECO_BACKEND) flow/common/views_parasitics.tcl $(RCX_RULES) \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_ECO_DIR)/mltc_top_$(corner).spef) $(LAYOUT_ECO_DIR)/mltc_top.sdc \
	  $(call layout_eco_env) \
	  --step "$(LAYOUT_ECO_OPENROAD) flow/common/views_parasitics.tcl"

# what the ECO changed against the start, and the rules it must keep, with the sign-off's [frozen] table against the
# cells that this ECO removed
eco-compare: eco-finish
	@$(STAGE) --name eco-compare --stamp $(LAYOUT_ECO_DIR)/compare.stamp --log $(LAYOUT_ECO_DIR)/compare.log \
	  --inputs $(LAYOUT_ECO_START) $(LAYOUT_ECO_DIR)/final.odb $(LAYOUT_ECO_DIR)/new_cells.txt $(LAYOUT_ECO_DIR)/removed_cells.txt \
	    $(LAYOUT_ECO_DIR)/skew_registers.txt \
	    $(LAYOUT_ECO_SCRIPTS)/compare.py $(LAYOUT_ECO_SCRIPTS)/frozen_table.py signoff/mltc_top_output_status.toml \
	  --outputs $(LAYOUT_ECO_DIR)/reports/eco_change.rpt \
	  --step "$(LAYOUT_ECO_PYTHON) $(LAYOUT_ECO_SCRIPTS)/compare.py $(LAYOUT_ECO_START) $(LAYOUT_ECO_DIR)/final.odb \
	    --new-cells $(LAYOUT_ECO_DIR)/new_cells.txt --removed-cells $(LAYOUT_ECO_DIR)/removed_cells.txt \
	    --report $(LAYOUT_ECO_DIR)/reports/eco_change.rpt" \
	  --step "$(PYTHON) $(LAYOUT_ECO_SCRIPTS)/frozen_table.py $(LAYOUT_ECO_DIR)/removed_cells.txt \
	    --skewed $(LAYOUT_ECO_DIR)/skew_registers.txt --check signoff/mltc_top_output_status.toml"

eco-output-status: eco-views eco-compare
	@echo "eco-output-status: layout, views and change report in $(LAYOUT_ECO_DIR)"

signoff-eco: eco-output-status
	$(SIGNOFF) run signoff/mltc_top_output_status.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mltc_top_output_status

# the ECO's own checks must fail on bad input
test-eco-negative: eco-place
	@mkdir -p $(BUILD)/tests/eco
	@echo "test-eco-negative: change set that leaves a pin of an added cell open"
	@$(PYTHON) $(LAYOUT_ECO_SCRIPTS)/spoil.py $(LAYOUT_ECO_DIR)/change.json $(BUILD)/tests/eco/open_pin.json
	@! $(LAYOUT_ECO_PYTHON) $(LAYOUT_ECO_SCRIPTS)/apply_change.py $(LAYOUT_ECO_START) $(BUILD)/tests/eco/open_pin.odb \
	  --changes $(BUILD)/tests/eco/open_pin.json --clock-table $(LAYOUT_ECO_DIR)/clock_nets.tsv --settings flow/top/config.tcl \
	  --arrivals $(LAYOUT_ECO_DIR)/start_arrivals.tsv --period 8.695 \
	  --touched $(BUILD)/tests/eco/touched.txt --new-cells $(BUILD)/tests/eco/new_cells.txt \
	  --removed-cells $(BUILD)/tests/eco/removed_cells.txt --report $(BUILD)/tests/eco/apply.rpt \
	  > $(BUILD)/tests/eco/open_pin.log 2>&1
	@grep -q "FAIL" $(BUILD)/tests/eco/open_pin.log
	@echo "test-eco-negative: a start cell moved in the layout"
	@$(LAYOUT_ECO_PYTHON) $(LAYOUT_ECO_SCRIPTS)/move_cell.py $(LAYOUT_ECO_DIR)/place.odb $(BUILD)/tests/eco/moved.odb $(LAYOUT_ECO_DIR)/new_cells.txt \
	  > $(BUILD)/tests/eco/move_cell.log 2>&1
	@! $(LAYOUT_ECO_PYTHON) $(LAYOUT_ECO_SCRIPTS)/compare.py $(LAYOUT_ECO_START) $(BUILD)/tests/eco/moved.odb \
	  --new-cells $(LAYOUT_ECO_DIR)/new_cells.txt --removed-cells $(LAYOUT_ECO_DIR)/removed_cells.txt \
	  --report $(BUILD)/tests/eco/moved.rpt > $(BUILD)/tests/eco/moved.log 2>&1
	@grep -q "FAIL .* moved" $(BUILD)/tests/eco/moved.log
	@echo "test-eco-negative: the start layout checked against the patched netlist"
	@! $(call layout_eco_check,$(BUILD)/top/final.v,$(BUILD)/tests/eco/start_check) > $(BUILD)/tests/eco/start_check.log 2>&1
	@grep -q "FAIL .* is not " $(BUILD)/tests/eco/start_check.log
	@echo "test-eco-negative: [frozen] table that misses a removed cell"
	@cp $(LAYOUT_ECO_DIR)/removed_cells.txt $(BUILD)/tests/eco/removed_more.txt
	@echo "u_register_port.no_such_gate" >> $(BUILD)/tests/eco/removed_more.txt
	@! $(PYTHON) $(LAYOUT_ECO_SCRIPTS)/frozen_table.py $(BUILD)/tests/eco/removed_more.txt \
	  --check signoff/mltc_top_output_status.toml > $(BUILD)/tests/eco/frozen_table.log 2>&1
	@grep -q "FAIL the \[frozen\] table .* differs" $(BUILD)/tests/eco/frozen_table.log
	@echo "test-eco-negative: 4 passed, 0 failed"
