# Scan shift, idle power and idle gate checks

CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: scan-shift idle-power gate-idle

# Options go in SCAN_SHIFT_ARGS, IDLE_POWER_ARGS and GATE_IDLE_ARGS, for example --bad-input or --out DIR
scan-shift:
	python3 $(CHECKS_DIR)/scan_shift/scan_shift.py $(SCAN_SHIFT_ARGS)

idle-power:
	python3 $(CHECKS_DIR)/idle_power/idle_power.py $(IDLE_POWER_ARGS)

gate-idle:
	python3 $(CHECKS_DIR)/gate_idle/gate_idle.py $(GATE_IDLE_ARGS)
