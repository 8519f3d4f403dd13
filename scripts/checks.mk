# Project checks: flat timing, SLVT share and outline

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks

# Inputs
# The default judges the final layouts. CHECKS_STAGE=place (or cts, route)
# judges the flow's database of that stage instead, with estimated
# parasitics in the flat timing.
CHECKS_STAGE ?= final
CHECKS_CLUSTER_DB ?= $(CHECKS_ROOT)/build/cluster/$(CHECKS_STAGE).odb
CHECKS_SLICE_DB ?= $(CHECKS_ROOT)/build/slice/$(CHECKS_STAGE).odb
CHECKS_CLUSTER_SIGNOFF ?= $(CHECKS_ROOT)/build/cluster_signoff
CHECKS_SLICE_SIGNOFF ?= $(CHECKS_ROOT)/build/slice_signoff

# Options
# FLAT_TIMING_ARGS takes the runner's options (run.py --help), for example
# --skew 50. OUTLINE_ENV can set CHANNEL_LIMIT and JUMPER_LIMIT in um and
# UTILISATION_BAND as "low high" in percent, VT_SHARE_ENV can set SLVT_LIMIT
# in percent.
FLAT_TIMING_ARGS ?=
OUTLINE_ENV ?=
VT_SHARE_ENV ?=

# Run a check script in OpenROAD
# A crash or a missing tool prints no verdict of its own, so the recipe adds
# one.
CHECKS_OPENROAD = timeout 1800 openroad -no_splash -no_init -threads 1 -exit

.PHONY: flat-timing vt-share check-outline
flat-timing vt-share check-outline: SHELL := /bin/bash

flat-timing:
	mkdir -p $(CHECKS_BUILD)
	cd $(CHECKS_ROOT) && set -o pipefail && \
	  python3 scripts/flat_timing/run.py --stage $(CHECKS_STAGE) \
	    --slice-db $(CHECKS_SLICE_DB) --cluster-db $(CHECKS_CLUSTER_DB) \
	    --slice-dir $(CHECKS_SLICE_SIGNOFF) --cluster-dir $(CHECKS_CLUSTER_SIGNOFF) \
	    --out $(CHECKS_BUILD)/flat_timing $(FLAT_TIMING_ARGS) 2>&1 | tee $(CHECKS_BUILD)/flat_timing.log \
	  || { echo "FAIL flat-timing: see $(CHECKS_BUILD)/flat_timing.log"; exit 1; }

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
