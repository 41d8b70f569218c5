# Scan chains: stitching on a copy of the placed layout, and the shift simulation

ifndef PNR_RUN
include tools/tools.mk
endif

SCAN_DIR := $(BUILD_DIR)/scan
SCAN_PNR_DIR ?= $(BUILD_DIR)/pnr
SCAN_LAYOUT ?= $(SCAN_DIR)
SCAN_STAGE ?= 6_scan_stitch
SCAN_CHAINS ?= $(SCAN_DIR)/chains.txt
SCAN_NETLIST := $(SCAN_DIR)/$(TOP).v
SCAN_CUT_NETLIST := $(SCAN_DIR)/$(TOP).cut.v
SCAN_CUT_CHAIN ?= 7
SCAN_CELLS := $(SCAN_DIR)/cells.v
SCAN_CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SCAN_MODELS := tests/scan/clock_gates.v $(wildcard tb/models/sky130_sram_*.v)
SCAN_BENCH := tests/scan/scan_shift_tb.sv
YOSYS ?= yosys
PYTHON ?= python3

SCAN_SIM_FILES = $(SCAN_CELLS) $(SCAN_MODELS) $(1) $(SCAN_BENCH)
SCAN_LAYOUT_ENV = PNR_BUILD=$(SCAN_LAYOUT) PNR_SDC=$(FUNC_SDC) PNR_THREADS=$(THREADS)

.PHONY: scan scan-stitch scan-shift scan-shift-cut scan-clean

scan: scan-shift-cut scan-shift

scan-stitch: $(SCAN_DIR)/6_scan_stitch.odb

# Stitching on a copy, so the layout's own folder is left as it is
$(SCAN_DIR)/6_scan_stitch.odb: flow/$(TOP)/scan_stitch.tcl $(SCAN_PNR_DIR)/6_global_place.odb
	mkdir -p $(SCAN_DIR)/views
	cp $(SCAN_PNR_DIR)/views/*.lib $(SCAN_DIR)/views/
	cp $(SCAN_PNR_DIR)/6_global_place.odb $(SCAN_DIR)/
	PNR_BUILD=$(SCAN_DIR) PNR_SDC=$(FUNC_SDC) PNR_THREADS=$(THREADS) SCAN_REPORT=$(SCAN_CHAINS) \
	  $(PNR_RUN) flow/$(TOP)/scan_stitch.tcl > $(SCAN_DIR)/stitch.log 2>&1 || { tail -20 $(SCAN_DIR)/stitch.log; exit 1; }
	grep '^scan' $(SCAN_DIR)/stitch.log

$(SCAN_CHAINS): $(SCAN_LAYOUT)/$(SCAN_STAGE).odb
	test -f $@

$(SCAN_NETLIST): tests/scan/netlist.tcl $(SCAN_LAYOUT)/$(SCAN_STAGE).odb
	mkdir -p $(SCAN_DIR)
	$(SCAN_LAYOUT_ENV) SCAN_STAGE=$(SCAN_STAGE) SCAN_NETLIST=$@ $(PNR_RUN) tests/scan/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1

# Cell functions from the Liberty; the clock gates have none there and come
# from clock_gates.v
$(SCAN_CELLS): $(SCAN_CELL_LIB)
	mkdir -p $(SCAN_DIR)
	$(YOSYS) -q -p 'read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@' > $(SCAN_DIR)/cells.log 2>&1

scan-shift: $(SCAN_NETLIST) $(SCAN_CELLS) $(SCAN_CHAINS)
	$(call netlist_sim_run,$(call SCAN_SIM_FILES,$(SCAN_NETLIST)),scan_shift_tb,+chains=$(SCAN_CHAINS),$(SCAN_DIR)/shift.log,$(SCAN_DIR)/cache) || true
	grep -E '^chain|passed' $(SCAN_DIR)/shift.log
	tail -n 1 $(SCAN_DIR)/shift.log | grep -q '^SCAN PASS'

# The same bench on a copy with the scan input of one chain's last flop
# tied low must fail, or it would not see a broken chain.
scan-shift-cut: $(SCAN_NETLIST) $(SCAN_CELLS) $(SCAN_CHAINS)
	last=$$(awk '$$1 == $(SCAN_CUT_CHAIN) && $$2 ~ /^clk_/ {print $$NF}' $(SCAN_CHAINS)); \
	$(PYTHON) tests/scan/cut_chain.py $(SCAN_NETLIST) $(SCAN_CUT_NETLIST) "$$last"
	$(call netlist_sim_run,$(call SCAN_SIM_FILES,$(SCAN_CUT_NETLIST)),scan_shift_tb,+chains=$(SCAN_CHAINS),$(SCAN_DIR)/shift_cut.log,$(SCAN_DIR)/cache) || true
	grep '^chain *$(SCAN_CUT_CHAIN) .* FAIL' $(SCAN_DIR)/shift_cut.log
	test $$(grep -c '^chain .* FAIL' $(SCAN_DIR)/shift_cut.log) -eq 1
	@echo "chain $(SCAN_CUT_CHAIN) seen broken with its last scan input cut"

scan-clean:
	rm -rf $(SCAN_DIR)
