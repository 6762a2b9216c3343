# Halley-DEC build

DESIGN_TOP := halley_dec
BUILD_DIR ?= build/$(DESIGN_TOP)
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
THREADS ?= 4
SYNTH_LANES ?=
export SYNTH_LANES

.PHONY: all synth floorplan place check-floorplan check-floorplan-bad equiv early image ci-flow ci model-tests cases cases-check function bench FORCE
all: place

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
export DESIGN_TOP THREADS REPORT_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FLOW_SDC DONT_USE_CELLS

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
	$(call content_stamp,$(SYNTH_INPUTS),$(SLOW_LIBS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) lanes=$(SYNTH_LANES))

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
PLACE_INPUTS = $(BUILD_DIR)/3_place_gp.def flow/place.tcl flow/read_design.tcl flow/checks.tcl \
  flow/settings/place.tcl $(FLOW_SDC) constraints/func.sdc
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/3_place_gp.def FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(LAYOUT_KIT))

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/place.stamp
	$(call pnr_stage,place,flow/place.tcl,$(BUILD_DIR)/3_place_gp.def,$@)

place: $(BUILD_DIR)/3_place.def

# Floorplan and scan check
check-floorplan: $(BUILD_DIR)/3_place.def
	python3 flow/check_floorplan.py --def $(BUILD_DIR)/3_place.def --floorplan $(BUILD_DIR)/2_floorplan.def

# The check must fail on a turned history bank
check-floorplan-bad:
	@mkdir -p $(LOG_DIR)
	@echo "== check-floorplan-bad: tests/cases/floorplan_turned_macro must fail"
	@if python3 flow/check_floorplan.py --def tests/cases/floorplan_turned_macro/placed.def > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "the check passed a turned macro"; exit 1; fi
	@grep "FAIL: macro u_history_control" $(LOG_DIR)/check_floorplan_bad.log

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

cases-check:
	@echo "== cases-check: the committed cases must equal the model's"
	python3 tests/gen_cases.py --check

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

.PRECIOUS: $(BUILD_DIR)/%.stamp
FORCE:
