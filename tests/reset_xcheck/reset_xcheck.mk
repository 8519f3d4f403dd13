# Four-state reset check

RESET_XCHECK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: reset-xcheck

# Options go in RESET_XCHECK_ARGS, for example --out DIR
reset-xcheck:
	$(RESET_XCHECK_DIR)/run.sh $(RESET_XCHECK_ARGS)
