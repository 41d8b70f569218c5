# Wittenoom-MOD build targets
#
# Tool command lines live in tools/tools.mk and the layout stages in
# flow/flow.mk. Every generated file goes under build/.

SHELL := /bin/bash
.DEFAULT_GOAL := all
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk
include tests/scan/scan.mk
include tests/cases/cases.mk
include tests/five_carriers/five_carriers.mk
include tests/eight_carriers/eight_carriers.mk
include tests/directed/directed.mk

SIGNOFF_CONFIG := signoff/$(CONFIG_NAME).toml
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(",".join(a.lstrip("+").split()) for a in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
LANES_SWEEP := 3 4 5 6 7 8

.PHONY: own-checks all test xprop sim slice-rate swap-gap density lanes release-rtl release-rtl-manifest synth synth-lanes netlist-def equiv equiv-routed equiv-run proof-second-last floorplan place cts route final views views-check signoff early placed-slack check-tools print-early design-files power-sources ci clean

all: synth

# Simulation: every run of the bench, as design.json lists them
sim:
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$${run//,/ +} +period_ns=$(PERIOD_NS)"; \
	  if $(call sim_run,$$run,$$args) && tail -n 1 $(SIM_DIR)/$$run.log | grep -q '^BENCH PASS'; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run ($(SIM_DIR)/$$run.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# The shaper's slice rate inside the design, beside every bench run. The
# check binds into rrc_shaper, which the sign-off bench may not do.
SLICE_RATE_RTL ?= rtl/files.f
SLICE_RATE_DIR ?= $(BUILD_DIR)/slice_rate
slice-rate:
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$${run//,/ +} +period_ns=$(PERIOD_NS)"; \
	  if $(call slice_rate_run,$(SLICE_RATE_RTL),$(SLICE_RATE_DIR),$$run,$$args) \
	    && tail -n 1 $(SLICE_RATE_DIR)/$$run.log | grep -q '^BENCH PASS'; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run ($(SLICE_RATE_DIR)/$$run.log)"; grep -m 1 '^BENCH FAIL' $(SLICE_RATE_DIR)/$$run.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# Swap gap of the shaper at the slice boundaries where the next slice was
# already waiting, with the check bound in beside the bench's workload run
# and, at 133 MHz, the five-carrier run, or in the eight-lane derivative
# the eight-carrier run. The bench's throughput window also counts the
# cycles in which the shaper waits for ring room.
SWAP_GAP_RTL ?= rtl/files.f
SWAP_GAP_DIR ?= $(BUILD_DIR)/swap_gap
SWAP_GAP_RUNS := workload $(if $(filter 133,$(GRADE)),five_carriers) $(if $(filter l8,$(GRADE)),eight_carriers)
swap-gap:
	@failed=0; \
	for run in $(SWAP_GAP_RUNS); do \
	  log=$(SWAP_GAP_DIR)/$$run.log; \
	  if [ $$run = workload ]; then \
	    $(call swap_gap_run,$(SWAP_GAP_RTL),$(SWAP_GAP_DIR),$$run,+test=workload +period_ns=$(PERIOD_NS)) && status=0 || status=$$?; \
	  elif [ $$run = eight_carriers ]; then \
	    $(call swap_gap_eight_run,$(SWAP_GAP_RTL),$(SWAP_GAP_DIR),$$run,+period_ns=$(PERIOD_NS) +ratio=9) && status=0 || status=$$?; \
	  else \
	    $(call swap_gap_five_run,$(SWAP_GAP_RTL),$(SWAP_GAP_DIR),$$run,+period_ns=$(PERIOD_NS)) && status=0 || status=$$?; \
	  fi; \
	  grep -E '^(SWAP|BENCH FAIL)' $$log || true; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SWAP PASS' $$log; then \
	    echo "pass swap gap, $$run at $(PERIOD_NS) ns"; \
	  else \
	    echo "FAIL swap gap, $$run at $(PERIOD_NS) ns ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# Metal density of the final GDS by the kit's density deck (KLayout)
DENSITY_GDS ?= $(BUILD_DIR)/pnr/final.gds
DENSITY_DIR ?= $(BUILD_DIR)/density
density:
	python3 flow/density_check.py --gds $(DENSITY_GDS) --top $(TOP) --out $(DENSITY_DIR)

# LANES: the smallest and the full size run, ten lanes must not elaborate
lanes:
	@for lanes in 3 8; do \
	  $(call lanes_run,$$lanes) || { echo "FAIL LANES=$$lanes ($(SIM_DIR)/lanes/lanes_$$lanes.log)"; exit 1; }; \
	  grep -q '^LANES PASS' $(SIM_DIR)/lanes/lanes_$$lanes.log || { echo "FAIL LANES=$$lanes"; exit 1; }; \
	  echo "pass LANES=$$lanes"; \
	done
	@if $(call lanes_elab,10); then \
	  echo "FAIL LANES=10 elaborated"; exit 1; \
	else \
	  grep -q 'LANES must be 3 to 8' $(SIM_DIR)/lanes/elab_10.log || { echo "FAIL LANES=10 refused for another reason"; exit 1; }; \
	  echo "pass LANES=10 refused"; \
	fi
	@if $(call lanes_lint,10); then \
	  echo "FAIL LANES=10 passed lint"; exit 1; \
	else \
	  grep -q 'LANES must be 3 to 8' $(SIM_DIR)/lanes/lint_10.log || { echo "FAIL LANES=10 linted out for another reason"; exit 1; }; \
	  echo "pass LANES=10 refused by lint"; \
	fi

# Synthesis at full size
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): rtl/files.f $(shell cat rtl/files.f 2>/dev/null) $(FUNC_SDC) constraints/*.sdc tools/synth.tcl
	$(call synth_run,$(LANES),$(SYNTH_DIR))
	echo 'source $(CURDIR)/$(FUNC_SDC)' > $(SYNTH_SDC)
	cat $(SYNTH_DIR)/results.txt $(SYNTH_DIR)/clock_slack.txt

# One synthesis for each LANES value, to size the block
synth-lanes:
	$(MAKE) -j 3 $(addprefix synth-lanes-,$(LANES_SWEEP))

synth-lanes-%:
	$(call synth_run,$*,$(SYNTH_DIR)/lanes_$*)

# The crossing and structure checks of sign-off can run on this:
# signoff run signoff/wittenoom_mod.toml --only crossings -D layout=build/synth/netlist
netlist-def: $(SYNTH_NETLIST)
	$(netlist_def_run)

equiv: $(SYNTH_NETLIST)
	$(equiv_ref)
	$(equiv_job)
	$(equiv_run)
	tail -n 5 $(EQUIV_DIR)/check.log

# The routed netlist, scan held off, against the RTL
equiv-routed: $(BUILD_DIR)/pnr/final.v
	python3 flow/strip_ports.py $< $(BUILD_DIR)/pnr/equiv.v scan_out
	$(MAKE) --no-print-directory equiv-run $(equiv_routed_vars)

equiv-run:
	$(equiv_ref)
	$(equiv_job)
	$(equiv_run)
	tail -n 5 $(EQUIV_DIR)/check.log

# Every configuration builds from the RTL frozen at release 1.5: every file
# of rtl/ and no other must match the manifest. The top may differ only
# where the eight-lane derivative's define reaches, so it is held by its
# tokens, preprocessed without defines, and those must be the release's.
# RELEASE_RTL_DIR points the check at another copy.
RELEASE_RTL := 1.5
RELEASE_RTL_COMMIT := 26eb5e0
RELEASE_RTL_MANIFEST := tests/release/rtl_$(RELEASE_RTL).sha256
RELEASE_RTL_TOP := rtl/$(TOP).sv
RELEASE_RTL_DIR ?= .

# $(call release_rtl_tokens,FILE) is the SHA-256 of the file's tokens, one
# a line, as the open preprocessor leaves them without defines
release_rtl_tokens = verilator -E -P $(1) | python3 $(CURDIR)/tests/release/sv_tokens.py | sha256sum | cut -d' ' -f1

release-rtl:
	@cd $(RELEASE_RTL_DIR) && grep -v -e '^#' -e '^tokens ' $(CURDIR)/$(RELEASE_RTL_MANIFEST) | sha256sum --check --strict --quiet
	@listed=$$(grep -v '^#' $(RELEASE_RTL_MANIFEST) | awk '{print $$NF}' | sort); \
	present=$$(cd $(RELEASE_RTL_DIR) && ls rtl/* | sort); \
	test "$$listed" = "$$present" || { echo "FAIL rtl/ holds other files than release $(RELEASE_RTL)"; exit 1; }
	@wanted=$$(awk '$$1 == "tokens" && $$3 == "$(RELEASE_RTL_TOP)" {print $$2}' $(RELEASE_RTL_MANIFEST)); \
	test -n "$$wanted" || { echo "FAIL $(RELEASE_RTL_MANIFEST) holds no token hash for $(RELEASE_RTL_TOP)"; exit 1; }; \
	seen=$$($(call release_rtl_tokens,$(RELEASE_RTL_DIR)/$(RELEASE_RTL_TOP))) || \
	  { echo "FAIL $(RELEASE_RTL_TOP) could not be preprocessed"; exit 1; }; \
	test "$$seen" = "$$wanted" || \
	  { echo "FAIL $(RELEASE_RTL_TOP) without WITTENOOM_LANES is not the top of release $(RELEASE_RTL): its preprocessed tokens differ"; exit 1; }
	@echo "release-rtl: rtl/ is the RTL of release $(RELEASE_RTL), the top at its default"

# The release top is preprocessed from a copy outside the work tree
release-rtl-manifest:
	@scratch=$$(mktemp -d); \
	echo "# SHA-256 of rtl/ at $(RELEASE_RTL_COMMIT), the RTL of release $(RELEASE_RTL); written by make release-rtl-manifest" > $$scratch/manifest; \
	echo "# The top's line holds the SHA-256 of its tokens, preprocessed without defines" >> $$scratch/manifest; \
	for file in $$(git ls-tree --name-only $(RELEASE_RTL_COMMIT) rtl/ | sort); do \
	  git show $(RELEASE_RTL_COMMIT):$$file > $$scratch/$$(basename $$file); \
	  if [ $$file = $(RELEASE_RTL_TOP) ]; then \
	    hash=$$($(call release_rtl_tokens,$$scratch/$$(basename $$file))); \
	    printf "tokens %s  %s\n" "$$hash" "$$file" >> $$scratch/manifest; \
	  else \
	    hash=$$(sha256sum < $$scratch/$$(basename $$file) | cut -d' ' -f1); \
	    printf "%s  %s\n" "$$hash" "$$file" >> $$scratch/manifest; \
	  fi; \
	done; \
	grep -q '^tokens ' $$scratch/manifest; \
	mv $$scratch/manifest $(RELEASE_RTL_MANIFEST); \
	rm -rf $$scratch

# Mutant 110 of the sign-off draw (second_last loaded on the inverted
# condition) survives the bench because no output can tell it: an
# induction over the shaper's slice sequencing proves it
PROOF_SOURCE ?= tests/formal/second_last.sv
PROOF_LOG ?= build/formal/second_last.log
proof-second-last:
	mkdir -p $(dir $(PROOF_LOG))
	yosys -q -l $(PROOF_LOG) -p "read_slang $(PROOF_SOURCE) --top seq_miter; prep -top seq_miter; \
	  async2sync; dffunmap; sat -tempinduct -prove differ 0 -set-init-zero -maxsteps 8 seq_miter" > /dev/null
	grep -q 'Induction step proven: SUCCESS' $(PROOF_LOG)
	@echo "second_last: the inverted load condition is proved equivalent"

# Layout stages, from flow/flow.mk
-include flow/flow.mk

floorplan: $(SYNTH_NETLIST) pnr-floorplan
place: $(SYNTH_NETLIST) pnr-place

cts route final views: $(SYNTH_NETLIST)
	$(MAKE) -f flow/flow.mk pnr-$@

# Sign-off
# The whole sign-off: the layout rebuilt to GDS and views, the sign-off
# command, then the project's own checks of what the command does not
# measure (floorplan, clock trees and skew plan, hand-off views, scan
# shift, four-state reset, slice rate; in the eight-lane derivative the
# trunk budget and the eight-carrier run), the equivalence of the synthesized
# and routed netlists with the RTL, and each own check on its bad input.
# Every part runs, and any failure fails the target. SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(SYNTH_NETLIST)
	$(MAKE) -f flow/flow.mk pnr-final pnr-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Every own check of the grade on its built layout, as make signoff runs
# them after the sign-off command
own-checks:
	status=0; \
	$(MAKE) -f flow/flow.mk pnr-check pnr-clock-check-routed views-check || status=1; \
	$(MAKE) -f flow/flow.mk clock-leaves || status=1; \
	$(MAKE) -f flow/flow.mk pnr-reset-assertion || status=1; \
	$(if $(filter l8,$(GRADE)),$(MAKE) -f flow/flow.mk trunk-budget || status=1;) \
	$(MAKE) density || status=1; \
	$(MAKE) scan SCAN_LAYOUT=$(BUILD_DIR)/pnr SCAN_STAGE=13_finish || status=1; \
	$(MAKE) release-rtl || status=1; \
	$(if $(filter 133,$(GRADE)),$(MAKE) five-carriers || status=1;) \
	$(if $(filter l8,$(GRADE)),$(MAKE) eight-carriers || status=1;) \
	$(MAKE) xprop || status=1; \
	$(MAKE) directed || status=1; \
	$(MAKE) slice-rate || status=1; \
	$(MAKE) swap-gap || status=1; \
	$(MAKE) equiv || status=1; \
	$(MAKE) equiv-routed || status=1; \
	$(MAKE) cases || status=1; \
	exit $$status

EARLY_INPUT ?= $(firstword $(wildcard $(BUILD_DIR)/pnr/placed.def) $(SYNTH_NETLIST))
early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

print-early:
	@echo $(EARLY_INPUT)

# Worst slack of a placed layout, ideal clocks, one mode
MODE ?= func
SLACK_REPORT ?= build/ci/slack.txt
placed-slack:
	$(placed_slack_run)

check-tools:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "missing $$tool"; exit 1; }; done

# design.json takes its file lists from rtl/files.f and tb/files.f; the
# macro models come from the sign-off configuration instead
design-files:
	python3 -c 'import json; \
	read = lambda name: [line.strip() for line in open(name) if line.strip() and not line.startswith("//")]; \
	design = json.load(open("design.json")); \
	design["files"] = read("rtl/files.f"); \
	design["bench"]["files"] = [name for name in read("tb/files.f") if not name.startswith("tb/models/")]; \
	open("design.json", "w").write(json.dumps(design, indent=2) + "\n")'

# Power feed points for sign-off: the ends of the met5 straps, which are
# the block's supply pins in the layout's DEF
POWER_DEF ?= $(BUILD_DIR)/pnr/5_pdn.def
define power_sources_script
import re
text = open("$(POWER_DEF)").read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pins = text[text.index("\nPINS"):text.index("END PINS")].split("\n    - ")[1:]
lines = []
for net in ("VDD", "VSS"):
    points = []
    for pin in pins:
        if re.match(r"\S+ \+ NET %s " % net, pin):
            points += re.findall(r"LAYER met5 .*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", pin, re.S)
    points = [f'["met5", {int(x) / unit:g}, {int(y) / unit:g}]' for x, y in points]
    lines.append(f"sources.{net} = [")
    lines += ["  " + ", ".join(points[i:i + 4]) + "," for i in range(0, len(points), 4)]
    lines.append("]")
config = open("$(SIGNOFF_CONFIG)").read()
begin = config.index("# power sources begin\n") + len("# power sources begin\n")
end = config.index("# power sources end")
open("$(SIGNOFF_CONFIG)", "w").write(config[:begin] + "\n".join(lines) + "\n" + config[end:])
endef
export power_sources_script

power-sources:
	python3 -c "$$power_sources_script"

# Four-state check: no control output unknown after reset
xprop:
	$(call xprop_run,$(BUILD_DIR)/xprop/xprop.log) || true
	grep -E '^XPROP' $(BUILD_DIR)/xprop/xprop.log
	grep -q '^XPROP PASS' $(BUILD_DIR)/xprop/xprop.log

# The project's test command: sign-off's source checks with coverage, the
# bench runs and the LANES test
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff-test
	$(MAKE) release-rtl
	$(if $(filter 133,$(GRADE)),$(MAKE) five-carriers)
	$(if $(filter l8,$(GRADE)),$(MAKE) eight-carriers)
	$(MAKE) sim
	$(MAKE) directed
	$(MAKE) slice-rate
	$(MAKE) swap-gap
	$(MAKE) lanes
	$(MAKE) xprop
	$(MAKE) proof-second-last

ci:
	bash .ci/run

clean:
	rm -rf $(SYNTH_DIR) $(SIM_DIR)

# Integration notes
# Outline and pin table of the routed block, the insertion delay of each
# tree at the three corners from the hand-off parasitics, and sign-off's
# drop analysis with the notch edge left unfed
INTEGRATION_DIR ?= $(BUILD_DIR)/integration
INTEGRATION_LAYOUT ?= $(BUILD_DIR)/pnr/final
INTEGRATION_VIEWS ?= $(BUILD_DIR)/pnr/handoff
INSERTION_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: integration-tables integration-insertion ir-notch-unfed power-eight-carriers gds-compare

integration-tables:
	python3 flow/pin_table.py $(INTEGRATION_LAYOUT).def --out doc/integration_pins$(if $(filter l8,$(GRADE)),_l8).inc

integration-insertion:
	mkdir -p $(INTEGRATION_DIR)
	for corner in $(INSERTION_CORNERS); do \
	  INSERTION_CORNER=$$corner INSERTION_NETLIST=$(INTEGRATION_VIEWS)/$(TOP).v \
	  INSERTION_SPEF=$(INTEGRATION_VIEWS)/$(TOP).$$corner.spef INSERTION_SDC=$(PNR_SDC) \
	  INSERTION_SRAM_VIEWS=$(dir $(INTEGRATION_VIEWS))views $(PNR_RUN) flow/clock_insertion.tcl \
	    > $(INTEGRATION_DIR)/insertion_$$corner.log 2>&1 \
	    || { tail -5 $(INTEGRATION_DIR)/insertion_$$corner.log; exit 1; }; \
	  grep '^insertion' $(INTEGRATION_DIR)/insertion_$$corner.log; \
	done

ir-notch-unfed:
	mkdir -p $(INTEGRATION_DIR)/notch_unfed
	python3 flow/notch_unfed.py --config $(SIGNOFF_CONFIG) --def $(INTEGRATION_LAYOUT).def \
	  --out $(INTEGRATION_DIR)/notch_unfed/$(TOP).toml
	signoff run $(INTEGRATION_DIR)/notch_unfed/$(TOP).toml --only ir -j 4 -D layout=$(INTEGRATION_LAYOUT) \
	  --out $(INTEGRATION_DIR)/ir_unfed

# Power and static drop at tt on the eight-carrier run's activity, in the
# eight-lane derivative: a copy of the sign-off configuration whose power
# workload is that run's full-load window, since the locked workload's
# power window plays three carriers. The power check takes its workload
# from the design file's bench, so the copy's design file names the
# eight-carrier bench in its place.
EIGHT_POWER_DIR := $(INTEGRATION_DIR)/eight_carriers
define eight_power_script
import json, re, sys
config = open("$(SIGNOFF_CONFIG)").read()
pattern = r'^workload = .*\nfrom_ns = .*\nto_ns = .*\n'
if len(re.findall(pattern, config, re.M)) != 1:
    sys.exit("power-eight-carriers: no workload window in $(SIGNOFF_CONFIG)")
config = re.sub(pattern, 'workload = "ratio=9"\nfrom_ns = "eight_start_ns"\nto_ns = "eight_end_ns"\n', config, flags=re.M)
design_line = r'^design = "design_l8\.json"$$'
if len(re.findall(design_line, config, re.M)) != 1:
    sys.exit("power-eight-carriers: no design file line in $(SIGNOFF_CONFIG)")
config = re.sub(design_line, 'design = "$(EIGHT_POWER_DIR)/design.json"', config, flags=re.M)
extra = re.search(r'^\[\[extra_bench\]\]\ntop = "eight_carriers_tb"\nfiles = (\[.*\])\n', config, re.M)
if not extra:
    sys.exit("power-eight-carriers: no eight-carrier bench in $(SIGNOFF_CONFIG)")
config = config[:extra.start()] + config[extra.end():].split("\n", 1)[1]
design = json.load(open("design_l8.json"))
design["bench"] = {"top": "eight_carriers_tb", "files": json.loads(extra.group(1)), "inc": [], "data": [],
                   "seconds": 40, "plusargs": ["+ratio=9"]}
json.dump(design, open("$(EIGHT_POWER_DIR)/design.json", "w"), indent=2)
open("$(EIGHT_POWER_DIR)/$(CONFIG_NAME).toml", "w").write(config)
endef
export eight_power_script

power-eight-carriers:
	@test "$(GRADE)" = l8 || { echo "power-eight-carriers: eight lanes are only in GRADE=l8"; exit 1; }
	mkdir -p $(EIGHT_POWER_DIR)
	python3 -c "$$eight_power_script"
	signoff run $(EIGHT_POWER_DIR)/$(CONFIG_NAME).toml --only power,ir -j 4 --out $(EIGHT_POWER_DIR)/signoff

# The final GDS against a reference build's (GDS_REFERENCE), record by
# record with the dates left out, for a release rebuilt elsewhere
GDS_REFERENCE ?=
gds-compare:
	@test -n "$(GDS_REFERENCE)" || { echo "gds-compare: set GDS_REFERENCE to the reference GDS"; exit 1; }
	python3 flow/gds_compare.py $(GDS_REFERENCE) $(BUILD_DIR)/pnr/final.gds
