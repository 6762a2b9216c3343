# Tool command lines

# Synthesis
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_DONT_USE = $(DONT_USE_CELLS) SDFH*
SYNTH_BY_MODULE ?=
export SYNTH_EFFORT SYNTH_DONT_USE SYNTH_BY_MODULE

# Place and route
PNR_RUN = laypnr -exit

# Fail a stage whose log shows a constraint that matched nothing
PNR_LOG_FAULTS = STA-0349|STA-0351|STA-0353|STA-0354|STA-0361|STA-0363|STA-0366|STA-047[0-9]
define pnr_stage
	@mkdir -p $(LOG_DIR)
	@echo "== $(1): $(PNR_RUN) $(2)"
	@STAGE_INPUT=$(3) STAGE_OUTPUT=$(4) $(PNR_RUN) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@if grep -E '$(PNR_LOG_FAULTS)' $(LOG_DIR)/$(1).log; then echo "$(1): a constraint or query matched nothing"; rm -f $(4); exit 1; fi
	@grep -E '^(check|floorplan|scan|place|timing|clock|cts|route|antenna|final):' $(LOG_DIR)/$(1).log || true
endef

# Equivalence of the placed netlist with the RTL
# The reference and the netlist lose scan_out, scan_en is held low, and the job runs in the build's real folder with its inputs one folder below, as the checker asks.
# A later netlist, such as 6_final.v, can be given as EQUIV_NETLIST with an EQUIV_DIR of its own.
EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_NETLIST ?= $(BUILD_DIR)/3_place.v
EQUIV_WALL_S ?= 1800
equiv: $(BUILD_DIR)/3_place.def
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/inputs $(LOG_DIR)
	@echo "== equiv: gatesyn ref"
	@gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/inputs/ref.v $(RTL_FILES) > $(LOG_DIR)/reference.log 2>&1 || { tail -20 $(LOG_DIR)/reference.log; exit 1; }
	@perl -0pe 's/,\s*scan_out\)/)/; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/net.v
	@cp -r $(BUILD_DIR)/synth_stages $(EQUIV_DIR)/inputs/stages
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	   echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	   echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core', 'clk_cfg']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "hints: ['inputs/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/job.yaml
	@echo "== equiv: eqcheck --config job.yaml"
	@cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; \
	  cp equiv.log $(abspath $(LOG_DIR))/equiv.log; tail -5 equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equiv: no proof (exit $$status)"; exit 1; fi

# Four-state simulation of the top testbench
# Registers and memories start unknown, which is the simulator's default.
FOUR_STATE_SIM = poppy sim --top halley_dec_tb --timescale 1ns/1ps --threads $(THREADS) --seed 1

# Top testbench with the matching engine's step monitor
# The simulator keeps a second thread busy beside its one simulation thread, so two runs at a time fill four threads.
STEP_SIM = poppy sim --top halley_dec_tb --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1
STEP_JOBS ?= 2

# The same at six lanes, with the second top module that sets the lane count
SIX_LANE_SIM = $(STEP_SIM) --top halley_dec_six_lanes
