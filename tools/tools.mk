# Tool commands, included by the top-level Makefile

TOP ?= wittenoom_mod
LANES ?= 5
THREADS ?= 4

# Configuration: the speed grades 100 (release 1.0, clk_core at 10 ns) and
# 133 (clk_core at 7.5 ns) at LANES = 5, and l8, the eight-lane derivative
# at 10 ns, whose LANES comes from a define as its design file sets it. All
# build from one RTL; each has its own sign-off configuration, functional
# constraints and build folder.
GRADE ?= 100
ifeq ($(GRADE),100)
CONFIG_NAME := $(TOP)
BUILD_DIR := build
PERIOD_NS := 10
else ifeq ($(GRADE),133)
CONFIG_NAME := $(TOP)_133
BUILD_DIR := build/g133
PERIOD_NS := 7.5
else ifeq ($(GRADE),l8)
CONFIG_NAME := $(TOP)_l8
BUILD_DIR := build/l8
PERIOD_NS := 10
override LANES := 8
DEFINES := WITTENOOM_LANES=8
else
$(error GRADE is 100, 133 or l8)
endif

SYNTH_TOOL ?= gatesyn
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
PNR_TOOL_EXE ?= laypnr
TOOL_COMMANDS := $(SYNTH_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) $(PNR_TOOL_EXE)

FUNC_SDC := constraints/$(CONFIG_NAME).func.sdc
SHIFT_SDC := constraints/$(TOP).shift.sdc

# Synthesis
FILE_LIST ?= rtl/files.f
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_STAGES := $(SYNTH_DIR)/stages

# $(call synth_run,LANES,OUT_DIR); with DEFINES set, LANES comes from them
DEFINES ?=
synth_run = mkdir -p $(2) && \
	$(SYNTH_TOOL) --run-record $(2)/run.json tools/synth.tcl $(TOP) $(FILE_LIST) $(if $(DEFINES),-,$(1)) $(2) $(FUNC_SDC) $(THREADS) \
	$(if $(DEFINES),"$(DEFINES)") > $(2)/synth.log 2>&1
SIM_DEFINES := $(addprefix -D ,$(DEFINES))

# Place and route: the flow runs OpenROAD scripts in the layout tool
OPENROAD_EXE := $(shell command -v $(PNR_TOOL_EXE))
PNR_RUN = $(PNR_TOOL_EXE) -exit -no_init -threads $(THREADS)
export OPENROAD_EXE

# An unplaced DEF of the netlist, for the logic checks before a layout
netlist_def_run = NETLIST=$(SYNTH_NETLIST) TOP=$(TOP) DEF=$(SYNTH_DIR)/netlist.def \
	$(PNR_RUN) tools/netlist_def.tcl > $(SYNTH_DIR)/netlist_def.log 2>&1

placed_slack_run = PLACED_DEF=$(PLACED_DEF) SDC=$(if $(filter func,$(MODE)),$(FUNC_SDC),$(SHIFT_SDC)) MODE=$(MODE) \
	SLACK_REPORT=$(SLACK_REPORT) $(PNR_RUN) tools/placed_slack.tcl

# Simulation
SIM_DIR := $(BUILD_DIR)/synth/sim
SIM_TOP := $(TOP)_tb
SIM_FILES := -f rtl/files.f -f tb/files.f
SIM_MODELS := tb/models/*.v

# $(call sim_run,NAME,PLUSARGS)
sim_run = mkdir -p $(SIM_DIR) && \
	$(SIM_TOOL) sim $(SIM_DEFINES) $(SIM_FILES) --top $(SIM_TOP) --threads $(THREADS) \
	--cache $(SIM_DIR)/cache $(2) > $(SIM_DIR)/$(1).log 2>&1

# $(call slice_rate_run,RTL_LIST,DIR,NAME,PLUSARGS) is one bench run with
# the shaper's slice-rate check bound in
slice_rate_run = mkdir -p $(2) && \
	$(SIM_TOOL) sim $(SIM_DEFINES) -f $(1) -f tb/files.f tests/whitebox/slice_rate_check.sv --top $(SIM_TOP) \
	--threads $(THREADS) --cache $(2)/cache $(4) > $(2)/$(3).log 2>&1

# $(call lanes_run,LANES) builds and runs the RTL alone at that size
lanes_run = mkdir -p $(SIM_DIR)/lanes && \
	$(SIM_TOOL) sim -f rtl/files.f $(SIM_MODELS) tests/lanes_tb.sv --top lanes_tb -G LANES=$(1) \
	--cache $(SIM_DIR)/cache > $(SIM_DIR)/lanes/lanes_$(1).log 2>&1

# $(call lanes_elab,LANES) elaborates the top alone at that size
lanes_elab = mkdir -p $(SIM_DIR)/lanes && \
	$(SIM_TOOL) elab -f rtl/files.f $(SIM_MODELS) --top $(TOP) -G LANES=$(1) \
	> $(SIM_DIR)/lanes/elab_$(1).log 2>&1

# $(call lanes_lint,LANES) elaborates the top in Verilator, which the
# sign-off bench builds with
lanes_lint = verilator --lint-only -f rtl/files.f $(SIM_MODELS) --top-module $(TOP) -GLANES=$(1) \
	> $(SIM_DIR)/lanes/lint_$(1).log 2>&1

# Equivalence of the synthesized netlist with the RTL. The checker refuses
# paths through a symbolic link, and build/ is one, so it runs in the real
# folder with its inputs one level below. The scan ports stay, since scan
# is stitched only in the layout.
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
EQUIV_DIR = $(realpath $(BUILD_DIR))/synth/equiv
EQUIV_NETLIST = $(SYNTH_NETLIST)
EQUIV_REF_ARGS =

equiv_ref = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
	$(SYNTH_TOOL) ref --top $(TOP) -f $(FILE_LIST) $(if $(DEFINES),$(SIM_DEFINES),-G LANES=$(LANES)) $(addprefix --lib ,$(KIT_LIBS)) \
	$(EQUIV_REF_ARGS) -o $(EQUIV_DIR)/in/ref.v > $(EQUIV_DIR)/ref.log 2>&1 && \
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages && \
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v

# The routed netlist drives scan_out from the chains, which the RTL ties
# low, so the port is taken off both sides.
EQUIV_ROUTED_DIR = $(realpath $(BUILD_DIR))/pnr/equiv
equiv_routed_vars = EQUIV_DIR=$(EQUIV_ROUTED_DIR) EQUIV_NETLIST=$(EQUIV_ROUTED_DIR).v \
	EQUIV_REF_ARGS="--remove-port scan_out"

equiv_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" \
	"liberty_files: [$(subst $(eval) ,$(comma) ,$(KIT_LIBS))]" \
	"mode: replace" \
	"golden_x: dont_care" \
	"coarse_cells: true" \
	"clock: ['clk_core', 'clk_dac', 'clk_cfg']" \
	"control_rule: off" \
	"constants: {scan_en: 0, scan_mode: 0}" \
	"hints: ['in/stages']" \
	"budget_wall_s: 3600" \
	"threads: $(THREADS)" \
	> $(EQUIV_DIR)/job.yaml
comma := ,

equiv_run = cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1

# $(call netlist_sim_run,FILES,TOP,PLUSARGS,LOG,CACHE) simulates a gate-level
# netlist with the kit's cells
netlist_sim_run = $(SIM_TOOL) sim $(1) --top $(2) --threads $(THREADS) --cache $(5) $(3) > $(4) 2>&1

# $(call xprop_run,LOG) runs the four-state reset check on the RTL
xprop_run = mkdir -p $(BUILD_DIR)/xprop && \
	$(SIM_TOOL) sim $(SIM_DEFINES) -f rtl/files.f $(SIM_MODELS) tests/xprop/xprop_tb.sv --top xprop_tb --seed 1 > $(1) 2>&1

# Directed benches

# $(call directed_run,DIR,NAME,PLUSARGS) runs tests/directed/NAME_tb.sv
# against the RTL of the grade
directed_run = mkdir -p $(1) && \
	$(SIM_TOOL) sim $(SIM_DEFINES) -f rtl/files.f $(SIM_MODELS) model/wittenoom_model_pkg.sv tb/bench_pkg.sv \
	tests/directed/$(2)_tb.sv --top $(2)_tb --threads $(THREADS) --cache $(1)/cache_$(2) $(3) > $(1)/$(2).log 2>&1

# Five-carrier bench

# $(call five_carriers_run,DIR,NAME,PLUSARGS) is one run with the ring fill
# monitor bound into the sample buffer
FIVE_CARRIERS_FILES := -f rtl/files.f $(SIM_MODELS) model/wittenoom_model_pkg.sv tb/bench_pkg.sv \
	tests/five_carriers/five_carriers_tb.sv tests/five_carriers/ring_fill_monitor.sv

five_carriers_run = mkdir -p $(1) && \
	$(SIM_TOOL) sim $(FIVE_CARRIERS_FILES) --top five_carriers_tb --threads $(THREADS) \
	--cache $(1)/cache $(3) > $(1)/$(2).log 2>&1

# Eight-carrier bench

# $(call eight_carriers_run,DIR,NAME,PLUSARGS) is one run of the eight-lane
# design with the ring fill monitor bound into the sample buffer. The bench
# needs eight lanes, so the define is set here whatever the grade.
EIGHT_CARRIERS_DEFINES := -D WITTENOOM_LANES=8
EIGHT_CARRIERS_FILES := -f rtl/files.f $(SIM_MODELS) model/wittenoom_model_pkg.sv tb/bench_pkg.sv \
	tests/eight_carriers/eight_carriers_tb.sv tests/five_carriers/ring_fill_monitor.sv

eight_carriers_run = mkdir -p $(1) && \
	$(SIM_TOOL) sim $(EIGHT_CARRIERS_DEFINES) $(EIGHT_CARRIERS_FILES) --top eight_carriers_tb --threads $(THREADS) \
	--cache $(1)/cache $(3) > $(1)/$(2).log 2>&1

# Swap-gap check

# $(call swap_gap_run,RTL_LIST,DIR,NAME,PLUSARGS) is the bench's workload
# run with the swap-gap check bound in; swap_gap_five_run and
# swap_gap_eight_run are the same with the five- and eight-carrier benches
SWAP_GAP_CHECK := tests/whitebox/swap_gap_check.sv

swap_gap_run = mkdir -p $(2) && \
	$(SIM_TOOL) sim $(SIM_DEFINES) -f $(1) -f tb/files.f $(SWAP_GAP_CHECK) --top $(SIM_TOP) \
	--threads $(THREADS) --cache $(2)/cache $(4) > $(2)/$(3).log 2>&1

swap_gap_five_run = mkdir -p $(2) && \
	$(SIM_TOOL) sim -f $(1) $(SIM_MODELS) model/wittenoom_model_pkg.sv tb/bench_pkg.sv \
	tests/five_carriers/five_carriers_tb.sv $(SWAP_GAP_CHECK) --top five_carriers_tb \
	--threads $(THREADS) --cache $(2)/cache_five $(4) > $(2)/$(3).log 2>&1

swap_gap_eight_run = mkdir -p $(2) && \
	$(SIM_TOOL) sim $(EIGHT_CARRIERS_DEFINES) -f $(1) $(SIM_MODELS) model/wittenoom_model_pkg.sv tb/bench_pkg.sv \
	tests/eight_carriers/eight_carriers_tb.sv $(SWAP_GAP_CHECK) --top eight_carriers_tb \
	--threads $(THREADS) --cache $(2)/cache_eight $(4) > $(2)/$(3).log 2>&1
