# Four-state reset check

RESET_XCHECK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: reset-xcheck reset-xcheck-eco

# Options go in RESET_XCHECK_ARGS, for example --out DIR
reset-xcheck:
	$(RESET_XCHECK_DIR)/run.sh $(RESET_XCHECK_ARGS)

# The same check on the ECO revision's sources (the RTL with the ECO patch)
reset-xcheck-eco: eco-rtl
	$(RESET_XCHECK_DIR)/run.sh --rtl $(ECO_RTL_DIR) $(RESET_XCHECK_ARGS)
