# Gated clock activity in quiet windows of the testbench's idle run

CLOCK_ACTIVITY_DIR = $(CHECKS_DIR)/clock_activity
CLOCK_ACTIVITY = THREADS=$(THREADS) $(PYTHON) scripts/clock_activity.py

.PHONY: clock-activity clock-activity-selftest

clock-activity:
	$(CLOCK_ACTIVITY) $(CLOCK_ACTIVITY_DIR)/run

# The check must reject a copy in which the start record's gate is always enabled.
clock-activity-selftest:
	@mkdir -p $(CLOCK_ACTIVITY_DIR)
	@if $(CLOCK_ACTIVITY) $(CLOCK_ACTIVITY_DIR)/selftest --stuck-record > $(CLOCK_ACTIVITY_DIR)/selftest.log 2>&1; then \
	  echo "clock-activity-selftest: the copy with the stuck enable passed"; exit 1; fi
	@grep -q '^MISS u_upsample.u_gate_record: ' $(CLOCK_ACTIVITY_DIR)/selftest.log \
	  && tail -n 1 $(CLOCK_ACTIVITY_DIR)/selftest.log | grep -q '^clock-activity: FAIL' \
	  || { cat $(CLOCK_ACTIVITY_DIR)/selftest.log; echo "clock-activity-selftest: the stuck gate was not reported"; exit 1; }
	@grep -E '^(MISS|clock-activity)' $(CLOCK_ACTIVITY_DIR)/selftest.log
	@echo "clock-activity-selftest: copy with the stuck enable rejected"
