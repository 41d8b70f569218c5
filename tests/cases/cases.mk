# Each of the project's own checks must fail on its bad input

CASES_DIR ?= $(BUILD_DIR)/cases
CASES := reset-assertion reset-leak skew-offset skew-group clock-means leaf-spread trunk-budget gds-compare xprop floorplan route proof views-ideal views-lef slice-rate swap-gap density release-rtl release-rtl-default five-carriers-100 \
	eight-carriers-r8
CASE_INPUTS := tests/cases

.PHONY: cases $(addprefix case-,$(CASES))

cases:
	@failed=0; \
	for case in $(CASES); do \
	  $(MAKE) -s --no-print-directory case-$$case || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "cases: $$failed of $(words $(CASES)) did not fail as expected"; exit 1; fi; \
	echo "cases: all $(words $(CASES)) failed as expected"

# $(call case_inputs,CASE,FILES) stops a case whose layout input is missing.
# The layout is never rebuilt from here.
case_inputs = for file in $(2); do \
	  test -f $$file || { echo "case $(1): missing input $$file, build the layout first"; exit 1; }; \
	done

# $(call case_verdict,CASE,CHECK,STATUS,LOG,PATTERNS) passes when the
# check exited with STATUS and its log matches every pattern
case_verdict = if [ $$status -eq 0 ]; then \
	  echo "case $(1): $(2) passed on its bad input ($(4))"; exit 1; \
	fi; \
	if [ $$status -ne $(3) ]; then \
	  echo "case $(1): $(2) exited $$status, not $(3) ($(4))"; tail -n 5 $(4); exit 1; \
	fi; \
	for pattern in $(5); do \
	  grep -qE "$$pattern" $(4) || { echo "case $(1): $(2) printed no line like '$$pattern' ($(4))"; exit 1; }; \
	done; \
	echo "case $(1): $(2) failed as expected"

# Clock checks on the post-CTS layout, with a plan other than the flow's
CASE_CLOCK_DB = $(PNR_DIR)/10_post_cts.odb

# cs_read planned at +0.5 ns, which the tree was never built for
case-skew-offset:
	@$(call case_inputs,skew-offset,$(CASE_CLOCK_DB) $(PNR_VIEWS))
	@mkdir -p $(CASES_DIR)
	@$(CLOCK_CHECK_PLAN_ENV) CLOCK_CHECK_PLAN=$(CASE_INPUTS)/skew_plan_offset.csv CLOCK_CHECK_DB=$(CASE_CLOCK_DB) \
	  $(PNR_RUN) signoff/clock_checks.tcl > $(CASES_DIR)/skew_offset.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,skew-offset,clock checks,1,$(CASES_DIR)/skew_offset.log,'^FAIL plan cs_read ')

# cs_read put on clk_dac, so it matches no clock pin and nothing can be checked
case-skew-group:
	@$(call case_inputs,skew-group,$(CASE_CLOCK_DB) $(PNR_VIEWS))
	@mkdir -p $(CASES_DIR)
	@$(CLOCK_CHECK_PLAN_ENV) CLOCK_CHECK_PLAN=$(CASE_INPUTS)/skew_plan_group.csv CLOCK_CHECK_DB=$(CASE_CLOCK_DB) \
	  $(PNR_RUN) signoff/clock_checks.tcl > $(CASES_DIR)/skew_group.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,skew-group,clock checks,2,$(CASES_DIR)/skew_group.log,'^FAIL cannot check: plan group cs_read matches no clock pin')

# The post-CTS layout with the clock buffer chain in front of clk_cfg
# taken out, so that its tree's mean arrival leads the fast trees' by far
case-clock-means:
	@$(call case_inputs,clock-means,$(CASE_CLOCK_DB) $(PNR_VIEWS))
	@mkdir -p $(CASES_DIR)
	@$(PNR_ENV) CASE_OUTPUT=$(abspath $(CASES_DIR))/no_cfg_chain.odb $(PNR_RUN) $(CASE_INPUTS)/no_cfg_chain.tcl \
	  > $(CASES_DIR)/no_cfg_chain.log 2>&1 || { tail -5 $(CASES_DIR)/no_cfg_chain.log; exit 1; }
	@$(CLOCK_CHECK_PLAN_ENV) CLOCK_CHECK_DB=$(CASES_DIR)/no_cfg_chain.odb \
	  $(PNR_RUN) signoff/clock_checks.tcl > $(CASES_DIR)/clock_means.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,clock-means,clock checks,1,$(CASES_DIR)/clock_means.log,'^FAIL means +ss ' '^FAIL means +ff ')

# Leaf settings whose latest DAC sinks lie 0.30 ns apart
case-leaf-spread:
	@mkdir -p $(CASES_DIR)
	@$(PYTHON) flow/leaf_spread.py --limit $(CTS_SPREAD_LIMIT) $(CASE_INPUTS)/leaves_a.latest $(CASE_INPUTS)/leaves_b.latest \
	  > $(CASES_DIR)/leaf_spread.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,leaf-spread,leaf settings check,1,$(CASES_DIR)/leaf_spread.log,'^FAIL leaf settings clk_dac ')

# Trunk budget on the eight-lane derivative's taps with the DAC tree's latest
# sink moved to 4.40 ns, over its budget at the tree stage
case-trunk-budget:
	@mkdir -p $(CASES_DIR)
	@$(PYTHON) flow/trunk_budget.py $(CASE_INPUTS)/trunk_budget_plan.json $(CASE_INPUTS)/trunk_budget_late.latest \
	  > $(CASES_DIR)/trunk_budget.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,trunk-budget,trunk budget check,1,$(CASES_DIR)/trunk_budget.log,'^FAIL trunk budget clk_dac ' '^PASS trunk budget clk_core ')

# GDS comparison of the density case's plate with a copy that has one
# coordinate moved
CASE_GDS_DIR = $(CASES_DIR)/gds_compare

case-gds-compare:
	@rm -rf $(CASE_GDS_DIR)
	@mkdir -p $(CASE_GDS_DIR)
	@python3 $(CASE_INPUTS)/density_plate.py $(CASE_GDS_DIR)/plate.gds $(TOP)
	@python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); \
	  at = data.rfind(bytes([0x00, 0x2c, 0x10, 0x03])); assert at > 0, "no XY record"; data[at + 7] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(CASE_GDS_DIR)/plate.gds $(CASE_GDS_DIR)/moved.gds
	@python3 flow/gds_compare.py $(CASE_GDS_DIR)/plate.gds $(CASE_GDS_DIR)/moved.gds \
	  > $(CASE_GDS_DIR)/compare.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,gds-compare,GDS comparison,1,$(CASE_GDS_DIR)/compare.log,'^FAIL gds: record [0-9]+ differs')

# Four-state reset check on a copy of the RTL whose frm_ready resets to X.
# The copy keeps the paths that xprop_run expects, so the command is the
# same as in make xprop.
CASE_XPROP_DIR = $(CASES_DIR)/xprop

case-xprop:
	@rm -rf $(CASE_XPROP_DIR)
	@mkdir -p $(CASE_XPROP_DIR)/tb $(CASE_XPROP_DIR)/tests
	@cp -r rtl $(CASE_XPROP_DIR)/
	@cp -r tb/models $(CASE_XPROP_DIR)/tb/
	@cp -r tests/xprop $(CASE_XPROP_DIR)/tests/
	@sed -i -f $(CASE_INPUTS)/frame_input_reset.sed $(CASE_XPROP_DIR)/rtl/frame_input.sv
	@grep -q "frm_ready <= 1'bx;" $(CASE_XPROP_DIR)/rtl/frame_input.sv || \
	  { echo "case xprop: frame_input_reset.sed no longer matches rtl/frame_input.sv"; exit 1; }
	@(cd $(CASE_XPROP_DIR) && $(call xprop_run,xprop.log)) && status=0 || status=$$?; \
	$(call case_verdict,xprop,four-state reset check,1,$(CASE_XPROP_DIR)/xprop.log,'^XPROP after reset: frm_ready unknown' '^XPROP FAIL')

# Floorplan check on a placed DEF with the symbol table's SRAM turned,
# cfg_ack on the right edge, a core reset synchronizer flop in a channel
# and the notch 2 um wider. The channel under MT lies 255.3 um higher in
# the eight-lane derivative.
CASE_CHANNEL_Y := $(if $(filter l8,$(GRADE)),1305300,1050000)

case-floorplan:
	@$(call case_inputs,floorplan,$(PNR_DIR)/placed.def)
	@mkdir -p $(CASES_DIR)
	@sed -f $(CASE_INPUTS)/floorplan.sed $(PNR_DIR)/placed.def \
	  | sed 's/PLACED ( 400000 1050000 )/PLACED ( 400000 $(CASE_CHANNEL_Y) )/' > $(CASES_DIR)/placed.def
	@test $$(diff $(PNR_DIR)/placed.def $(CASES_DIR)/placed.def | grep -c '^>') -eq 4 || \
	  { echo "case floorplan: floorplan.sed no longer makes its four changes to $(PNR_DIR)/placed.def"; exit 1; }
	@$(PYTHON) flow/check_floorplan.py $(CASES_DIR)/placed.def > $(CASES_DIR)/floorplan.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,floorplan,floorplan check,1,$(CASES_DIR)/floorplan.log,'^FAIL u_symbol_table.u_mt.u_sram is S' '^FAIL pin cfg_ack is not on the left edge' \
	  '^FAIL u_reset_core_dp.meta.* from its planned place' '^FAIL u_reset_core_dp.meta.* sits in a channel' \
	  "^FAIL notch is not the encoder's")

# The route check of .ci/run, taken from its script as it stands and run in
# a folder that holds only a short router log and a pending list. The log
# has 3 met2 spacing faults besides the listed met3 shorts.
CASE_ROUTE_DIR = $(CASES_DIR)/route

case-route:
	@rm -rf $(CASE_ROUTE_DIR)
	@mkdir -p $(CASE_ROUTE_DIR)/build/pnr/logs $(CASE_ROUTE_DIR)/signoff
	@awk '/^# The detailed route/ {found = 1; next} found && /^EOF$$/ {exit} body {print} found && /<<.EOF./ {body = 1}' \
	  .ci/run > $(CASE_ROUTE_DIR)/route_check.py
	@grep -q 'detail_route.log' $(CASE_ROUTE_DIR)/route_check.py || \
	  { echo "case route: no route check found in .ci/run"; exit 1; }
	@cp $(CASE_INPUTS)/detail_route.log $(CASE_ROUTE_DIR)/build/pnr/logs/detail_route.log
	@cp $(CASE_INPUTS)/route_pending $(CASE_ROUTE_DIR)/signoff/pending
	@(cd $(CASE_ROUTE_DIR) && $(PYTHON) route_check.py $(TOP)) > $(CASE_ROUTE_DIR)/route.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,route,CI route check,1,$(CASE_ROUTE_DIR)/route.log,'^route: router markers not listed')

# The mutant proof with the mutant loading on remaining = 2, which must
# tell the two versions apart
case-proof:
	@mkdir -p $(CASES_DIR)/proof
	@sed "s/second_last_mutant <= (remaining == 7'd1)/second_last_mutant <= (remaining == 7'd2)/" \
	  tests/formal/second_last.sv > $(CASES_DIR)/proof/second_last.sv
	@grep -q "remaining == 7'd2" $(CASES_DIR)/proof/second_last.sv || \
	  { echo "case proof: the sed script no longer matches tests/formal/second_last.sv"; exit 1; }
	@$(MAKE) -s --no-print-directory proof-second-last PROOF_SOURCE=$(CASES_DIR)/proof/second_last.sv \
	  PROOF_LOG=$(CASES_DIR)/proof/proof.log > $(CASES_DIR)/proof/make.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,proof,mutant proof,2,$(CASES_DIR)/proof/proof.log,'failed')

# Read-back of the hand-off views at the slow corner with a timing model
# written from the functional SDC as it stands, with ideal clocks, so that
# the model lacks the clock tree delay
CASE_VIEWS_DIR = $(CASES_DIR)/views
CASE_VIEWS_CORNER = ss_100C_1v60
CASE_VIEWS_INPUTS = $(PNR_DIR)/13_finish.odb $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v \
	$(VIEW_DIR)/$(TOP).$(CASE_VIEWS_CORNER).spef $(VIEW_DIR)/$(TOP).func.$(CASE_VIEWS_CORNER).sdc

case-views-ideal:
	@$(call case_inputs,views-ideal,$(CASE_VIEWS_INPUTS) $(PNR_VIEWS))
	@rm -rf $(CASE_VIEWS_DIR)
	@mkdir -p $(CASE_VIEWS_DIR)
	@PNR_BUILD=$(PNR_DIR) PNR_FUNC_SDC=$(FUNC_SDC) CASE_VIEW_CORNER=$(CASE_VIEWS_CORNER) CASE_VIEW_LIB=$(CASE_VIEWS_DIR)/$(TOP).$(CASE_VIEWS_CORNER).lib \
	  $(PNR_RUN) $(CASE_INPUTS)/views_ideal_model.tcl > $(CASE_VIEWS_DIR)/model.log 2>&1 || \
	  { echo "case views-ideal: the model was not written ($(CASE_VIEWS_DIR)/model.log)"; exit 1; }
	@$(call views_check_session,$(CASE_VIEWS_CORNER),$(CASE_VIEWS_DIR)/$(TOP).$(CASE_VIEWS_CORNER).lib,$(CASE_VIEWS_DIR)/check) \
	  && status=0 || status=$$?; \
	$(call case_verdict,views-ideal,views read-back,1,$(CASE_VIEWS_DIR)/check.log,'^FAIL $(CASE_VIEWS_CORNER) frm_out ')

# Read-back of the abstract as the layout tool writes it, whose
# obstructions cover the whole bounding box, the notch and the pins included
case-views-lef:
	@$(call case_inputs,views-lef,$(CASE_VIEWS_INPUTS) $(VIEW_DIR)/$(TOP).raw.lef $(VIEW_DIR)/$(TOP).tt_025C_1v80.lib $(PNR_VIEWS))
	@rm -rf $(CASE_VIEWS_DIR)-lef
	@mkdir -p $(CASE_VIEWS_DIR)-lef
	@$(MAKE) -s --no-print-directory -f flow/flow.mk views-check VIEW_CORNERS=tt_025C_1v80 \
	  VIEWS_CHECK_ABSTRACT=$(VIEW_DIR)/$(TOP).raw.lef VIEWS_CHECK_DIR=$(CASE_VIEWS_DIR)-lef \
	  > $(CASE_VIEWS_DIR)-lef/check.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,views-lef,views read-back,2,$(CASE_VIEWS_DIR)-lef/check.log,'^FAIL tt_025C_1v80 lef: .*obstructions in the notch' 'pins under obstructions of their layer')

# Slice-rate check on a copy of the RTL whose word queue reservation is
# miscounted, the mutant that no port of the bench can tell apart
CASE_SLICE_DIR = $(CASES_DIR)/slice_rate

case-slice-rate:
	@rm -rf $(CASE_SLICE_DIR)
	@mkdir -p $(CASE_SLICE_DIR)
	@cp -r rtl $(CASE_SLICE_DIR)/
	@sed -i -f $(CASE_INPUTS)/words_reserved.sed $(CASE_SLICE_DIR)/rtl/pl_mapper.sv
	@grep -q "~pop_count\[1\], pop_count\[0\]" $(CASE_SLICE_DIR)/rtl/pl_mapper.sv || \
	  { echo "case slice-rate: words_reserved.sed no longer matches rtl/pl_mapper.sv"; exit 1; }
	@sed 's|^rtl/|$(CASE_SLICE_DIR)/rtl/|' rtl/files.f > $(CASE_SLICE_DIR)/files.f
	@$(MAKE) -s --no-print-directory slice-rate SLICE_RATE_RTL=$(CASE_SLICE_DIR)/files.f \
	  SLICE_RATE_DIR=$(CASE_SLICE_DIR)/sim > $(CASE_SLICE_DIR)/slice_rate.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,slice-rate,slice-rate check,2,$(CASE_SLICE_DIR)/slice_rate.log,'^BENCH FAIL slice of carrier')

# Swap-gap check on a copy of the RTL whose scheduler lets its ranking
# settle for 40 cycles after each slice, longer than the decision lead
CASE_SWAP_DIR = $(CASES_DIR)/swap_gap

case-swap-gap:
	@rm -rf $(CASE_SWAP_DIR)
	@mkdir -p $(CASE_SWAP_DIR)
	@cp -r rtl $(CASE_SWAP_DIR)/
	@sed -i -f $(CASE_INPUTS)/settle_slow.sed $(CASE_SWAP_DIR)/rtl/slice_scheduler.sv
	@grep -q "SETTLE = 6'd40;" $(CASE_SWAP_DIR)/rtl/slice_scheduler.sv && grep -q "^  logic \[5:0\] settle;" $(CASE_SWAP_DIR)/rtl/slice_scheduler.sv || \
	  { echo "case swap-gap: settle_slow.sed no longer matches rtl/slice_scheduler.sv"; exit 1; }
	@sed 's|^rtl/|$(CASE_SWAP_DIR)/rtl/|' rtl/files.f > $(CASE_SWAP_DIR)/files.f
	@$(MAKE) -s --no-print-directory swap-gap SWAP_GAP_RTL=$(CASE_SWAP_DIR)/files.f \
	  SWAP_GAP_DIR=$(CASE_SWAP_DIR)/sim > $(CASE_SWAP_DIR)/swap_gap.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,swap-gap,swap-gap check,2,$(CASE_SWAP_DIR)/swap_gap.log,'^BENCH FAIL slice of carrier [0-9]* granted at once starts [0-9]* idle core cycles' '^FAIL swap gap. workload')

# Density check on a 100 um block whose met1 covers 70% of it
CASE_DENSITY_DIR = $(CASES_DIR)/density

case-density:
	@rm -rf $(CASE_DENSITY_DIR)
	@mkdir -p $(CASE_DENSITY_DIR)
	@python3 $(CASE_INPUTS)/density_plate.py $(CASE_DENSITY_DIR)/plate.gds $(TOP)
	@$(MAKE) -s --no-print-directory density DENSITY_GDS=$(CASE_DENSITY_DIR)/plate.gds \
	  DENSITY_DIR=$(CASE_DENSITY_DIR)/check > $(CASE_DENSITY_DIR)/density.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,density,density check,2,$(CASE_DENSITY_DIR)/density.log,'^FAIL m1: density 70.0%' '^FAIL m1.pd.1d: 1 marker')

# The release RTL check on a copy of rtl/ with one tap of the shaper changed
CASE_RELEASE_DIR = $(CASES_DIR)/release_rtl

case-release-rtl:
	@rm -rf $(CASE_RELEASE_DIR)
	@mkdir -p $(CASE_RELEASE_DIR)
	@cp -r rtl $(CASE_RELEASE_DIR)/
	@sed -i '0,/16.sd/s/16.sd/16\x27sd1 + 16\x27sd/' $(CASE_RELEASE_DIR)/rtl/rrc_taps_pkg.sv
	@! cmp -s rtl/rrc_taps_pkg.sv $(CASE_RELEASE_DIR)/rtl/rrc_taps_pkg.sv || \
	  { echo "case release-rtl: the edit no longer changes rtl/rrc_taps_pkg.sv"; exit 1; }
	@$(MAKE) -s --no-print-directory release-rtl RELEASE_RTL_DIR=$(CASE_RELEASE_DIR) \
	  > $(CASE_RELEASE_DIR)/check.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,release-rtl,release RTL check,2,$(CASE_RELEASE_DIR)/check.log,'rrc_taps_pkg.sv: FAILED')

# The release RTL check on a copy of rtl/ whose top defaults to six lanes
# when no define is given
CASE_RELEASE_DEFAULT_DIR = $(CASES_DIR)/release_rtl_default

case-release-rtl-default:
	@rm -rf $(CASE_RELEASE_DEFAULT_DIR)
	@mkdir -p $(CASE_RELEASE_DEFAULT_DIR)
	@cp -r rtl $(CASE_RELEASE_DEFAULT_DIR)/
	@sed -i 's/`else 5 `endif/`else 6 `endif/' $(CASE_RELEASE_DEFAULT_DIR)/rtl/$(TOP).sv
	@grep -q 'parameter int LANES = .*`else 6 `endif' $(CASE_RELEASE_DEFAULT_DIR)/rtl/$(TOP).sv || \
	  { echo "case release-rtl-default: the edit no longer changes the default of LANES in rtl/$(TOP).sv"; exit 1; }
	@$(MAKE) -s --no-print-directory release-rtl RELEASE_RTL_DIR=$(CASE_RELEASE_DEFAULT_DIR) \
	  > $(CASE_RELEASE_DEFAULT_DIR)/check.log 2>&1 && status=0 || status=$$?; \
	$(call case_verdict,release-rtl-default,release RTL check,2,$(CASE_RELEASE_DEFAULT_DIR)/check.log,'^FAIL rtl/$(TOP).sv without WITTENOOM_LANES is not the top of release $(RELEASE_RTL)')

# The reset assertion check asked for 20 ns of slack, which no path within
# one cycle can have
case-reset-assertion:
	@$(call case_inputs,reset-assertion,$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).ss_100C_1v60.spef)
	@mkdir -p $(CASES_DIR)
	@$(call reset_check_session,ss_100C_1v60,$(CASES_DIR)/reset_assertion.log,RESET_CHECK_MARGIN=20) && status=0 || status=$$?; \
	$(call case_verdict,reset-assertion,reset assertion check,1,$(CASES_DIR)/reset_assertion.log,'^FAIL timing u_reset_core_dp setup')

# A DAC register file flop that samples a cleared flop without the mask,
# through an XOR with its own output, so that neither value of that output
# blocks the reset
case-reset-leak:
	@$(call case_inputs,reset-leak,$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).ss_100C_1v60.spef)
	@mkdir -p $(CASES_DIR)
	@$(call reset_check_session,ss_100C_1v60,$(CASES_DIR)/reset_leak.log,RESET_CHECK_EDIT=$(CASE_INPUTS)/reset_leak.tcl) && status=0 || status=$$?; \
	$(call case_verdict,reset-leak,reset assertion check,1,$(CASES_DIR)/reset_leak.log,'^FAIL leak   u_reset_dac_dp: ' 'seen_underflow\[0\]')
