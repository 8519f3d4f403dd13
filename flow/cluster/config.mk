# Cluster partition synthesis

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = pea_cluster
export DESIGN_NICKNAME = cluster
export NUM_CORES = 4

# Sources, as listed for sign-off
CLUSTER_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/cluster.json))
export VERILOG_FILES = $(CLUSTER_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/cluster_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Private memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Library at the slow corner
# LVT comes first, so flops and clock buffers are LVT. Synthesis maps to LVT
# and RVT only, and SLVT is loaded for timing repair after placement, so that
# only cells on failing paths become SLVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock adder map (FAx1, HAxp5) is slow at this size, so adders are left
# to ABC, which maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Hierarchy
# Every module stays, so each element keeps its own names for the floorplan.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Leaf clock gates
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_CLOCK_GATE = ICGx2_ASAP7_75t_$(PRIMARY_VT_TAG) ENA:CLK:GCLK
export SYNTH_CLOCK_GATE_TEST_PIN = SE
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4
