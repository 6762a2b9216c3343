# Halley-DEC build

DESIGN_TOP := halley_dec
BUILD_DIR ?= build/$(DESIGN_TOP)
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
THREADS ?= 4
SYNTH_LANES ?=
export SYNTH_LANES

.PHONY: all synth floorplan place cts route final power-sources drop-map routed-image check-floorplan check-floorplan-bad equiv early image profile ci-flow ci model-tests cases cases-check function bench FORCE
all: final

# Sources
# The design file lists the sources once it exists, and until then every file in rtl/ is read, the package first.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
  { ls rtl/halley_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v halley_pkg.sv; })
FLOW_SDC := constraints/flow.sdc

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram_256x64 fakeram_256x128 fakeram7_256x256
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
cell_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call cell_libs,SS,RVT LVT) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Cells that no stage chooses
# The thin cells crowd the pins, and the other flops have no scan twin or an asynchronous reset. Clock gates come only from the RTL.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
FAST_LIBS := $(call cell_libs,FF,RVT LVT) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export DESIGN_TOP THREADS REPORT_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS FLOW_SDC DONT_USE_CELLS

comma := ,
include tools/flow.mk

# Stamps by content
# A stamp is rewritten only when the hashes of its inputs change, so a stage runs again only when what it reads has changed.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_KIT = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(DONT_USE_CELLS)

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(FLOW_SDC) constraints/func.sdc
$(BUILD_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SLOW_LIBS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) lanes=$(SYNTH_LANES) by_module=$(SYNTH_BY_MODULE))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "== synth: $(SYNTH_RUN)"
	@RTL_FILES='$(RTL_FILES)' SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	  SYNTH_SDC=$(FLOW_SDC) SIGNOFF_SDC_DIR=/opt/signoff SYNTH_STAGES=$(BUILD_DIR)/synth_stages \
	  SYNTH_REPORTS=$(REPORT_DIR) SYNTH_NETLIST=$@ $(SYNTH_RUN) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(LOG_DIR)/synth.log

synth: $(BUILD_DIR)/1_synth.v

# Floorplan, scan swap, macros, pins, taps and power grid
FLOORPLAN_INPUTS = $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/read_design.tcl flow/checks.tcl flow/scan.tcl \
  flow/settings/floorplan.tcl $(FLOW_SDC) constraints/func.sdc
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(LAYOUT_KIT))

$(BUILD_DIR)/2_floorplan.def: $(BUILD_DIR)/floorplan.stamp
	$(call pnr_stage,floorplan,flow/floorplan.tcl,$(BUILD_DIR)/1_synth.v,$@)

floorplan: $(BUILD_DIR)/2_floorplan.def

# Global placement and scan stitching
PLACE_GP_INPUTS = $(BUILD_DIR)/2_floorplan.def flow/place_gp.tcl flow/read_design.tcl flow/checks.tcl flow/scan.tcl \
  flow/settings/place.tcl $(FLOW_SDC) constraints/func.sdc
$(BUILD_DIR)/place_gp.stamp: $(BUILD_DIR)/2_floorplan.def FORCE
	$(call content_stamp,$(PLACE_GP_INPUTS),$(LAYOUT_KIT))

$(BUILD_DIR)/3_place_gp.def: $(BUILD_DIR)/place_gp.stamp
	$(call pnr_stage,place_gp,flow/place_gp.tcl,$(BUILD_DIR)/2_floorplan.def,$@)

# Detailed placement and repair
PLACE_INPUTS = $(BUILD_DIR)/3_place_gp.def flow/place.tcl flow/trees.tcl flow/read_design.tcl flow/checks.tcl flow/timing.tcl \
  flow/settings/place.tcl $(FLOW_SDC) constraints/func.sdc
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/3_place_gp.def FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(LAYOUT_KIT))

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/place.stamp
	$(call pnr_stage,place,flow/place.tcl,$(BUILD_DIR)/3_place_gp.def,$@)

place: $(BUILD_DIR)/3_place.def

# Clock trees and repair at both corners
CORNER_KIT = $(LAYOUT_KIT) $(FAST_LIBS)
LAYOUT_SETTINGS = flow/read_layout.tcl flow/timing.tcl flow/checks.tcl flow/settings/floorplan.tcl \
  flow/settings/place.tcl flow/settings/cts.tcl $(FLOW_SDC) constraints/func.sdc
CTS_INPUTS = $(BUILD_DIR)/3_place.def flow/cts.tcl flow/scan.tcl $(LAYOUT_SETTINGS)
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/3_place.def FORCE
	$(call content_stamp,$(CTS_INPUTS),$(CORNER_KIT))

$(BUILD_DIR)/4_cts.def: $(BUILD_DIR)/cts.stamp
	$(call pnr_stage,cts,flow/cts.tcl,$(BUILD_DIR)/3_place.def,$@)

cts: $(BUILD_DIR)/4_cts.def

# Global routing, antenna check, fill and detailed routing
ROUTE_INPUTS = $(BUILD_DIR)/4_cts.def flow/route.tcl flow/settings/route.tcl $(LAYOUT_SETTINGS)
$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/4_cts.def FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(CORNER_KIT))

$(BUILD_DIR)/5_route.def: $(BUILD_DIR)/route.stamp
	$(call pnr_stage,route,flow/route.tcl,$(BUILD_DIR)/4_cts.def,$@)

route: $(BUILD_DIR)/5_route.def

# Extraction, final timing, netlist and parasitics
FINAL_INPUTS = $(BUILD_DIR)/5_route.def flow/final.tcl flow/settings/route.tcl $(LAYOUT_SETTINGS)
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/5_route.def FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(CORNER_KIT))

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/final.stamp
	$(call pnr_stage,final,flow/final.tcl,$(BUILD_DIR)/5_route.def,$@)

# GDS with the kit's cells
# The SRAMs of the kit have no layout, so they stay as their LEF views.
CELL_GDS := $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def flow/merge_gds.py
	@echo "== gds: flow/merge_gds.py"
	@$(LAYOUT_PYTHON) flow/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --top $(DESIGN_TOP) \
	  --allow-empty 'fakeram*' --out $@ > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@grep '^merge:' $(LOG_DIR)/gds.log

# Feed points of the static IR analysis at the bump sites
# The sign-off configuration reads the committed copy, and its rebuilt check compares the two.
$(BUILD_DIR)/power_sources.toml: $(BUILD_DIR)/6_final.def flow/power_sources.py
	@echo "== power-sources: flow/power_sources.py"
	@python3 flow/power_sources.py --def $< --out $@ > $(LOG_DIR)/power_sources.log 2>&1 || { tail -5 $(LOG_DIR)/power_sources.log; exit 1; }
	@grep 'fed at' $(LOG_DIR)/power_sources.log

power-sources: $(BUILD_DIR)/power_sources.toml
	cp $< signoff/power_sources.toml

final: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/power_sources.toml

# Drop map of the static IR analysis
# Each DROP_RUNS entry is a sign-off ir folder, the DEF that it analysed and its feed points, and gives one row of
# the map, VDD left of VSS. All rows share one colour scale.
DROP_RUNS ?= build/signoff/ir/ir:$(BUILD_DIR)/6_final.def:$(BUILD_DIR)/power_sources.toml
drop-map:
	python3 flow/drop_map.py $(foreach run,$(DROP_RUNS),--run $(run)) --lef $(MACRO_LEFS) \
	  --comment 'Generated by make drop-map (flow/drop_map.py)' --out doc/images/ir_drop.png

# Leakage recovery on the closed layout
# Each session loads one corner: setup is judged at SS, hold at FF, and the recovered layout is written at SS. Swaps
# keep the outline and pins of every cell, so the closed layout's wires and parasitics stand.
ECO_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export ECO_CELL_LEFS
ECO_SETTINGS = flow/read_corner.tcl flow/vt_swap.tcl flow/settings/leakage.tcl flow/settings/route.tcl $(LAYOUT_SETTINGS)
ECO_KIT = $(TECH_LEF) $(ECO_CELL_LEFS) $(MACRO_LEFS) $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS) $(DONT_USE_CELLS)
LEAKAGE_INPUTS = $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.spef flow/leakage_setup.tcl flow/leakage_hold.tcl \
  flow/leakage_final.tcl $(ECO_SETTINGS)
LEAKAGE_STEPS = $(BUILD_DIR)/leakage_setup.tsv $(BUILD_DIR)/leakage_hold.tsv $(BUILD_DIR)/7_leakage.def
$(LEAKAGE_STEPS): export STAGE_SPEF = $(BUILD_DIR)/6_final.spef
$(LEAKAGE_STEPS): export CORNER_SDC = $(FLOW_SDC)
$(BUILD_DIR)/leakage_setup.tsv $(BUILD_DIR)/7_leakage.def: export CORNER_LIBS = $(CHECK_SLOW_LIBS)
$(BUILD_DIR)/leakage_hold.tsv: export CORNER_LIBS = $(CHECK_FAST_LIBS)
$(BUILD_DIR)/leakage_hold.tsv: export SWAP_LIST = $(BUILD_DIR)/leakage_setup.tsv
$(BUILD_DIR)/7_leakage.def: export SWAP_LIST = $(BUILD_DIR)/leakage_hold.tsv

$(BUILD_DIR)/leakage.stamp: $(BUILD_DIR)/6_final.def FORCE
	$(call content_stamp,$(LEAKAGE_INPUTS),$(ECO_KIT))

$(BUILD_DIR)/leakage_setup.tsv: $(BUILD_DIR)/leakage.stamp
	$(call pnr_stage,leakage_setup,flow/leakage_setup.tcl,$(BUILD_DIR)/6_final.def,$@)
	@grep '^vt:' $(LOG_DIR)/leakage_setup.log

$(BUILD_DIR)/leakage_hold.tsv: $(BUILD_DIR)/leakage_setup.tsv
	$(call pnr_stage,leakage_hold,flow/leakage_hold.tcl,$(BUILD_DIR)/6_final.def,$@)
	@grep '^vt:' $(LOG_DIR)/leakage_hold.log

$(BUILD_DIR)/7_leakage.def: $(BUILD_DIR)/leakage_hold.tsv
	$(call pnr_stage,leakage_final,flow/leakage_final.tcl,$(BUILD_DIR)/6_final.def,$@)
	@grep '^vt:' $(LOG_DIR)/leakage_final.log

$(BUILD_DIR)/7_leakage.gds: $(BUILD_DIR)/7_leakage.def flow/merge_gds.py
	@echo "== gds: flow/merge_gds.py $<"
	@$(LAYOUT_PYTHON) flow/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(ECO_CELL_LEFS) $(MACRO_LEFS) --gds $(ECO_CELL_GDS) --top $(DESIGN_TOP) \
	  --allow-empty 'fakeram*' --out $@ > $(LOG_DIR)/gds_leakage.log 2>&1 || { tail -20 $(LOG_DIR)/gds_leakage.log; exit 1; }
	@grep '^merge:' $(LOG_DIR)/gds_leakage.log

.PHONY: leakage views views-update
leakage: $(BUILD_DIR)/7_leakage.gds

# Hand-off views of the recovered layout
# Each mode's constraints are written by the timer. Each timing model is written in a session of its own corner, from
# a copy of the functional constraints without driving cells, and the abstract comes from the SS session.
VIEW_DIR = $(BUILD_DIR)/views
VIEW_SETTINGS = flow/read_corner.tcl flow/settings/leakage.tcl flow/settings/route.tcl $(LAYOUT_SETTINGS)
VIEW_SDCS = $(VIEW_DIR)/$(DESIGN_TOP)_func.sdc $(VIEW_DIR)/$(DESIGN_TOP)_shift.sdc
VIEW_LIBS = $(VIEW_DIR)/$(DESIGN_TOP)_SS.lib $(VIEW_DIR)/$(DESIGN_TOP)_FF.lib
COMMITTED_VIEWS = signoff/views
$(VIEW_SDCS) $(VIEW_LIBS): export CORNER_LIBS = $(CHECK_SLOW_LIBS)
$(VIEW_SDCS) $(VIEW_LIBS): export STAGE_SPEF =
$(VIEW_DIR)/$(DESIGN_TOP)_%.sdc: export CORNER_SDC = constraints/$*.sdc
$(VIEW_LIBS): export CORNER_SDC = $(VIEW_DIR)/$(DESIGN_TOP)_func_model.sdc
$(VIEW_DIR)/$(DESIGN_TOP)_SS.lib: export VIEW_CORNER = SS
$(VIEW_DIR)/$(DESIGN_TOP)_SS.lib: export VIEW_LEF = $(VIEW_DIR)/$(DESIGN_TOP).lef
$(VIEW_DIR)/$(DESIGN_TOP)_FF.lib: export VIEW_CORNER = FF
$(VIEW_DIR)/$(DESIGN_TOP)_FF.lib: export CORNER_LIBS = $(CHECK_FAST_LIBS)

$(VIEW_DIR)/$(DESIGN_TOP)_%.sdc: $(BUILD_DIR)/7_leakage.def constraints/%.sdc flow/views_sdc.tcl $(VIEW_SETTINGS)
	@mkdir -p $(@D)
	$(call pnr_stage,views_$*_sdc,flow/views_sdc.tcl,$<,$@)
	@grep '^views:' $(LOG_DIR)/views_$*_sdc.log

$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(BUILD_DIR)/7_leakage.def $(VIEW_DIR)/$(DESIGN_TOP)_func.sdc flow/views.tcl $(VIEW_SETTINGS)
	$(call pnr_stage,views_$*,flow/views.tcl,$<,$@)
	@grep '^views:' $(LOG_DIR)/views_$*.log

# The feed points are named by the recovered configuration's rebuilt check too, so views builds them as well.
views: $(BUILD_DIR)/7_leakage.gds $(VIEW_SDCS) $(VIEW_LIBS) $(BUILD_DIR)/power_sources.toml
	@echo "== views: $(VIEW_DIR)"
	@cp $(BUILD_DIR)/7_leakage.v $(VIEW_DIR)/$(DESIGN_TOP).v
	@cp $(BUILD_DIR)/7_leakage.gds $(VIEW_DIR)/$(DESIGN_TOP).gds
	@ls $(VIEW_DIR) | grep -v '_model.sdc$$' | sed 's/^/views: /'

# The sign-off configuration of the recovered layout compares these copies with the views just built
views-update: views
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_LIBS) $(COMMITTED_VIEWS)/

# Picture of the routed design
doc/images/routed.png: $(BUILD_DIR)/6_final.def flow/image_routed.tcl flow/shrink_png.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$< STAGE_OUTPUT=$(BUILD_DIR)/routed_full.png \
	  openroad -no_init -exit flow/image_routed.tcl > $(LOG_DIR)/image_routed.log 2>&1
	python3 flow/shrink_png.py $(BUILD_DIR)/routed_full.png $@

routed-image: doc/images/routed.png

# Picture of the recovered design, whose cells stand where the routed design's do
doc/images/recovered.png: $(BUILD_DIR)/7_leakage.def flow/image_routed.tcl flow/shrink_png.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$< STAGE_OUTPUT=$(BUILD_DIR)/recovered_full.png \
	  openroad -no_init -exit flow/image_routed.tcl > $(LOG_DIR)/image_recovered.log 2>&1
	python3 flow/shrink_png.py $(BUILD_DIR)/recovered_full.png $@

recovered-image: doc/images/recovered.png

# Cells by unit and kind, and the recovered netlist's cells by the step that added them
PROFILE_ROUTED ?= $(BUILD_DIR)/7_leakage.v
profile:
	@echo "== profile: $(BUILD_DIR)/1_synth.v $(wildcard $(PROFILE_ROUTED))"
	@python3 flow/cell_profile.py --netlist $(BUILD_DIR)/1_synth.v $(if $(wildcard $(PROFILE_ROUTED)),--routed $(PROFILE_ROUTED)) \
	  --lef $(CHECK_LEFS)

# Floorplan and scan check
check-floorplan: $(BUILD_DIR)/3_place.def
	python3 flow/check_floorplan.py --def $(BUILD_DIR)/3_place.def --floorplan $(BUILD_DIR)/2_floorplan.def

# The check must fail on a turned history bank, on a die that is 3:2 only within 2% and on a placement that grew
# more than 8 points over its start
check-floorplan-bad:
	@mkdir -p $(LOG_DIR)
	@echo "== check-floorplan-bad: tests/cases/floorplan_turned_macro must fail"
	@if python3 flow/check_floorplan.py --def tests/cases/floorplan_turned_macro/placed.def > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "the check passed a turned macro"; exit 1; fi
	@grep "FAIL: macro u_history_control" $(LOG_DIR)/check_floorplan_bad.log
	@echo "== check-floorplan-bad: tests/cases/floorplan_off_aspect must fail"
	@if python3 flow/check_floorplan.py --def tests/cases/floorplan_off_aspect/placed.def > $(LOG_DIR)/check_floorplan_aspect.log 2>&1; then \
	  echo "the check passed a die of aspect 1.474"; exit 1; fi
	@grep "FAIL: die aspect" $(LOG_DIR)/check_floorplan_aspect.log
	@echo "== check-floorplan-bad: tests/cases/floorplan_grown must fail"
	@if python3 flow/check_floorplan.py --def tests/cases/floorplan_grown/placed.def \
	  --floorplan tests/cases/floorplan_grown/floorplan.def > $(LOG_DIR)/check_floorplan_grown.log 2>&1; then \
	  echo "the check passed a placement 15.8 points over its start"; exit 1; fi
	@grep "FAIL: placed utilization" $(LOG_DIR)/check_floorplan_grown.log

# Early sign-off of the constraints and taps
early: $(BUILD_DIR)/3_place.def
	signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD_DIR)/3_place.def

# Flow for continuous integration
ci-flow: place check-floorplan check-floorplan-bad equiv early

# Picture of the placed design
doc/images/placed.png: $(BUILD_DIR)/3_place.def flow/image.tcl flow/shrink_png.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$< STAGE_OUTPUT=$(BUILD_DIR)/placed_full.png \
	  openroad -no_init -exit flow/image.tcl > $(LOG_DIR)/image.log 2>&1
	python3 flow/shrink_png.py $(BUILD_DIR)/placed_full.png $@

image: doc/images/placed.png

# Model and testbench
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml
SIGNOFF_THREADS ?= 8

model-tests:
	@echo "== model-tests"
	python3 -m pytest -q model

cases:
	python3 tests/gen_cases.py
	python3 tests/gen_step_cases.py
	python3 tests/gen_engine_cases.py
	python3 tests/gen_port_cases.py

cases-check:
	@echo "== cases-check: the committed cases must equal the model's"
	python3 tests/gen_cases.py --check
	python3 tests/gen_step_cases.py --check
	python3 tests/gen_engine_cases.py --check
	python3 tests/gen_port_cases.py --check

# Sign-off's function checks on the RTL
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	@echo "== function: signoff --only $(FUNCTION_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_THREADS) --out build/signoff/function

bench:
	$(MAKE) function FUNCTION_CHECKS=lock,design,bench

# Continuous integration
ci:
	@bash flow/ci_steps.sh

# Project checks beside sign-off
.PHONY: recovered-image integration-tables leakage-report leakage-report-bad view-arcs view-arcs-bad own-checks own-checks-bad scan-sim scan-sim-bad xprop xprop-bad step-check step-check-bad bench-six netlist-bench netlist-bench-bad targets targets-bad clock-tree clock-tree-bad \
  node-address node-address-bad check-chains layout-checks recovered-checks signoff
CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)
CHECK_SLOW_LIBS = $(call cell_libs,SS,RVT LVT SLVT) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
CHECK_FAST_LIBS = $(call cell_libs,FF,RVT LVT SLVT) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
VERILATOR ?= verilator

# Scan shift through every chain of the final netlist
# The chains take their last order at the clock-tree stage, whose log lists them.
SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
scan-sim: $(BUILD_DIR)/6_final.def
	@mkdir -p $(CHECKS_DIR)
	@echo "== scan-sim: $(SCAN_NETLIST)"
	@python3 signoff/checks/scan_sim.py --netlist $(SCAN_NETLIST) --lib $(call cell_libs,SS,RVT LVT SLVT) \
	  --work $(CHECKS_DIR)/scan_sim --flow-log $(LOG_DIR)/cts.log --verilator "$(VERILATOR)" --threads $(CHECK_THREADS)

# The scan check must fail on a chain whose middle flop cannot shift
scan-sim-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "== scan-sim-bad: tests/cases/scan_enable_tied must fail"
	@if python3 signoff/checks/scan_sim.py --netlist tests/cases/scan_enable_tied/netlist.v --lib $(call cell_libs,SS,RVT LVT SLVT) \
	  --work $(CHECKS_DIR)/scan_sim_bad --verilator "$(VERILATOR)" --threads $(CHECK_THREADS) > $(CHECKS_DIR)/scan_sim_bad.log 2>&1; then \
	  echo "the scan check passed a chain whose scan enable is tied low"; exit 1; fi
	@grep "FAIL: chain 6:" $(CHECKS_DIR)/scan_sim_bad.log

# Four-state runs of the top testbench from an unknown start
XPROP_TESTS ?= power_up core_reset cfg_reset
XPROP_FILES = $(RTL_FILES) $(wildcard tests/models/*.sv) tb/halley_dec_tb.sv
xprop:
	@echo "== xprop: $(XPROP_TESTS)"
	@python3 signoff/checks/xprop.py --simulator "$(FOUR_STATE_SIM)" --tests $(XPROP_TESTS) --work $(CHECKS_DIR)/xprop $(XPROP_FILES)

# The four-state check must fail when the resets end before they act
xprop-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "== xprop-bad: tests/cases/xprop_short_reset must fail"
	@if python3 signoff/checks/xprop.py --simulator "$(FOUR_STATE_SIM)" --tests xprop_short_reset \
	  --work $(CHECKS_DIR)/xprop_bad $(XPROP_FILES) > $(CHECKS_DIR)/xprop_bad.log 2>&1; then \
	  echo "the four-state check passed a reset too short to act"; exit 1; fi
	@grep "FAIL: xprop_short_reset: BENCH FAIL: unknown value" $(CHECKS_DIR)/xprop_bad.log

# Matching engine steps of the RTL against the model
# The runs are the testbench's own, as the design file lists them, and the heavier workloads of the step cases.
BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
# Sign-off takes twelve runs in the design file, so the runs of the engine, lane, monitor and stop faults stand beside them
REPAIR_TESTS := engine_rerooting engine_step_count engine_carry engine_member_grandparent engine_dense engine_dense_resets lanes_resync monitor_saturation stop_sweep
STEP_TESTS ?= $(BENCH_TESTS) $(REPAIR_TESTS) steps_dense steps_leakage steps_weights steps_limits
STEP_FILES = $(RTL_FILES) $(wildcard tests/models/*.sv) tb/halley_dec_tb.sv tb/step_monitor.sv
step-check:
	@echo "== step-check: $(STEP_TESTS)"
	@test -n "$(BENCH_TESTS)" || { echo "steps: FAIL: no testbench runs read from design.json"; exit 1; }
	@python3 tests/check_steps.py --simulator "$(STEP_SIM)" --jobs $(STEP_JOBS) --tests $(STEP_TESTS) \
	  --work $(CHECKS_DIR)/steps $(STEP_FILES)

# The step check must fail on a window whose expected steps were raised by one
step-check-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "== step-check-bad: tests/cases/steps_miscounted must fail"
	@if python3 tests/check_steps.py --simulator "$(STEP_SIM)" --tests latency \
	  --expected tests/cases/steps_miscounted/expected.txt --work $(CHECKS_DIR)/steps_bad $(STEP_FILES) \
	  > $(CHECKS_DIR)/steps_bad.log 2>&1; then \
	  echo "the step check passed a window whose expected steps were raised by one"; exit 1; fi
	@grep "FAIL: latency: segment 0, window 6 (patch [0-9]*, sequence [0-9]*): [0-9]* steps in the simulation, [0-9]* expected" \
	  $(CHECKS_DIR)/steps_bad.log

# Testbench runs at six lanes
# The testbench instantiates the block without parameters, so tb/six_lanes.sv, a second top module, sets LANES by
# defparam. Each run must end with BENCH PASS, and its windows must agree with the model in steps.
SIX_LANE_TESTS ?= lanes_resync_six lanes_resync monitor_saturation stop_sweep
bench-six:
	@echo "== bench-six: $(SIX_LANE_TESTS) with LANES = 6"
	@python3 tests/check_steps.py --simulator "$(SIX_LANE_SIM)" --jobs $(STEP_JOBS) \
	  --tests $(SIX_LANE_TESTS) --work $(CHECKS_DIR)/bench_six $(STEP_FILES) tb/six_lanes.sv

# The runs beside the design file's on a netlist, with cell models from Liberty and a random start
NETLIST_BENCH_TESTS ?= $(REPAIR_TESTS)
NETLIST_BENCH_NETLIST ?= $(BUILD_DIR)/6_final.v
NETLIST_BENCH_DIR ?= $(CHECKS_DIR)/netlist_bench
netlist-bench:
	@mkdir -p $(CHECKS_DIR)
	@echo "== netlist-bench: $(NETLIST_BENCH_TESTS) on $(NETLIST_BENCH_NETLIST)"
	@python3 signoff/checks/netlist_bench.py --netlist $(NETLIST_BENCH_NETLIST) --lib $(call cell_libs,SS,RVT LVT SLVT) \
	  --tests $(NETLIST_BENCH_TESTS) --work $(NETLIST_BENCH_DIR) --verilator "$(VERILATOR)" --threads $(CHECK_THREADS)

# The netlist check must fail on a case whose expected signature was raised by one, run on the build just made
netlist-bench-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "== netlist-bench-bad: tests/cases/signature_miscounted must fail"
	@if python3 signoff/checks/netlist_bench.py --netlist $(NETLIST_BENCH_NETLIST) --prebuilt $(NETLIST_BENCH_DIR) \
	  --tests signature_miscounted --work $(CHECKS_DIR)/netlist_bench_bad > $(CHECKS_DIR)/netlist_bench_bad.log 2>&1; then \
	  echo "the netlist check passed a case whose expected signature is wrong"; exit 1; fi
	@grep "FAIL: signature_miscounted: .*BENCH FAIL" $(CHECKS_DIR)/netlist_bench_bad.log

# Utilization, cell count and Vt shares
# TARGETS_NETLIST, where given, is counted in place of the DEF's cells.
TARGETS_DEF ?= $(BUILD_DIR)/3_place.def
TARGETS_NETLIST ?=
TARGETS_STAGE ?= placed
targets: $(BUILD_DIR)/3_place.def
	@echo "== targets: $(TARGETS_DEF) $(TARGETS_NETLIST)"
	@python3 signoff/checks/targets.py --def $(TARGETS_DEF) --floorplan $(BUILD_DIR)/2_floorplan.def \
	  $(if $(TARGETS_NETLIST),--netlist $(TARGETS_NETLIST)) --lef $(CHECK_LEFS) \
	  --pending signoff/pending --stage $(TARGETS_STAGE)

# The target check must fail on a design heavy in SLVT cells
targets-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "== targets-bad: tests/cases/targets_slvt_heavy must fail"
	@if python3 signoff/checks/targets.py --def tests/cases/targets_slvt_heavy/placed.def \
	  --floorplan tests/cases/targets_slvt_heavy/placed.def --lef $(CHECK_LEFS) > $(CHECKS_DIR)/targets_bad.log 2>&1; then \
	  echo "the target check passed 60% SLVT cells"; exit 1; fi
	@grep "FAIL: SLVT share" $(CHECKS_DIR)/targets_bad.log
	@echo "== targets-bad: a listed miss that is met must fail"
	@if python3 signoff/checks/targets.py --def tests/cases/targets_slvt_heavy/placed.def \
	  --floorplan tests/cases/targets_slvt_heavy/placed.def --lef $(CHECK_LEFS) \
	  --pending tests/cases/targets_slvt_heavy/pending --stage placed > $(CHECKS_DIR)/targets_bad_listed.log 2>&1; then \
	  echo "the target check passed a listed cell count that is met"; exit 1; fi
	@grep "FAIL: cell count: .*but met: remove the row" $(CHECKS_DIR)/targets_bad_listed.log

# Skew and insertion delay of clk_core at both corners
CLOCK_TREE_DEF ?= $(BUILD_DIR)/4_cts.def
clock_tree_run = STAGE_INPUT=$(CLOCK_TREE_DEF) CHECK_CORNER=$(1) CHECK_LIBS='$(2)' CHECK_LEFS='$(CHECK_LEFS)' \
  MODE_SDC=constraints/func.sdc $(PNR_RUN) signoff/checks/clock_tree.tcl > $(CHECKS_DIR)/clock_tree_$(1).log 2>&1 || status=1; \
  grep '^clock-tree:' $(CHECKS_DIR)/clock_tree_$(1).log || { echo "clock-tree: FAIL: the $(1) run printed nothing of its own"; status=1; };

clock-tree:
	@mkdir -p $(CHECKS_DIR)
	@echo "== clock-tree: $(CLOCK_TREE_DEF)"
	@status=0; $(call clock_tree_run,slow,$(CHECK_SLOW_LIBS)) $(call clock_tree_run,fast,$(CHECK_FAST_LIBS)) exit $$status

# The clock check must fail plainly on a clock without a tree
clock-tree-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "== clock-tree-bad: tests/cases/clock_tree_missing must fail"
	@if $(MAKE) --no-print-directory clock-tree CLOCK_TREE_DEF=tests/cases/clock_tree_missing/placed.def > $(CHECKS_DIR)/clock_tree_bad.log 2>&1; then \
	  echo "the clock check passed a clock without a tree"; exit 1; fi
	@grep "FAIL: no clock tree in the given database" $(CHECKS_DIR)/clock_tree_bad.log

# Setup at SS, hold at FF and no hold cell on the node banks' address paths
NODE_ADDRESS_DEF ?= $(BUILD_DIR)/6_final.def
NODE_ADDRESS_SPEF ?= $(BUILD_DIR)/6_final.spef
node_address_run = STAGE_INPUT=$(NODE_ADDRESS_DEF) CHECK_SPEF=$(NODE_ADDRESS_SPEF) CHECK_CORNER=$(1) CHECK_LIBS='$(2)' \
  CHECK_LEFS='$(CHECK_LEFS)' MODE_SDC=constraints/func.sdc $(PNR_RUN) signoff/checks/node_address.tcl > $(CHECKS_DIR)/node_address_$(1).log 2>&1 || status=1; \
  grep '^node-address:' $(CHECKS_DIR)/node_address_$(1).log || { echo "node-address: FAIL: the $(1) run printed nothing of its own"; status=1; };

node-address:
	@mkdir -p $(CHECKS_DIR)
	@echo "== node-address: $(NODE_ADDRESS_DEF)"
	@status=0; $(call node_address_run,slow,$(CHECK_SLOW_LIBS)) $(call node_address_run,fast,$(CHECK_FAST_LIBS)) exit $$status

# The address check must fail on a hold buffer between the select and a pin
node-address-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "== node-address-bad: tests/cases/node_address_hold_buffer must fail"
	@if $(MAKE) --no-print-directory node-address NODE_ADDRESS_DEF=tests/cases/node_address_hold_buffer/routed.def \
	  NODE_ADDRESS_SPEF= > $(CHECKS_DIR)/node_address_bad.log 2>&1; then \
	  echo "the address check passed a hold buffer on an address path"; exit 1; fi
	@grep "FAIL: hold1 (BUFx2_ASAP7_75t_R) is a hold cell between the address select" $(CHECKS_DIR)/node_address_bad.log

# Leakage at TT and Vt shares of the recovered layout
# Both leakage figures come from the kit's TT Liberty and are estimates.
TT_LIBS = $(call cell_libs,TT,RVT LVT SLVT)
LEAKAGE_TABLE ?= doc/tables/leakage.rst
leakage-report: $(BUILD_DIR)/7_leakage.def
	@mkdir -p $(CHECKS_DIR) $(dir $(LEAKAGE_TABLE))
	@echo "== leakage-report: $(BUILD_DIR)/6_final.def against $(BUILD_DIR)/7_leakage.def"
	@python3 signoff/checks/leakage.py --closed $(BUILD_DIR)/6_final.def --recovered $(BUILD_DIR)/7_leakage.def \
	  --lib $(TT_LIBS) --table $(LEAKAGE_TABLE) --run $(LAYOUT_RUN)
	@$(MAKE) --no-print-directory targets TARGETS_DEF=$(BUILD_DIR)/7_leakage.def TARGETS_NETLIST=$(BUILD_DIR)/7_leakage.v \
	  TARGETS_STAGE=recovered

# The leakage check must fail on a recovery that lowers the Vt
leakage-report-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "== leakage-report-bad: tests/cases/leakage_raised must fail"
	@if python3 signoff/checks/leakage.py --closed tests/cases/leakage_raised/closed.def \
	  --recovered tests/cases/leakage_raised/recovered.def --lib $(TT_LIBS) > $(CHECKS_DIR)/leakage_bad.log 2>&1; then \
	  echo "the leakage check passed a swap from RVT to LVT"; exit 1; fi
	@grep "FAIL: recovery raised the leakage at TT" $(CHECKS_DIR)/leakage_bad.log

# Port arcs of the committed timing models against the recovered block at each corner
# The tolerance is 2 ps or 1% of the arc, whichever is larger.
VIEW_ARCS_DIR ?= $(COMMITTED_VIEWS)
port_timing_run = STAGE_INPUT=$(BUILD_DIR)/7_leakage.def CHECK_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$(1).spef CHECK_CORNER=$(1) \
  CHECK_LIBS='$(2)' CHECK_LEFS='$(TECH_LEF) $(ECO_CELL_LEFS) $(MACRO_LEFS)' CHECK_SDC=$(VIEW_DIR)/$(DESIGN_TOP)_func_model.sdc \
  CHECK_OUTPUT=$(CHECKS_DIR)/port_timing_$(1).tsv $(PNR_RUN) signoff/checks/port_timing.tcl > $(CHECKS_DIR)/port_timing_$(1).log 2>&1 \
  || { tail -5 $(CHECKS_DIR)/port_timing_$(1).log; status=1; }; grep '^port-timing:' $(CHECKS_DIR)/port_timing_$(1).log; \
  python3 signoff/checks/view_arcs.py --view $(VIEW_ARCS_DIR)/$(DESIGN_TOP)_$(1).lib --block $(CHECKS_DIR)/port_timing_$(1).tsv || status=1;

view-arcs: views
	@mkdir -p $(CHECKS_DIR)
	@echo "== view-arcs: $(VIEW_ARCS_DIR) against $(BUILD_DIR)/7_leakage.def"
	@status=0; $(call port_timing_run,SS,$(CHECK_SLOW_LIBS)) $(call port_timing_run,FF,$(CHECK_FAST_LIBS)) exit $$status

# The arc check must fail on a fast model that carries the slow clock-to-output
view-arcs-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "== view-arcs-bad: tests/cases/view_slow_clock_to_output must fail"
	@if python3 signoff/checks/view_arcs.py --view tests/cases/view_slow_clock_to_output/halley_dec_FF.lib \
	  --block tests/cases/view_slow_clock_to_output/port_timing_FF.tsv > $(CHECKS_DIR)/view_arcs_bad.log 2>&1; then \
	  echo "the arc check passed a fast model with the slow clock-to-output"; exit 1; fi
	@grep "FAIL: corr_valid clock_to_output to clk_core" $(CHECKS_DIR)/view_arcs_bad.log

# Tables of the integration notes, from the recovered layout and its views
# Each table names the layout run, by default the last one in the runs table.
LAYOUT_RUN ?= $(shell awk '/^[0-9]+L?  /{run=$$1} END{print run}' runs/README.rst)
integration-tables: views
	@echo "== integration-tables: doc/tables, layout run $(LAYOUT_RUN)"
	@python3 flow/integration_tables.py --def $(BUILD_DIR)/7_leakage.def --power-sources signoff/power_sources.toml \
	  --latency SS=$(VIEW_DIR)/clock_latency_SS.txt FF=$(VIEW_DIR)/clock_latency_FF.txt --run $(LAYOUT_RUN) --out doc/tables

# Project checks on the placed design and on the layout
OWN_CHECKS ?= scan-sim xprop targets
own-checks: $(BUILD_DIR)/3_place.def
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -o $(BUILD_DIR)/3_place.def $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	  echo "own-checks: PASS: $(OWN_CHECKS)"

# Chains, floorplan and pins of the clock-tree stage, whose chains are the final ones
check-chains: $(BUILD_DIR)/4_cts.def
	@mkdir -p $(CHECKS_DIR)
	@echo "== check-chains: $(BUILD_DIR)/4_cts.def"
	@python3 flow/check_floorplan.py --def $(BUILD_DIR)/4_cts.def --floorplan $(BUILD_DIR)/2_floorplan.def > $(CHECKS_DIR)/check_chains.log 2>&1 || \
	  { grep FAIL $(CHECKS_DIR)/check_chains.log; echo "check-chains: FAIL"; exit 1; }
	@grep -E "^pass: chain|^pass: synchronizer" $(CHECKS_DIR)/check_chains.log

LAYOUT_CHECKS ?= clock-tree node-address check-chains netlist-bench netlist-bench-bad
layout-checks: $(BUILD_DIR)/6_final.def
	@failed=""; for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory -o $(BUILD_DIR)/6_final.def $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "layout-checks: FAIL:$$failed"; exit 1; fi; \
	  echo "layout-checks: PASS: $(LAYOUT_CHECKS)"

# Every project check on its bad case
own-checks-bad:
	@failed=""; for check in scan-sim-bad xprop-bad step-check-bad targets-bad clock-tree-bad node-address-bad leakage-report-bad view-arcs-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own-checks-bad: FAIL:$$failed"; exit 1; fi; \
	  echo "own-checks-bad: PASS: every check failed on its bad case"

# Checks of the recovered layout
# The node-bank address paths and the scan chains are checked again on the recovered layout, whose cells changed.
RECOVERED_CHECKS ?= leakage-report view-arcs node-address scan-sim netlist-bench
recovered-checks: views
	@failed=""; for check in $(RECOVERED_CHECKS); do \
	  $(MAKE) --no-print-directory -o $(BUILD_DIR)/6_final.def -o $(BUILD_DIR)/7_leakage.def $$check \
	    NODE_ADDRESS_DEF=$(BUILD_DIR)/7_leakage.def NODE_ADDRESS_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_SS.spef \
	    SCAN_NETLIST=$(BUILD_DIR)/7_leakage.v NETLIST_BENCH_NETLIST=$(BUILD_DIR)/7_leakage.v \
	    NETLIST_BENCH_DIR=$(CHECKS_DIR)/netlist_bench_recovered || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "recovered-checks: FAIL:$$failed"; exit 1; fi; \
	  echo "recovered-checks: PASS: $(RECOVERED_CHECKS)"

# Whole sign-off
# The closed layout is built to GDS and recovered, the views are written, then the sign-off command runs on the closed
# and on the recovered layout, and every project check runs. The target fails when any of them fails. The command's
# verdict counts as passed when it is SIGNOFF PASS, or SIGNOFF OPEN, where every failure is listed in signoff/pending.
# A miss of an own check stands there under a key without a colon, and the target then ends with OPEN in place of PASS.
# SIGNOFF_ARGS passes more options, such as --record after a change that moves the recorded figures on purpose.
SIGNOFF_OUT ?= build/signoff/whole
LEAKAGE_SIGNOFF_OUT ?= build/signoff/leakage
SIGNOFF_ARGS ?=
signoff_run = signoff run $(1) -j $(SIGNOFF_THREADS) --out $(2) $(SIGNOFF_ARGS) > $(LOG_DIR)/$(3).log 2>&1 || failed="$$failed $(3)"; \
  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(LOG_DIR)/$(3).log | tail -1); \
  grep -E '^(FAIL|OPEN|fail|open)' $(LOG_DIR)/$(3).log || true; \
  echo "$(3): verdict: $${verdict:-none}"; verdicts="$$verdicts; $$verdict"; \
  case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) failed="$$failed $(3)-verdict";; esac;

signoff: final views
	@mkdir -p $(LOG_DIR)
	@echo "== signoff: $(SIGNOFF_CONFIG) and signoff/$(DESIGN_TOP)_leakage.toml, -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)"
	@failed=""; verdicts=""; \
	  $(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),signoff) \
	  $(call signoff_run,signoff/$(DESIGN_TOP)_leakage.toml,$(LEAKAGE_SIGNOFF_OUT),signoff_leakage) \
	  for check in own-checks layout-checks recovered-checks; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	  listed=$$(grep -E '^[^#: ]+ ' signoff/pending | cut -d' ' -f1 | tr '\n' ' '); \
	  case "$$verdicts" in *OPEN*) listed="$$listed(and the command's)";; esac; \
	  if [ -n "$$listed" ]; then echo "signoff: OPEN$$verdicts; open on the listed misses $$listed"; \
	  else echo "signoff: PASS$$verdicts, own-checks, layout-checks and recovered-checks"; fi

.PRECIOUS: $(BUILD_DIR)/%.stamp
FORCE:
