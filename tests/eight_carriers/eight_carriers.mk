# Eight carriers from one START at LANES = 8, with the ring fill monitor bound in

EIGHT_CARRIERS_DIR ?= $(BUILD_DIR)/eight_carriers

.PHONY: eight-carriers case-eight-carriers-r8

# At R = 9 and the grade's core period: the full-load run, then the restart
# run. Eight lanes exist only in the l8 grade, so the others refuse the run
# rather than invent a configuration.
eight-carriers:
	@if [ "$(GRADE)" != l8 ]; then echo "FAIL eight carriers: the eight-lane run belongs to GRADE=l8"; exit 1; fi
	@log=$(EIGHT_CARRIERS_DIR)/ratio_9.log; \
	$(call eight_carriers_run,$(EIGHT_CARRIERS_DIR),ratio_9,+period_ns=$(PERIOD_NS) +ratio=9) && status=0 || status=$$?; \
	grep -E '^(RING|FIGURE|BENCH FAIL)' $$log || true; \
	if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q '^BENCH PASS'; then \
	  echo "pass eight carriers at R = 9, $(PERIOD_NS) ns"; \
	else \
	  echo "FAIL eight carriers at R = 9, $(PERIOD_NS) ns ($$log)"; exit 1; \
	fi
	@log=$(EIGHT_CARRIERS_DIR)/restart_9.log; \
	$(call eight_carriers_run,$(EIGHT_CARRIERS_DIR),restart_9,+period_ns=$(PERIOD_NS) +ratio=9 +test=restart) && status=0 || status=$$?; \
	grep -E '^(BENCH carrier [0-9]+ overflow|CHECK epoch [0-9]+:|FIGURE|BENCH FAIL)' $$log || true; \
	if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q '^BENCH PASS'; then \
	  echo "pass eight carriers restarted at R = 9, $(PERIOD_NS) ns"; \
	else \
	  echo "FAIL eight carriers restarted at R = 9, $(PERIOD_NS) ns ($$log)"; exit 1; \
	fi

# The same run at R = 8 and 10 ns, where eight lanes ask for 102.4
# Msample/s against the shaper's 97 and the bench must fail on underflow
case-eight-carriers-r8:
	@$(call eight_carriers_run,$(EIGHT_CARRIERS_DIR),ratio_8,+period_ns=10 +ratio=8) && status=0 || status=$$?; \
	$(call case_verdict,eight-carriers-r8,eight-carrier bench,1,$(EIGHT_CARRIERS_DIR)/ratio_8.log,'^BENCH FAIL underflow on lane')
