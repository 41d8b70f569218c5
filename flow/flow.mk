# Layout stages, from the synthesized netlist to detailed placement

ifndef PNR_RUN
include tools/tools.mk
endif

PNR_DIR := build/pnr
PNR_SCRIPTS := flow/$(TOP)
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(FUNC_SDC)
PNR_SDC_FILES := $(PNR_SDC) $(wildcard $(dir $(PNR_SDC))*.sdc)
PNR_THREADS ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
PNR_VIEWS := $(PNR_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(PNR_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
PNR_COMMON := flow/lib.tcl $(PNR_SCRIPTS)/setup.tcl $(PNR_VIEWS)

export PNR_THREADS
PNR_ENV = PNR_BUILD=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC)

# $(call pnr_stage,SCRIPT) runs one stage and keeps its log
pnr_stage = mkdir -p $(PNR_DIR)/logs && \
	$(PNR_ENV) $(PNR_RUN) $(PNR_SCRIPTS)/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(PNR_DIR)/logs/$(1).log; exit 1; }

.PHONY: pnr-floorplan pnr-place pnr-picture pnr-congestion pnr-check pnr-clean

pnr-floorplan: $(PNR_DIR)/5_pdn.odb
pnr-place: $(PNR_DIR)/7_detail_place.odb
pnr-picture: $(PNR_DIR)/placed.png
pnr-congestion: $(PNR_DIR)/congestion.png

# The SRAM views lose their 0.04 ns pin slew limit, which no cell can meet
# and which stops timing repair. The SDC sets a limit for every pin instead.
$(PNR_DIR)/views/%.lib: $(SRAM_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(PNR_DIR)/1_floorplan.odb: $(PNR_SCRIPTS)/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST)
	$(call pnr_stage,floorplan)

$(PNR_DIR)/2_scan_swap.odb: $(PNR_SCRIPTS)/scan_swap.tcl $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,scan_swap)

$(PNR_DIR)/3_pins.odb: $(PNR_SCRIPTS)/pins.tcl $(PNR_DIR)/2_scan_swap.odb
	$(call pnr_stage,pins)

$(PNR_DIR)/4_taps.odb: $(PNR_SCRIPTS)/taps.tcl $(PNR_DIR)/3_pins.odb
	$(call pnr_stage,taps)

$(PNR_DIR)/5_pdn.odb: $(PNR_SCRIPTS)/pdn.tcl $(PNR_DIR)/4_taps.odb
	$(call pnr_stage,pdn)

$(PNR_DIR)/6_global_place.odb: $(PNR_SCRIPTS)/global_place.tcl $(PNR_DIR)/5_pdn.odb $(PNR_SDC_FILES)
	$(call pnr_stage,global_place)

$(PNR_DIR)/6_scan_stitch.odb: $(PNR_SCRIPTS)/scan_stitch.tcl $(PNR_DIR)/6_global_place.odb $(PNR_SDC_FILES)
	$(call pnr_stage,scan_stitch)

$(PNR_DIR)/7_detail_place.odb: $(PNR_SCRIPTS)/detail_place.tcl $(PNR_DIR)/6_scan_stitch.odb $(PNR_SDC_FILES)
	$(call pnr_stage,detail_place)

# Pictures come from the DEF, since the open tool cannot read the router's
# database, and are drawn by its GUI off screen, which fills the heat maps.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PNR_ENV) $(OPENROAD) -gui -exit -no_splash -threads $(PNR_THREADS)

$(PNR_DIR)/placed.png: $(PNR_SCRIPTS)/picture.tcl $(PNR_DIR)/7_detail_place.odb
	$(PICTURE_RUN) $< > $(PNR_DIR)/logs/picture.log 2>&1

$(PNR_DIR)/congestion.png: $(PNR_SCRIPTS)/congestion.tcl $(PNR_DIR)/7_detail_place.odb
	$(PICTURE_RUN) $< > $(PNR_DIR)/logs/congestion.log 2>&1

pnr-check: $(PNR_DIR)/7_detail_place.odb
	$(PYTHON) flow/check_floorplan.py $(PNR_DIR)/placed.def

pnr-clean:
	rm -f $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.png
