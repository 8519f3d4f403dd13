# Baudette-PEA slice

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_OUT := $(ROOT)/build/signoff-ci

.PHONY: all ci function early check-floorplan clean signoff checks

all: cluster-gds cluster-views slice-gds views

include flow/cluster.mk
include flow/slice.mk
include flow/eco.mk
include flow/views.mk
include tests/reset_xcheck/reset_xcheck.mk
include scripts/checks.mk
include tests/checks.mk

# Testbench, coverage and mutants through the sign-off tool
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: function-cluster function-slice early-cluster early-slice

function: function-cluster function-slice

function-cluster:
	signoff run signoff/cluster.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/cluster-function

function-slice:
	signoff run signoff/slice.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/slice-function

# Constraints and taps of each level before routing
early: early-cluster early-slice

early-cluster: cluster-place
	signoff run signoff/cluster.toml --early build/cluster/place.odb --out $(SIGNOFF_OUT)/cluster-early

early-slice: slice-synth
	signoff run signoff/slice.toml --early build/slice/synth.v --out $(SIGNOFF_OUT)/slice-early

# Floorplan and scan targets of the placed cluster
check-floorplan: cluster-place
	$(MAKE) cluster-check

ci: function reset-xcheck reset-xcheck-eco cluster-ci early check-floorplan

# Sign-off of every level and the project's own checks
# Each sign-off run builds what it judges first. The checks read the signed-off
# layouts, so they run after the sign-off runs. SIGNOFF_ARGS=--record renews
# runs/signoff.csv from a release run.
CHECKS := reset-xcheck reset-xcheck-eco flat-timing clock-skew vt-share check-outline scan-shift idle-power gate-idle

checks: $(CHECKS)

SIGNOFF_ARGS ?=
export SIGNOFF_ARGS

# The slice's and the ECO's sign-off read the cluster's, so they start after
# it. The cluster's sign-off runs beside the builds.
signoff:
	$(MAKE) cluster-signoff slice-gds eco-gds views
	$(MAKE) slice-signoff eco-signoff
	$(MAKE) -k checks

clean:
	rm -rf build/cluster build/slice build/signoff-ci
