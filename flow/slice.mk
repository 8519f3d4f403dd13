# Slice top flow

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_BUILD := $(SLICE_ROOT)/build/slice
SLICE_ORFS = $(abspath $(SLICE_BUILD))/orfs
SLICE_NETLIST = $(SLICE_ORFS)/results/asap7/slice/base/1_2_yosys.v

# Cluster views
CLUSTER_LEF ?= $(SLICE_ROOT)/build/cluster/pea_cluster.lef
CLUSTER_SLOW_LIB ?= $(SLICE_ROOT)/build/cluster/pea_cluster_slow.lib

# Run synthesis in ORFS
# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# addition goes on the command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SLICE_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_ROOT)/flow/slice/config.mk WORK_HOME=$(SLICE_ORFS) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"

# Run a stage of our own in OpenROAD
# Pictures are drawn without a display.
SLICE_STAGE = cd $(SLICE_ROOT) && SLICE_BUILD=$(SLICE_BUILD) CLUSTER_LEF=$(CLUSTER_LEF) \
  CLUSTER_SLOW_LIB=$(CLUSTER_SLOW_LIB) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -threads 4 -exit

.PHONY: slice-synth slice-floorplan slice-pdn slice-place

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-pdn: $(SLICE_BUILD)/pdn.odb
slice-place: $(SLICE_BUILD)/place.odb

SLICE_SYNTH_INPUTS = $(wildcard $(SLICE_ROOT)/rtl/*.sv) $(SLICE_ROOT)/flow/slice/config.mk \
  $(SLICE_ROOT)/flow/slice/canonicalize.tcl \
  $(SLICE_ROOT)/flow/scripts/synth.tcl $(SLICE_ROOT)/flow/scripts/reset_enable_map.v

$(SLICE_BUILD)/synth.v: $(SLICE_SYNTH_INPUTS)
	mkdir -p $(SLICE_BUILD)
	rm -f $(SLICE_NETLIST)
	$(SLICE_SYNTH) $(SLICE_NETLIST)
	cp $(SLICE_NETLIST) $@

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/synth.v $(SLICE_ROOT)/flow/slice/floorplan.tcl $(CLUSTER_LEF)
	$(SLICE_STAGE) -log $(SLICE_BUILD)/floorplan.log $(SLICE_ROOT)/flow/slice/floorplan.tcl

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/floorplan.odb $(SLICE_ROOT)/flow/slice/pdn.tcl
	$(SLICE_STAGE) -log $(SLICE_BUILD)/pdn.log $(SLICE_ROOT)/flow/slice/pdn.tcl

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/pdn.odb $(SLICE_ROOT)/flow/slice/place.tcl \
  $(SLICE_ROOT)/constraints/slice_func.sdc $(CLUSTER_SLOW_LIB)
	$(SLICE_STAGE) -log $(SLICE_BUILD)/place.log $(SLICE_ROOT)/flow/slice/place.tcl
