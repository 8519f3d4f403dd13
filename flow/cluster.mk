# Cluster partition flow

CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CLUSTER_BUILD := $(CLUSTER_ROOT)/build/cluster
CLUSTER_FLOW := $(CLUSTER_ROOT)/flow/cluster
CLUSTER_THREADS ?= 4

# Synthesis in ORFS
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, and SLVT is kept for timing repair.
CLUSTER_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CLUSTER_FLOW)/config.mk WORK_HOME=$(CLUSTER_BUILD)/orfs \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL'
CLUSTER_RESULTS = $(CLUSTER_BUILD)/orfs/results/asap7/cluster/base

# Take the sources and Liberty lists from ORFS, once
-include $(CLUSTER_BUILD)/files.mk
$(CLUSTER_BUILD)/files.mk: $(CLUSTER_FLOW)/config.mk $(CLUSTER_ROOT)/designs/cluster.json
	mkdir -p $(CLUSTER_BUILD)
	$(CLUSTER_ORFS) print-VERILOG_FILES print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
	  print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  print-GDS_FILES | sed 's/^\([A-Z_]*\):/CLUSTER_\1 =/' > $@

CLUSTER_SYNTH_INPUTS = $(CLUSTER_VERILOG_FILES) \
  $(CLUSTER_ROOT)/designs/cluster.json $(CLUSTER_FLOW)/config.mk $(CLUSTER_ROOT)/flow/scripts/synth.tcl \
  $(CLUSTER_ROOT)/flow/scripts/reset_enable_map.v $(CLUSTER_ROOT)/constraints/cluster_func.sdc

$(CLUSTER_BUILD)/synth.odb: $(CLUSTER_SYNTH_INPUTS)
	mkdir -p $(CLUSTER_BUILD)
	$(CLUSTER_ORFS) clean_synth
	$(CLUSTER_ORFS) synth
	cp $(CLUSTER_RESULTS)/1_2_yosys.v $(CLUSTER_BUILD)/synth.v
	cp $(CLUSTER_RESULTS)/1_synth.odb $@

# Own stages in OpenROAD
# Each stage reads the database before it and writes its own. Pictures are
# drawn without a display.
CLUSTER_CORNER = slow
CLUSTER_OPENROAD = cd $(CLUSTER_ROOT) && \
  CLUSTER_BUILD=$(CLUSTER_BUILD) CLUSTER_CORNER="$(CLUSTER_CORNER)" QT_QPA_PLATFORM=offscreen \
  CLUSTER_SLOW_LIBS="$(CLUSTER_WC_NLDM_LIB_FILES) $(CLUSTER_ADDITIONAL_LIBS)" \
  CLUSTER_FAST_LIBS="$(CLUSTER_BC_NLDM_LIB_FILES) $(CLUSTER_ADDITIONAL_LIBS)" \
  CLUSTER_TYPICAL_LIBS="$(CLUSTER_TC_NLDM_LIB_FILES) $(CLUSTER_ADDITIONAL_LIBS)" \
  openroad -exit -no_splash -threads $(CLUSTER_THREADS)

$(CLUSTER_BUILD)/floorplan.odb: $(CLUSTER_BUILD)/synth.odb $(CLUSTER_FLOW)/floorplan.tcl
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/floorplan.log $(CLUSTER_FLOW)/floorplan.tcl

$(CLUSTER_BUILD)/pdn.odb: $(CLUSTER_BUILD)/floorplan.odb $(CLUSTER_FLOW)/pdn.tcl
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/pdn.log $(CLUSTER_FLOW)/pdn.tcl

$(CLUSTER_BUILD)/scan.odb: $(CLUSTER_BUILD)/pdn.odb $(CLUSTER_FLOW)/scan.tcl
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/scan.log $(CLUSTER_FLOW)/scan.tcl

$(CLUSTER_BUILD)/place.odb: $(CLUSTER_BUILD)/scan.odb $(CLUSTER_FLOW)/place.tcl $(CLUSTER_ROOT)/constraints/cluster_func.sdc
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/place.log $(CLUSTER_FLOW)/place.tcl

# Scan stitching, clock tree and repair
$(CLUSTER_BUILD)/stitch.odb: $(CLUSTER_BUILD)/place.odb $(CLUSTER_FLOW)/stitch.tcl $(CLUSTER_FLOW)/chains.tcl
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/stitch.log $(CLUSTER_FLOW)/stitch.tcl

# These stages load the slow and the fast corner together.
# Each setting below is private, because make would otherwise pass it on to
# every stage that it builds on the way.
$(addprefix $(CLUSTER_BUILD)/,cts.odb repair.odb sramclk.odb grt.odb holdswaps.txt final.odb): private CLUSTER_CORNER = slow fast

$(CLUSTER_BUILD)/cts.odb: $(CLUSTER_BUILD)/stitch.odb $(CLUSTER_FLOW)/cts.tcl \
  $(CLUSTER_ROOT)/constraints/cluster_func.sdc
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/cts.log $(CLUSTER_FLOW)/cts.tcl

$(CLUSTER_BUILD)/repair.odb: $(CLUSTER_BUILD)/cts.odb $(CLUSTER_FLOW)/repair.tcl $(CLUSTER_FLOW)/timing.tcl \
  $(CLUSTER_ROOT)/constraints/cluster_func.sdc
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/repair.log $(CLUSTER_FLOW)/repair.tcl

# SRAM clocks on the global route's parasitics
$(CLUSTER_BUILD)/sramclk.odb: $(CLUSTER_BUILD)/repair.odb $(CLUSTER_FLOW)/sramclk.tcl $(CLUSTER_FLOW)/sram_clock.tcl \
  $(CLUSTER_FLOW)/timing.tcl $(CLUSTER_ROOT)/constraints/cluster_func.sdc
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/sramclk.log $(CLUSTER_FLOW)/sramclk.tcl

# Routing
# Detailed routing runs on 8 threads.
$(CLUSTER_BUILD)/grt.odb: $(CLUSTER_BUILD)/sramclk.odb $(CLUSTER_FLOW)/sram_clock.tcl $(CLUSTER_FLOW)/grt.tcl $(CLUSTER_FLOW)/timing.tcl \
  $(CLUSTER_ROOT)/constraints/cluster_func.sdc
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/grt.log $(CLUSTER_FLOW)/grt.tcl

$(CLUSTER_BUILD)/route.odb: private CLUSTER_THREADS = 8
$(CLUSTER_BUILD)/route.odb: $(CLUSTER_BUILD)/grt.odb $(CLUSTER_FLOW)/route.tcl
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/route.log $(CLUSTER_FLOW)/route.tcl

# Threshold-voltage repair with extracted parasitics
# The swaps are listed for the final stage, which makes them on the routed
# database.
$(CLUSTER_BUILD)/swaps.txt: $(CLUSTER_BUILD)/route.odb $(CLUSTER_FLOW)/postroute.tcl \
  $(CLUSTER_ROOT)/constraints/cluster_func.sdc $(CLUSTER_FLOW)/setup.tcl
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/postroute.log $(CLUSTER_FLOW)/postroute.tcl

# Hold repair by threshold voltage on the same parasitics
$(CLUSTER_BUILD)/holdswaps.txt: $(CLUSTER_BUILD)/route.odb $(CLUSTER_BUILD)/swaps.txt $(CLUSTER_FLOW)/holdswap.tcl \
  $(CLUSTER_ROOT)/constraints/cluster_func.sdc $(CLUSTER_FLOW)/setup.tcl
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/holdswap.log $(CLUSTER_FLOW)/holdswap.tcl

# Fill, netlist, parasitics and chain record
$(CLUSTER_BUILD)/final.odb: $(CLUSTER_BUILD)/route.odb $(CLUSTER_BUILD)/swaps.txt $(CLUSTER_BUILD)/holdswaps.txt $(CLUSTER_FLOW)/final.tcl \
  $(CLUSTER_FLOW)/chains.tcl $(CLUSTER_ROOT)/constraints/cluster_func.sdc
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/final.log $(CLUSTER_FLOW)/final.tcl

$(addprefix $(CLUSTER_BUILD)/,final.def final.v final.spef scan_chains.txt): $(CLUSTER_BUILD)/final.odb ;

$(addprefix $(CLUSTER_BUILD)/,floorplan.odb pdn.odb scan.odb place.odb stitch.odb cts.odb repair.odb \
  sramclk.odb grt.odb route.odb final.odb): $(CLUSTER_FLOW)/setup.tcl

# Stream the GDS
# KLayout finds the LEFs from the DEF's folder, so the technology file is
# written there. The SRAMs have no layout and stay empty cells.
$(CLUSTER_BUILD)/klayout.lyt: $(CLUSTER_BUILD)/files.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
	  --lef-files $(CLUSTER_TECH_LEF) $(CLUSTER_SC_LEF) $(CLUSTER_ADDITIONAL_LEFS) \
	  --reference-dir $(CLUSTER_BUILD)

$(CLUSTER_BUILD)/final.gds: $(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.def $(CLUSTER_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pea_cluster \
	  -rd in_def=$(CLUSTER_BUILD)/final.def -rd in_files="$(CLUSTER_GDS_FILES)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(CLUSTER_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CLUSTER_BUILD)/gds.log 2>&1 || (tail $(CLUSTER_BUILD)/gds.log; exit 1)

# Abstract and timing views, one corner a session
# With several corners loaded, every view would get the slow clock-to-output.
$(CLUSTER_BUILD)/pea_cluster_%.lib: private CLUSTER_CORNER = $*
$(CLUSTER_BUILD)/pea_cluster_%.lib: $(CLUSTER_BUILD)/final.odb $(CLUSTER_FLOW)/views.tcl $(CLUSTER_FLOW)/view_ocv.tcl \
  $(CLUSTER_ROOT)/constraints/cluster_func.sdc
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/views_$*.log $(CLUSTER_FLOW)/views.tcl

$(CLUSTER_BUILD)/pea_cluster.lef: $(CLUSTER_BUILD)/pea_cluster_slow.lib

# Planning views from global routing, one corner a session
# The slice is placed, clocked and routed on these while the cluster is
# routed. Its stages after routing take the views of the routed block.
$(CLUSTER_BUILD)/plan/pea_cluster_%.lib: private CLUSTER_CORNER = $*
$(CLUSTER_BUILD)/plan/pea_cluster_%.lib: $(CLUSTER_BUILD)/grt.odb $(CLUSTER_FLOW)/plan_views.tcl $(CLUSTER_FLOW)/view_ocv.tcl \
  $(CLUSTER_ROOT)/constraints/cluster_func.sdc
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/plan_views_$*.log $(CLUSTER_FLOW)/plan_views.tcl

$(CLUSTER_BUILD)/plan/pea_cluster.lef: $(CLUSTER_BUILD)/plan/pea_cluster_slow.lib

.PHONY: cluster-synth cluster-floorplan cluster-pdn cluster-scan cluster-place cluster-stitch cluster-cts \
  cluster-repair cluster-sramclk cluster-grt cluster-route cluster-postroute cluster-final cluster-gds cluster-views \
  cluster-plan-views
cluster-synth: $(CLUSTER_BUILD)/synth.odb
cluster-floorplan: $(CLUSTER_BUILD)/floorplan.odb
cluster-pdn: $(CLUSTER_BUILD)/pdn.odb
cluster-scan: $(CLUSTER_BUILD)/scan.odb
cluster-place: $(CLUSTER_BUILD)/place.odb
cluster-stitch: $(CLUSTER_BUILD)/stitch.odb
cluster-cts: $(CLUSTER_BUILD)/cts.odb
cluster-repair: $(CLUSTER_BUILD)/repair.odb
cluster-sramclk: $(CLUSTER_BUILD)/sramclk.odb
cluster-grt: $(CLUSTER_BUILD)/grt.odb
cluster-route: $(CLUSTER_BUILD)/route.odb
cluster-postroute: $(CLUSTER_BUILD)/swaps.txt
cluster-final: $(CLUSTER_BUILD)/final.odb
cluster-gds: $(CLUSTER_BUILD)/final.gds
cluster-plan-views: $(CLUSTER_BUILD)/plan/pea_cluster.lef \
  $(addprefix $(CLUSTER_BUILD)/plan/,pea_cluster_slow.lib pea_cluster_fast.lib)
cluster-views: $(CLUSTER_BUILD)/pea_cluster.lef \
  $(addprefix $(CLUSTER_BUILD)/,pea_cluster_slow.lib pea_cluster_fast.lib pea_cluster_typical.lib)

# Checks
# The CI run stops after global placement. It fails on a name in the SDC that
# matches nothing, an unconstrained endpoint, an illegal SRAM or a loose
# supply pin, and then holds the result to the floorplan and scan targets.
.PHONY: cluster-ci cluster-check
cluster-ci: $(CLUSTER_BUILD)/scan.odb
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/ci.log $(CLUSTER_FLOW)/ci.tcl
	cd $(CLUSTER_ROOT) && CHECK_DB=$(CLUSTER_BUILD)/ci.odb \
	  openroad -exit -no_splash -threads $(CLUSTER_THREADS) scripts/check_floorplan.tcl

cluster-check: $(CLUSTER_BUILD)/place.odb
	cd $(CLUSTER_ROOT) && CHECK_DB=$(CLUSTER_BUILD)/place.odb \
	  openroad -exit -no_splash -threads $(CLUSTER_THREADS) scripts/check_floorplan.tcl

# Sign-off of the routed block
.PHONY: cluster-signoff
cluster-signoff: $(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.gds
	cd $(CLUSTER_ROOT) && signoff run signoff/cluster.toml --out build/cluster_signoff $(SIGNOFF_ARGS)
