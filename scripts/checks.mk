# Project checks: flat timing, clock skew, SLVT share and outline

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks

# Inputs
# The default judges the final layouts. CHECKS_STAGE=place (or cts, route)
# judges the flow's database of that stage instead, with estimated
# parasitics in the flat timing.
CHECKS_STAGE ?= final
CHECKS_CLUSTER_DB ?= $(CHECKS_ROOT)/build/cluster/$(CHECKS_STAGE).odb
CHECKS_SLICE_DB ?= $(CHECKS_ROOT)/build/slice/$(CHECKS_STAGE).odb
CHECKS_CLUSTER_SIGNOFF ?= $(CHECKS_ROOT)/build/cluster_signoff
CHECKS_SLICE_SIGNOFF ?= $(CHECKS_ROOT)/build/slice_signoff

# Files named one by one
# When set, each takes the place of the file that the sign-off folders give,
# so that another build can be judged without its sign-off run.
CHECKS_SLICE_NETLIST ?=
CHECKS_CLUSTER_NETLIST ?=
CHECKS_SLICE_SPEF_SLOW ?=
CHECKS_SLICE_SPEF_FAST ?=
CHECKS_CLUSTER_SPEF_SLOW ?=
CHECKS_CLUSTER_SPEF_FAST ?=
CHECKS_CLUSTER_LIB_SLOW ?= $(CHECKS_ROOT)/build/cluster/pea_cluster_slow.lib
CHECKS_CLUSTER_LIB_FAST ?= $(CHECKS_ROOT)/build/cluster/pea_cluster_fast.lib
FLAT_TIMING_FILES = $(foreach name,SLICE_NETLIST CLUSTER_NETLIST SLICE_SPEF_SLOW SLICE_SPEF_FAST CLUSTER_SPEF_SLOW \
  CLUSTER_SPEF_FAST,$(if $(CHECKS_$(name)),--$(subst _,-,$(shell echo $(name) | tr A-Z a-z)) $(CHECKS_$(name))))

# Options
# FLAT_TIMING_ARGS takes the runner's options (run.py --help), for example
# --skew 50. OUTLINE_ENV can set CHANNEL_LIMIT and JUMPER_LIMIT in um and
# UTILISATION_BAND as "low high" in percent, VT_SHARE_ENV can set SLVT_LIMIT
# in percent.
FLAT_TIMING_ARGS ?=
OUTLINE_ENV ?=
VT_SHARE_ENV ?=

# Clock skew limit
# Each cluster's registers and each top register on a cluster's spine pins
# must lie within this many ps of the top's mean register arrival, the port
# register skew of the specification's X-net and spine budgets.
SKEW_LIMIT ?= 30

# Run a check script in OpenROAD
# A crash or a missing tool prints no verdict of its own, so the recipe adds
# one.
CHECKS_OPENROAD = timeout 1800 openroad -no_splash -no_init -threads 1 -exit

.PHONY: flat-timing clock-skew vt-share check-outline
flat-timing clock-skew vt-share check-outline: SHELL := /bin/bash

flat-timing:
	mkdir -p $(CHECKS_BUILD)
	cd $(CHECKS_ROOT) && set -o pipefail && \
	  python3 scripts/flat_timing/run.py --stage $(CHECKS_STAGE) \
	    --slice-db $(CHECKS_SLICE_DB) --cluster-db $(CHECKS_CLUSTER_DB) \
	    --slice-dir $(CHECKS_SLICE_SIGNOFF) --cluster-dir $(CHECKS_CLUSTER_SIGNOFF) \
	    $(FLAT_TIMING_FILES) --out $(CHECKS_BUILD)/flat_timing $(FLAT_TIMING_ARGS) 2>&1 | tee $(CHECKS_BUILD)/flat_timing.log \
	  || { echo "FAIL flat-timing: see $(CHECKS_BUILD)/flat_timing.log"; exit 1; }

# Judge the clock skew at both corners
# Each corner runs in a session of its own. A session that stops before its
# last line has no verdict, which fails.
SKEW_SPEF_slow = $(or $(CHECKS_SLICE_SPEF_SLOW),$(CHECKS_SLICE_SIGNOFF)/parasitics/SS.spef)
SKEW_SPEF_fast = $(or $(CHECKS_SLICE_SPEF_FAST),$(CHECKS_SLICE_SIGNOFF)/parasitics/FF.spef)
SKEW_LIB_slow = $(CHECKS_CLUSTER_LIB_SLOW)
SKEW_LIB_fast = $(CHECKS_CLUSTER_LIB_FAST)

clock-skew:
	mkdir -p $(CHECKS_BUILD)
	cd $(CHECKS_ROOT) && failed=0 && \
	$(foreach corner,slow fast, \
	  SKEW_CORNER=$(corner) SKEW_LIMIT=$(SKEW_LIMIT) SKEW_SDC=constraints/slice_func.sdc \
	    SKEW_SLICE_DB=$(CHECKS_SLICE_DB) SKEW_SLICE_SPEF=$(SKEW_SPEF_$(corner)) SKEW_CLUSTER_LIB=$(SKEW_LIB_$(corner)) \
	    $(CHECKS_OPENROAD) scripts/clock_skew.tcl > $(CHECKS_BUILD)/clock_skew_$(corner).log 2>&1; \
	  grep '^clock-skew:' $(CHECKS_BUILD)/clock_skew_$(corner).log; \
	  grep -q '^clock-skew: $(corner) done, 0 of' $(CHECKS_BUILD)/clock_skew_$(corner).log || failed=1; ) \
	if [ $$failed = 0 ]; then echo "PASS clock-skew: within $(SKEW_LIMIT) ps of the mean at both corners"; \
	else echo "FAIL clock-skew: see $(CHECKS_BUILD)/clock_skew_slow.log and clock_skew_fast.log"; exit 1; fi

vt-share:
	mkdir -p $(CHECKS_BUILD)
	cd $(CHECKS_ROOT) && set -o pipefail && \
	  CLUSTER_DB=$(CHECKS_CLUSTER_DB) SLICE_DB=$(CHECKS_SLICE_DB) $(VT_SHARE_ENV) \
	  $(CHECKS_OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS_BUILD)/vt_share.log \
	  || { echo "FAIL vt-share: see $(CHECKS_BUILD)/vt_share.log"; exit 1; }

check-outline:
	mkdir -p $(CHECKS_BUILD)
	cd $(CHECKS_ROOT) && set -o pipefail && \
	  CLUSTER_DB=$(CHECKS_CLUSTER_DB) SLICE_DB=$(CHECKS_SLICE_DB) CHECK_STAGE=$(CHECKS_STAGE) $(OUTLINE_ENV) \
	  $(CHECKS_OPENROAD) scripts/check_outline.tcl 2>&1 | tee $(CHECKS_BUILD)/check_outline.log \
	  || { echo "FAIL check-outline: see $(CHECKS_BUILD)/check_outline.log"; exit 1; }
