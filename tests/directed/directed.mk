# Directed runs at the block's ports, one bench each, from make test

DIRECTED_DIR ?= $(BUILD_DIR)/directed
DIRECTED_TESTS :=
DIRECTED_TESTS += stop_active
DIRECTED_TESTS += enable_ack
DIRECTED_TESTS += awaiting_start
DIRECTED_TESTS += reenable_idle
DIRECTED_TESTS += reset_crossing
DIRECTED_TESTS += lane_pointer
DIRECTED_TESTS += lane_hold
DIRECTED_TESTS += lane_gate

.PHONY: directed

# A run passes when the simulator exits 0 and its last line is TEST PASS
directed:
	@failed=0; \
	for test in $(DIRECTED_TESTS); do \
	  log=$(DIRECTED_DIR)/$$test.log; \
	  $(call directed_run,$(DIRECTED_DIR),$${test},+period_ns=$(PERIOD_NS)) && status=0 || status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q '^TEST PASS'; then \
	    echo "pass $$test"; \
	  else \
	    echo "FAIL $$test ($$log)"; grep -m 3 '^TEST FAIL' $$log || tail -n 3 $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
