# Five carriers at R = 4 from one START, with the ring fill monitor bound in

FIVE_CARRIERS_DIR ?= $(BUILD_DIR)/five_carriers

.PHONY: five-carriers case-five-carriers-100

# At the grade's core period
five-carriers:
	@log=$(FIVE_CARRIERS_DIR)/period_$(PERIOD_NS).log; \
	$(call five_carriers_run,$(FIVE_CARRIERS_DIR),period_$(PERIOD_NS),+period_ns=$(PERIOD_NS)) && status=0 || status=$$?; \
	grep -E '^(RING|FIGURE|BENCH FAIL)' $$log || true; \
	if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q '^BENCH PASS'; then \
	  echo "pass five carriers at $(PERIOD_NS) ns"; \
	else \
	  echo "FAIL five carriers at $(PERIOD_NS) ns ($$log)"; exit 1; \
	fi

# The same run at 10 ns, where the shaper cannot keep five R = 4 lanes fed
# and the bench must fail on underflow
case-five-carriers-100:
	@$(call five_carriers_run,$(FIVE_CARRIERS_DIR),period_10,+period_ns=10) && status=0 || status=$$?; \
	$(call case_verdict,five-carriers-100,five-carrier bench,1,$(FIVE_CARRIERS_DIR)/period_10.log,'^BENCH FAIL underflow on lane')
