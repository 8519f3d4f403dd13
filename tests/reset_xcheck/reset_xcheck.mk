# Four-state reset check

RESET_XCHECK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: reset-xcheck

reset-xcheck:
	$(RESET_XCHECK_DIR)/run.sh
