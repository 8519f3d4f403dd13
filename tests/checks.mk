# Scan shift and idle power checks

CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: scan-shift idle-power

# Options go in SCAN_SHIFT_ARGS and IDLE_POWER_ARGS, for example --bad-input
scan-shift:
	python3 $(CHECKS_DIR)/scan_shift/scan_shift.py $(SCAN_SHIFT_ARGS)

idle-power:
	python3 $(CHECKS_DIR)/idle_power/idle_power.py $(IDLE_POWER_ARGS)
