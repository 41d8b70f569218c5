# Layout stages, from the synthesized netlist to detailed placement

ifndef PNR_RUN
include tools/tools.mk
endif

PNR_DIR := $(BUILD_DIR)/pnr
PNR_SCRIPTS := flow/$(TOP)
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/$(CONFIG_NAME).flow.sdc
PNR_SDC_FILES := $(PNR_SDC) $(wildcard $(dir $(PNR_SDC))*.sdc)
PNR_THREADS ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
PNR_VIEWS := $(PNR_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(PNR_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
PNR_COMMON := flow/lib.tcl $(PNR_SCRIPTS)/setup.tcl $(PNR_VIEWS)

# Each configuration has a skew plan of its own
CONFIG_SUFFIX := $(if $(filter 100,$(GRADE)),,_$(GRADE))
SKEW_PLAN ?= $(PNR_SCRIPTS)/skew_plan$(CONFIG_SUFFIX).csv

# The eight-lane derivative keeps the grades' width and takes its added
# area as height in the lower bar, with the DAC pins as far below the SB row
# as in the grades, the lane adder fenced to the bottom edge and the DAC
# register file to the lane band (doc/floorplan.rst)
PNR_OUTLINE_ENV := $(if $(filter l8,$(GRADE)),PNR_DIE_HEIGHT=3089 PNR_DAC_PIN_BELOW_SB=289 PNR_ADDER_AT_BOTTOM=1 \
	PNR_DAC_REGS_IN_BAND=1 PNR_LANE_GATES_PLACED=1 PNR_DAC_MEAN_GAP=0.3 PNR_FANOUT_ROW_SPLIT=1 \
	PNR_PORT_RESET_GATE_PLACED=1 PNR_PAD_TRIM=1)

export PNR_THREADS
PNR_ENV = PNR_BUILD=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_FUNC_SDC=$(FUNC_SDC) PNR_SHIFT_SDC=$(SHIFT_SDC) \
	PNR_SKEW_PLAN=$(SKEW_PLAN) $(PNR_OUTLINE_ENV) $(if $(FINISH_INPUT:12_eco=),PNR_FINISH_INPUT=$(FINISH_INPUT))

# $(call pnr_stage,SCRIPT) runs one stage and keeps its log
pnr_stage = mkdir -p $(PNR_DIR)/logs && \
	$(PNR_ENV) $(PNR_RUN) $(PNR_SCRIPTS)/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(PNR_DIR)/logs/$(1).log; exit 1; }

.PHONY: pnr-group-slack pnr-floorplan pnr-place pnr-picture pnr-picture-routed pnr-congestion pnr-check pnr-clean pnr-cts pnr-clock-check \
	pnr-route pnr-eco pnr-final pnr-views pnr-power-sources pnr-clock-check-routed views-check

pnr-floorplan: $(PNR_DIR)/5_pdn.odb
pnr-place: $(PNR_DIR)/7_detail_place.odb
pnr-cts: $(PNR_DIR)/10_post_cts.odb
pnr-route: $(PNR_DIR)/12_detail_route.odb
pnr-eco: $(PNR_DIR)/12_eco.odb
pnr-final: $(PNR_DIR)/final.gds
pnr-power-sources: $(PNR_DIR)/power_sources.toml
	@cat $<
pnr-picture: $(PNR_DIR)/placed.png
pnr-picture-routed: $(PNR_DIR)/routed.png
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

$(PNR_DIR)/6_global_place.odb: $(PNR_SCRIPTS)/global_place.tcl $(PNR_SCRIPTS)/trunks.tcl $(PNR_DIR)/5_pdn.odb $(PNR_SDC_FILES)
	$(call pnr_stage,global_place)

$(PNR_DIR)/6_scan_stitch.odb: $(PNR_SCRIPTS)/scan_stitch.tcl $(PNR_DIR)/6_global_place.odb $(PNR_SDC_FILES)
	$(call pnr_stage,scan_stitch)

$(PNR_DIR)/7_detail_place.odb: $(PNR_SCRIPTS)/detail_place.tcl $(PNR_SCRIPTS)/trunks.tcl flow/clock_trunk.py $(PNR_DIR)/6_scan_stitch.odb $(PNR_SDC_FILES)
	$(call pnr_stage,detail_place)

# Clock trees: the designed trunks with the builder's levels below the taps,
# at one fixed setting
PNR_TRUNKS := $(PNR_SCRIPTS)/trunks.tcl flow/clock_trunk.py

$(PNR_DIR)/8_cts.odb: $(PNR_SCRIPTS)/cts.tcl $(PNR_TRUNKS) $(PNR_DIR)/7_detail_place.odb $(PNR_SDC_FILES)
	$(call pnr_stage,cts)

# The check of the leaves: the tree stage built again with the leaf
# clusterings of release 1.2's three tree settings (as they stood: the
# default, clusters no wider than 400 um, clusters of 28 registers), each in
# a session of its own, and the latest sink of each fast domain must move by
# at most 0.15 ns between them
CTS_SETTINGS := 1 2 3
CTS_SETTING_1 :=
CTS_SETTING_2 := PNR_CLUSTER_SPAN=400
CTS_SETTING_3 := PNR_REGION_SINKS=28
CTS_SPREAD_LIMIT := 0.15

$(PNR_DIR)/leaves/%/8_cts.latest: $(PNR_SCRIPTS)/cts.tcl $(PNR_TRUNKS) $(PNR_DIR)/7_detail_place.odb $(PNR_SDC_FILES)
	mkdir -p $(PNR_DIR)/logs $(@D) && cp $(PNR_DIR)/7_detail_place.odb $(@D)/ && \
	cp -r $(PNR_DIR)/views $(PNR_DIR)/trunk_plan.json $(PNR_DIR)/trunk_stages.json $(PNR_DIR)/trunk_stages.tcl $(@D)/ && \
	env $(CTS_SETTING_$*) $(PNR_ENV) PNR_BUILD=$(@D) $(PNR_RUN) $(PNR_SCRIPTS)/cts.tcl \
	  > $(PNR_DIR)/logs/cts_leaves$*.log 2>&1 || { tail -20 $(PNR_DIR)/logs/cts_leaves$*.log; exit 1; }

.PHONY: clock-leaves clock-picture
clock-leaves: $(CTS_SETTINGS:%=$(PNR_DIR)/leaves/%/8_cts.latest)
	$(PYTHON) flow/leaf_spread.py --limit $(CTS_SPREAD_LIMIT) $^ > $(PNR_DIR)/leaves/spread.txt; \
	status=$$?; cat $(PNR_DIR)/leaves/spread.txt; exit $$status

# The tree stage's latest sink of each fast domain against its trunk
# budget: release 1.3's latest sink at 100 MHz, plus 0.88 ns/mm for the
# farther reach of the farthest tap, plus one trunk stage
.PHONY: trunk-budget
trunk-budget: $(PNR_DIR)/8_cts.odb flow/trunk_budget.py
	$(PYTHON) flow/trunk_budget.py $(PNR_DIR)/trunk_plan.json $(PNR_DIR)/8_cts.latest

# The trunks and reset fan-outs on the floorplan, for the specification
CLOCK_PICTURE ?= doc/clock_trunks$(CONFIG_SUFFIX).png
clock-picture: $(PNR_DIR)/7_detail_place.odb flow/trunk_picture.py
	$(PYTHON) flow/trunk_picture.py $(PNR_DIR)/trunk_plan.json $(PNR_DIR)/trunk_stages.json $(CLOCK_PICTURE)

$(PNR_DIR)/9_skew.odb: $(PNR_SCRIPTS)/skew.tcl $(SKEW_PLAN) $(PNR_DIR)/8_cts.odb
	$(call pnr_stage,skew)

$(PNR_DIR)/10_post_cts.odb: $(PNR_SCRIPTS)/post_cts.tcl $(PNR_DIR)/9_skew.odb $(PNR_SDC_FILES)
	$(call pnr_stage,post_cts)

# Routing
# The router reads the SRAMs from run-time copies of their LEF that give
# every input pin a gate area, so that antenna repair covers the nets into
# them.
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
PNR_SRAM_LEFS := $(SRAM_MACROS:%=$(PNR_DIR)/views/%.lef)

$(PNR_DIR)/views/%.lef: $(SRAM_LEF_DIR)/%.lef flow/sram_lef.py
	mkdir -p $(@D)
	$(PYTHON) flow/sram_lef.py $< $@

$(PNR_DIR)/11_global_route.odb: $(PNR_SCRIPTS)/global_route.tcl $(PNR_SCRIPTS)/trunks.tcl $(PNR_DIR)/10_post_cts.odb $(PNR_SRAM_LEFS) $(PNR_SDC_FILES)
	$(call pnr_stage,global_route)

$(PNR_DIR)/12_detail_route.odb: $(PNR_SCRIPTS)/detail_route.tcl $(PNR_DIR)/11_global_route.odb
	$(call pnr_stage,detail_route)

# Slew and load repair on the extracted wires, which read above the
# global-route estimate on a few long nets
$(PNR_DIR)/12_eco.odb: $(PNR_SCRIPTS)/eco.tcl $(PNR_DIR)/12_detail_route.odb
	$(call pnr_stage,eco)

# The eight-lane derivative takes a second ECO round. In the first one,
# nets that its own buffers made were rerouted round the congestion under
# the SB row to 2.7 mm, and that round's closing extraction did not show
# them: a fresh session does, and sizes their drivers up in place.
ifeq ($(GRADE),l8)
FINISH_INPUT := 12_eco3

$(PNR_DIR)/12_eco2.odb: $(PNR_SCRIPTS)/eco_fix.tcl $(PNR_DIR)/12_eco.odb
	$(call pnr_stage,eco_fix)

# A third round gives a held reset fan-out net with far loads a repeater.
$(PNR_DIR)/12_eco3.odb: $(PNR_SCRIPTS)/eco_reset_fanout.tcl $(PNR_DIR)/12_eco2.odb
	$(call pnr_stage,eco_reset_fanout)
else ifeq ($(GRADE),133)
# The 133 MHz grade's clk_cfg chain, sized at the tree stage, comes out
# later routed than the fast trees by more than the limit allows, so an ECO
# takes the surplus stages out of the routed layout.
# Timing repair after the tree can also take a port's own buffer out, and
# a second ECO gives such a port a buffer at its pin again.
FINISH_INPUT := 12_eco_port

$(PNR_DIR)/12_eco_cfg.odb: $(PNR_SCRIPTS)/eco_clock_cfg.tcl $(PNR_DIR)/12_eco.odb
	$(call pnr_stage,eco_clock_cfg)

$(PNR_DIR)/12_eco_port.odb: $(PNR_SCRIPTS)/eco_port_buffers.tcl $(PNR_DIR)/12_eco_cfg.odb
	$(call pnr_stage,eco_port_buffers)
else
# The 100 MHz grade's DAC tree comes out earlier routed than the core tree
# by more than the limit allows, so an ECO holds it back at its root.
FINISH_INPUT := 12_eco_dac

$(PNR_DIR)/12_eco_dac.odb: $(PNR_SCRIPTS)/eco_clock_dac.tcl $(PNR_DIR)/12_eco.odb
	$(call pnr_stage,eco_clock_dac)
endif

$(PNR_DIR)/13_finish.odb: $(PNR_SCRIPTS)/finish.tcl $(PNR_DIR)/$(FINISH_INPUT).odb
	$(call pnr_stage,finish)

# GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(PNR_SRAM_LEFS)
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(SRAM_MACROS:%=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/%.gds)

$(PNR_DIR)/final.gds: flow/gds.py $(PNR_DIR)/13_finish.odb
	$(PYTHON) flow/gds.py --def $(PNR_DIR)/final.def --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --top $(TOP) --out $@ > $(PNR_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/gds.log; exit 1; }

# Feed points of the supplies for sign-off's drop analysis
$(PNR_DIR)/power_sources.toml: $(PNR_SCRIPTS)/power_sources.py $(PNR_DIR)/13_finish.odb
	$(PYTHON) $< $(PNR_DIR)/final.def --out $@ > /dev/null

# Hand-off views
# Each corner and mode gets a session of its own. The constraints session
# writes the corner's parasitics (in func mode), the SDC as the layout reads
# it and a copy on the ports alone for the chip. The timing session then
# writes the Liberty view from the full SDC less its driving cells.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_DIR := $(PNR_DIR)/handoff
VIEW_COMMITTED := $(VIEW_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP).$(corner).lib \
	$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP).$(mode).$(corner).sdc))
VIEW_FILES := $(VIEW_COMMITTED) $(VIEW_DIR)/$(TOP).v $(VIEW_CORNERS:%=$(VIEW_DIR)/$(TOP).%.spef)

pnr-views: $(PNR_DIR)/final.gds $(VIEW_FILES)

# The first line of each view names the command that writes it
VIEW_STAMP := Generated by make views$(if $(filter 100,$(GRADE)),, GRADE=$(GRADE)) (flow/flow.mk pnr-views)

# $(call view_session,CORNER,MODE,STEP)
view_session = mkdir -p $(PNR_DIR)/logs && \
	$(PNR_ENV) PNR_VIEW_STAMP='$(VIEW_STAMP)' PNR_CORNER=$(1) PNR_MODE=$(2) PNR_VIEW_STEP=$(3) $(PNR_RUN) $(PNR_SCRIPTS)/views.tcl \
	> $(PNR_DIR)/logs/views_$(3)_$(2)_$(1).log 2>&1 || { tail -20 $(PNR_DIR)/logs/views_$(3)_$(2)_$(1).log; exit 1; }

$(VIEW_DIR)/$(TOP).func.%.sdc: $(PNR_SCRIPTS)/views.tcl $(PNR_DIR)/13_finish.odb $(PNR_SDC_FILES)
	$(call view_session,$*,func,constraints)

$(VIEW_DIR)/$(TOP).shift.%.sdc: $(VIEW_DIR)/$(TOP).func.%.sdc
	$(call view_session,$*,shift,constraints)

$(VIEW_DIR)/$(TOP).%.lib: $(VIEW_DIR)/$(TOP).func.%.sdc
	$(call view_session,$*,func,timing)

# The func session of each corner writes its parasitics, and the typical
# one the abstract and the netlist too.
$(VIEW_DIR)/$(TOP).%.spef: $(VIEW_DIR)/$(TOP).func.%.sdc
	test -f $@

$(VIEW_DIR)/$(TOP).raw.lef $(VIEW_DIR)/$(TOP).notch $(VIEW_DIR)/$(TOP).v: $(VIEW_DIR)/$(TOP).func.tt_025C_1v80.sdc
	test -f $@

$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/$(TOP).raw.lef $(VIEW_DIR)/$(TOP).notch flow/abstract_obstructions.py
	$(PYTHON) flow/abstract_obstructions.py $< --tech $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  --notch $$(cat $(VIEW_DIR)/$(TOP).notch) --stamp '# $(VIEW_STAMP)' --out $@

# Read-back of the views as a chip would use them: at each corner, the
# block as its abstract and timing model in a wrapper against the routed
# netlist with its parasitics, under the hand-off SDC of func mode
VIEWS_CHECK_DIR ?= $(PNR_DIR)/views_check
VIEWS_CHECK_LIB_DIR ?= $(VIEW_DIR)
VIEWS_CHECK_ABSTRACT ?= $(VIEW_DIR)/$(TOP).lef

# $(call views_check_session,CORNER,LIBERTY,WORK) checks one corner and
# leaves its wrapper in WORK and its log in WORK.log
views_check_session = mkdir -p $(3) && PNR_BUILD=$(PNR_DIR) $(PNR_OUTLINE_ENV) VIEWS_CHECK_CORNER=$(1) VIEWS_CHECK_MODEL=$(2) \
	VIEWS_CHECK_LEF=$(VIEWS_CHECK_ABSTRACT) VIEWS_CHECK_NETLIST=$(VIEW_DIR)/$(TOP).v \
	VIEWS_CHECK_SPEF=$(VIEW_DIR)/$(TOP).$(1).spef VIEWS_CHECK_SDC=$(VIEW_DIR)/$(TOP).func.$(1).sdc \
	VIEWS_CHECK_WORK=$(3) $(PNR_RUN) flow/views_check.tcl > $(3).log 2>&1

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS_CHECK_DIR)/$$corner.log; \
	  $(call views_check_session,$$corner,$(VIEWS_CHECK_LIB_DIR)/$(TOP).$$corner.lib,$(VIEWS_CHECK_DIR)/$$corner) \
	    && status=0 || status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $$log || true; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $$log; then \
	    echo "FAIL $$corner: the check stopped with status $$status ($$log)"; tail -n 2 $$log; \
	  fi; \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $$log; then failed=1; fi; \
	done; \
	exit $$failed

# Clock checks on the repaired tree, with wires estimated from the placement
CLOCK_CHECK_PLAN_ENV = CLOCK_CHECK_PLAN=$(SKEW_PLAN) \
	CLOCK_CHECK_SDC=$(PNR_SDC) CLOCK_CHECK_SRAM_VIEWS=$(PNR_DIR)/views

pnr-clock-check: $(PNR_DIR)/10_post_cts.odb signoff/clock_checks.tcl
	$(CLOCK_CHECK_PLAN_ENV) CLOCK_CHECK_DB=$< $(PNR_RUN) signoff/clock_checks.tcl > $(PNR_DIR)/logs/clock_checks.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(PNR_DIR)/logs/clock_checks.log; exit $$status

# The same checks on the routed layout, with the parasitics extracted for
# the hand-off views
ROUTED_SPEF_DIR := $(PNR_DIR)/clock_spef

pnr-clock-check-routed: $(PNR_DIR)/13_finish.odb $(VIEW_DIR)/$(TOP).ss_100C_1v60.spef $(VIEW_DIR)/$(TOP).ff_n40C_1v95.spef signoff/clock_checks.tcl
	mkdir -p $(ROUTED_SPEF_DIR)
	ln -sf $(abspath $(VIEW_DIR))/$(TOP).ss_100C_1v60.spef $(ROUTED_SPEF_DIR)/ss.spef
	ln -sf $(abspath $(VIEW_DIR))/$(TOP).ff_n40C_1v95.spef $(ROUTED_SPEF_DIR)/ff.spef
	$(CLOCK_CHECK_PLAN_ENV) CLOCK_CHECK_DB=$< CLOCK_CHECK_SPEF=$(ROUTED_SPEF_DIR) \
	  $(PNR_RUN) signoff/clock_checks.tcl > $(PNR_DIR)/logs/clock_checks_routed.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(PNR_DIR)/logs/clock_checks_routed.log; exit $$status

# Datapath reset assertion through the cleared flops into the register
# files, setup at ss and hold at ff, each corner in a session of its own
RESET_CHECK_DIR ?= $(PNR_DIR)/reset_assertion
RESET_CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95

# $(call reset_check_session,CORNER,LOG,EXTRA) runs one corner
reset_check_session = mkdir -p $(RESET_CHECK_DIR) && $(3) RESET_CHECK_CORNER=$(1) RESET_CHECK_NETLIST=$(VIEW_DIR)/$(TOP).v \
	RESET_CHECK_SPEF=$(VIEW_DIR)/$(TOP).$(1).spef RESET_CHECK_SDC=$(FUNC_SDC) RESET_CHECK_SRAM_VIEWS=$(PNR_DIR)/views \
	$(PNR_RUN) flow/reset_assertion.tcl > $(2) 2>&1

.PHONY: pnr-reset-assertion
pnr-reset-assertion: $(VIEW_DIR)/$(TOP).v $(RESET_CHECK_CORNERS:%=$(VIEW_DIR)/$(TOP).%.spef) flow/reset_assertion.tcl
	@failed=0; \
	for corner in $(RESET_CHECK_CORNERS); do \
	  log=$(RESET_CHECK_DIR)/$$corner.log; \
	  $(call reset_check_session,$$corner,$$log,) && status=0 || status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $$log || true; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $$log; then echo "FAIL $$corner: the check stopped with status $$status ($$log)"; fi; \
	done; \
	exit $$failed

# The trunk stages' places and routed arrivals at ss, for the clock plan
CLOCK_TABLE ?= doc/clock_trunks$(CONFIG_SUFFIX).inc

.PHONY: clock-tables
clock-tables: $(PNR_DIR)/13_finish.odb $(VIEW_DIR)/$(TOP).ss_100C_1v60.spef flow/trunk_table.tcl
	TRUNK_DB=$< TRUNK_SPEF=$(VIEW_DIR)/$(TOP).ss_100C_1v60.spef TRUNK_SDC=$(PNR_SDC) TRUNK_SRAM_VIEWS=$(PNR_DIR)/views \
	  TRUNK_TABLE=$(CLOCK_TABLE) $(PNR_RUN) flow/trunk_table.tcl > $(PNR_DIR)/logs/clock_tables.log 2>&1 \
	  || { tail -5 $(PNR_DIR)/logs/clock_tables.log; exit 1; }
	tail -1 $(PNR_DIR)/logs/clock_tables.log

# Pictures come from the DEF, since the open tool cannot read the router's
# database, and are drawn by its GUI off screen, which fills the heat maps.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PNR_ENV) $(OPENROAD) -gui -exit -no_splash -threads $(PNR_THREADS)

$(PNR_DIR)/placed.png: $(PNR_SCRIPTS)/picture.tcl $(PNR_DIR)/7_detail_place.odb
	$(PICTURE_RUN) $< > $(PNR_DIR)/logs/picture.log 2>&1

$(PNR_DIR)/routed.png: $(PNR_SCRIPTS)/picture_routed.tcl $(PNR_DIR)/12_eco.odb
	$(PICTURE_RUN) $< > $(PNR_DIR)/logs/picture_routed.log 2>&1

$(PNR_DIR)/congestion.png: $(PNR_SCRIPTS)/congestion.tcl $(PNR_DIR)/7_detail_place.odb
	$(PICTURE_RUN) $< > $(PNR_DIR)/logs/congestion.log 2>&1

pnr-check: $(PNR_DIR)/7_detail_place.odb
	$(PYTHON) flow/check_floorplan.py $(PNR_DIR)/placed.def

pnr-clean:
	rm -f $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.png

# Worst slack into each skew-plan group on the routed layout: setup at ss
# and hold at ff in func mode, and hold at ff in shift mode, a session each
GROUP_SLACK_DIR := $(PNR_DIR)/group_slack
GROUP_SLACK_RUNS := func.ss_100C_1v60.setup func.ff_n40C_1v95.hold shift.ff_n40C_1v95.hold

pnr-group-slack: $(PNR_DIR)/13_finish.odb $(VIEW_DIR)/$(TOP).ss_100C_1v60.spef $(VIEW_DIR)/$(TOP).ff_n40C_1v95.spef flow/group_slack.tcl
	mkdir -p $(GROUP_SLACK_DIR)
	for run in $(GROUP_SLACK_RUNS); do \
	  mode=$${run%%.*}; rest=$${run#*.}; corner=$${rest%%.*}; check=$${rest#*.}; \
	  sdc=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ); \
	  GROUP_SLACK_DB=$< GROUP_SLACK_SPEF=$(VIEW_DIR)/$(TOP).$$corner.spef GROUP_SLACK_SDC=$$sdc \
	  GROUP_SLACK_CORNER=$$corner GROUP_SLACK_CHECK=$$check GROUP_SLACK_PLAN=$(SKEW_PLAN) \
	  GROUP_SLACK_SRAM_VIEWS=$(PNR_DIR)/views $(PNR_RUN) flow/group_slack.tcl > $(GROUP_SLACK_DIR)/$$run.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(GROUP_SLACK_DIR)/*.log | grep -E '^(group|FAIL)'; exit $$status
