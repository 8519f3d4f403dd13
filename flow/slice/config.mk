# Slice top synthesis

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = pea_slice
export DESIGN_NICKNAME = slice
export NUM_CORES = 4

# Sources
# The clusters are hard macros here, so pea_cluster stays a black box and
# only the units of the top are elaborated.
SLICE_RTL ?= $(PROJECT_ROOT)/rtl/pea_pkg.sv \
  $(filter-out %/pea_pkg.sv, $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = pea_cluster
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/slice/canonicalize.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/slice_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Staging banks
# The front end resolves every module in the sources, the cluster's too, so
# it also needs the view of the cluster's private memory.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Library at the slow corner, as for the cluster
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Mapping, as for the cluster
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Hierarchy
# Everything below the top is flattened. Instance names keep their unit's
# prefix, which the floorplan uses to find the units.
export SYNTH_HIERARCHICAL = 0

# Leaf clock gates
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_CLOCK_GATE = ICGx2_ASAP7_75t_$(PRIMARY_VT_TAG) ENA:CLK:GCLK
export SYNTH_CLOCK_GATE_TEST_PIN = SE
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4
