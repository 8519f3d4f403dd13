# Slice top flow

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_BUILD := $(SLICE_ROOT)/build/slice
SLICE_ORFS = $(abspath $(SLICE_BUILD))/orfs
SLICE_NETLIST = $(SLICE_ORFS)/results/asap7/slice/base/1_2_yosys.v

# Cluster views
# Every stage takes the views of the routed cluster. Planning views written
# from the cluster's global routing (cluster-plan-views) let the slice start
# while the cluster is routed, but their clock insertion at SS came out 31
# ps above the routed cluster's, and a slice tree balanced to them missed
# setup by 21.4 ps across the spine on the final views (slice-signoff-3).
# They can still be given for an early trial, as CLUSTER_PLAN_LEF,
# CLUSTER_PLAN_SLOW_LIB and CLUSTER_PLAN_FAST_LIB; the stages after routing,
# the GDS and sign-off always take the routed cluster's views, whose pins and
# obstructions must then equal the planning abstract's.
CLUSTER_LEF ?= $(SLICE_ROOT)/build/cluster/pea_cluster.lef
CLUSTER_SLOW_LIB ?= $(SLICE_ROOT)/build/cluster/pea_cluster_slow.lib
CLUSTER_FAST_LIB ?= $(SLICE_ROOT)/build/cluster/pea_cluster_fast.lib
CLUSTER_GDS ?= $(SLICE_ROOT)/build/cluster/final.gds
CLUSTER_PLAN_LEF ?= $(CLUSTER_LEF)
CLUSTER_PLAN_SLOW_LIB ?= $(CLUSTER_SLOW_LIB)
CLUSTER_PLAN_FAST_LIB ?= $(CLUSTER_FAST_LIB)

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
  CLUSTER_SLOW_LIB=$(CLUSTER_SLOW_LIB) CLUSTER_FAST_LIB=$(CLUSTER_FAST_LIB) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -threads 4 -exit
SLICE_PLAN_STAGE = $(subst CLUSTER_LEF=$(CLUSTER_LEF) CLUSTER_SLOW_LIB=$(CLUSTER_SLOW_LIB) CLUSTER_FAST_LIB=$(CLUSTER_FAST_LIB),\
  CLUSTER_LEF=$(CLUSTER_PLAN_LEF) CLUSTER_SLOW_LIB=$(CLUSTER_PLAN_SLOW_LIB) CLUSTER_FAST_LIB=$(CLUSTER_PLAN_FAST_LIB),$(SLICE_STAGE))

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-stitch slice-cts slice-groute slice-route slice-holdfix slice-postroute slice-final slice-gds

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-pdn: $(SLICE_BUILD)/pdn.odb
slice-scan: $(SLICE_BUILD)/scan.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-stitch: $(SLICE_BUILD)/stitch.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-groute: $(SLICE_BUILD)/groute.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-holdfix: $(SLICE_BUILD)/holdfix.odb
slice-postroute: $(SLICE_BUILD)/swaps.txt
slice-final: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds

SLICE_SYNTH_INPUTS = $(wildcard $(SLICE_ROOT)/rtl/*.sv) $(SLICE_ROOT)/flow/slice/config.mk \
  $(SLICE_ROOT)/flow/slice/canonicalize.tcl \
  $(SLICE_ROOT)/flow/scripts/synth.tcl $(SLICE_ROOT)/flow/scripts/reset_enable_map.v

$(SLICE_BUILD)/synth.v: $(SLICE_SYNTH_INPUTS)
	mkdir -p $(SLICE_BUILD)
	rm -f $(SLICE_NETLIST)
	$(SLICE_SYNTH) $(SLICE_NETLIST)
	cp $(SLICE_NETLIST) $@

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/synth.v $(SLICE_ROOT)/flow/slice/floorplan.tcl $(CLUSTER_PLAN_LEF)
	$(SLICE_PLAN_STAGE) -log $(SLICE_BUILD)/floorplan.log $(SLICE_ROOT)/flow/slice/floorplan.tcl

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/floorplan.odb $(SLICE_ROOT)/flow/slice/pdn.tcl
	$(SLICE_PLAN_STAGE) -log $(SLICE_BUILD)/pdn.log $(SLICE_ROOT)/flow/slice/pdn.tcl

$(SLICE_BUILD)/scan.odb: $(SLICE_BUILD)/pdn.odb $(SLICE_ROOT)/flow/slice/scan.tcl
	$(SLICE_PLAN_STAGE) -log $(SLICE_BUILD)/scan.log $(SLICE_ROOT)/flow/slice/scan.tcl

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/scan.odb $(SLICE_ROOT)/flow/slice/place.tcl $(SLICE_ROOT)/flow/slice/provision.tcl \
  $(SLICE_ROOT)/constraints/slice_func.sdc $(CLUSTER_PLAN_SLOW_LIB)
	$(SLICE_PLAN_STAGE) -log $(SLICE_BUILD)/place.log $(SLICE_ROOT)/flow/slice/place.tcl

$(SLICE_BUILD)/stitch.odb: $(SLICE_BUILD)/place.odb $(SLICE_ROOT)/flow/slice/stitch.tcl $(SLICE_ROOT)/rtl/pea_pkg.sv
	$(SLICE_PLAN_STAGE) -log $(SLICE_BUILD)/stitch.log $(SLICE_ROOT)/flow/slice/stitch.tcl

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/stitch.odb $(SLICE_ROOT)/flow/slice/cts.tcl $(SLICE_ROOT)/flow/slice/corners.tcl \
  $(addprefix $(SLICE_ROOT)/flow/slice/,estimate.tcl layer_rc.tcl clock_rc.tcl merge_spef.py provision.tcl) \
  $(SLICE_ROOT)/constraints/slice_func.sdc $(CLUSTER_PLAN_SLOW_LIB) $(CLUSTER_PLAN_FAST_LIB)
	$(SLICE_PLAN_STAGE) -log $(SLICE_BUILD)/cts.log $(SLICE_ROOT)/flow/slice/cts.tcl

$(SLICE_BUILD)/groute.odb: $(SLICE_BUILD)/cts.odb $(SLICE_ROOT)/flow/slice/groute.tcl \
  $(addprefix $(SLICE_ROOT)/flow/slice/,estimate.tcl layer_rc.tcl clock_rc.tcl merge_spef.py shift_hold.tcl shift_corners.tcl provision.tcl) \
  $(SLICE_ROOT)/constraints/slice_shift.sdc
	$(SLICE_PLAN_STAGE) -log $(SLICE_BUILD)/groute.log $(SLICE_ROOT)/flow/slice/groute.tcl

# Detailed routing and the hold stage run on 12 threads, so that they repeat
# exactly; the runs recorded from the rebuild on the routed cluster's views
# used this count, the earlier ones 8.
SLICE_ROUTE_THREADS ?= 12

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/groute.odb $(SLICE_ROOT)/flow/slice/route.tcl
	$(subst -threads 4,-threads $(SLICE_ROUTE_THREADS),$(SLICE_PLAN_STAGE)) -log $(SLICE_BUILD)/route.log $(SLICE_ROOT)/flow/slice/route.tcl

# Repair hold after routing
# The endpoints come from a check with extracted parasitics, and the delay
# buffers go in, and are routed, in a session of their own.
# Check that the routed cluster's abstract equals the planning one
# The slice was routed against the planning abstract, so its pins and
# obstructions must not move.
$(SLICE_BUILD)/abstract_match.txt: $(CLUSTER_PLAN_LEF) $(CLUSTER_LEF)
	mkdir -p $(SLICE_BUILD)
	diff <(sed -n '/^MACRO/,$$p' $(CLUSTER_PLAN_LEF)) <(sed -n '/^MACRO/,$$p' $(CLUSTER_LEF)) > $@ \
	  || (echo "the routed cluster's abstract differs from the planning abstract"; head -20 $@; false)

$(SLICE_BUILD)/hold_endpoints.txt: $(SLICE_BUILD)/route.odb $(SLICE_ROOT)/flow/slice/holdlist.tcl \
  $(SLICE_ROOT)/flow/slice/corners.tcl $(SLICE_ROOT)/constraints/slice_func.sdc \
  $(SLICE_BUILD)/abstract_match.txt $(CLUSTER_SLOW_LIB) $(CLUSTER_FAST_LIB)
	$(SLICE_STAGE) -log $(SLICE_BUILD)/holdlist.log $(SLICE_ROOT)/flow/slice/holdlist.tcl

# The spine registers' branches are balanced unless SLICE_SPINE_BALANCE=0
# (see cts.tcl), and the repairs keep the ECO provision at the grant
# endpoints only with SLICE_ECO_PROVISION=1 (see provision.tcl). Late port
# register branches are moved earlier with SLICE_PORT_BALANCE=1, which
# follows SLICE_ECO_PROVISION unless given (see cts.tcl).
SLICE_SPINE_BALANCE ?= 1
SLICE_ECO_PROVISION ?= 0
SLICE_PORT_BALANCE ?= $(SLICE_ECO_PROVISION)
export SLICE_SPINE_BALANCE SLICE_ECO_PROVISION SLICE_PORT_BALANCE

# The delay buffers go in by default; with SLICE_HOLD_ECO=0 the stage
# passes the routed database on (see holdfix.tcl).
SLICE_HOLD_ECO ?= 1
export SLICE_HOLD_ECO

# Run a stage that routes changed nets again
# When the router stops on a pin without access point (DRT-1231), the stage
# runs again with that pin's cell's nets freed as well (reroute.tcl), up to
# three runs in all. Each failed run's log is kept as STAGE.log.RUN.
define slice_reroute_stage
	rm -f $(SLICE_BUILD)/access_$(1).txt $(SLICE_BUILD)/$(1).log.*
	for run in 1 2 3; do \
	  if $(subst -threads 4,-threads $(SLICE_ROUTE_THREADS),$(SLICE_STAGE)) -log $(SLICE_BUILD)/$(1).log $(SLICE_ROOT)/flow/slice/$(1).tcl; then exit 0; fi; \
	  cp $(SLICE_BUILD)/$(1).log $(SLICE_BUILD)/$(1).log.$$run; \
	  $(SLICE_ROOT)/flow/slice/access_pins.sh $(SLICE_BUILD)/$(1).log >> $(SLICE_BUILD)/access_$(1).txt || exit 1; \
	done; \
	echo "$(1): the router still found pins without access point after three runs"; exit 1
endef

$(SLICE_BUILD)/holdfix.odb: $(SLICE_BUILD)/hold_endpoints.txt $(SLICE_ROOT)/flow/slice/holdfix.tcl \
  $(SLICE_ROOT)/flow/slice/reroute.tcl $(SLICE_ROOT)/flow/slice/access_pins.sh
	$(call slice_reroute_stage,holdfix)

# Repair setup after routing by threshold-voltage swaps and a few resizes
# The swaps are listed for the final stage, which makes them on the routed
# database and routes the nets around each resized cell again.
$(SLICE_BUILD)/swaps.txt: $(SLICE_BUILD)/holdfix.odb $(SLICE_ROOT)/flow/slice/postroute.tcl $(SLICE_ROOT)/flow/slice/provision.tcl \
  $(SLICE_ROOT)/flow/slice/corners.tcl $(SLICE_ROOT)/constraints/slice_func.sdc
	$(SLICE_STAGE) -log $(SLICE_BUILD)/postroute.log $(SLICE_ROOT)/flow/slice/postroute.tcl

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/holdfix.odb $(SLICE_BUILD)/swaps.txt $(SLICE_ROOT)/flow/slice/final.tcl $(SLICE_ROOT)/flow/slice/final_check.tcl \
  $(SLICE_ROOT)/flow/slice/final_guard.tcl $(SLICE_ROOT)/flow/slice/corners.tcl $(SLICE_ROOT)/flow/slice/shift_corners.tcl \
  $(SLICE_ROOT)/constraints/slice_func.sdc $(SLICE_ROOT)/constraints/slice_shift.sdc \
  $(SLICE_ROOT)/flow/slice/reroute.tcl $(SLICE_ROOT)/flow/slice/access_pins.sh
	$(call slice_reroute_stage,final)

# The final stage writes the netlist, DEF and parasitics with the database
$(addprefix $(SLICE_BUILD)/,final.v final.def final_slow.spef final_fast.spef): $(SLICE_BUILD)/final.odb ;

# Stream the GDS
# KLayout reads the DEF with the platform's layer map and takes each cell's
# layout from the kit's GDS and the cluster's, so cells stay instances. The
# staging banks have no layout and stay empty. The LEF paths in the
# technology file count from the DEF's folder.
SLICE_PLATFORM = $(FLOW_HOME)/platforms/asap7
SLICE_LEFS = $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(SLICE_PLATFORM)/lef/fakeram_256x128.lef $(CLUSTER_LEF)
SLICE_GDS_INPUTS = $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(CLUSTER_GDS)

$(SLICE_BUILD)/klayout.lyt: $(SLICE_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/klayout.lyt $(CLUSTER_GDS)
	cd $(SLICE_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pea_slice \
	  -rd in_def=final.def -rd in_files="$(SLICE_GDS_INPUTS)" -rd seal_file="" \
	  -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || (tail -20 gds.log; false)

# Full sign-off run of the slice
.PHONY: slice-signoff
slice-signoff: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds
	cd $(SLICE_ROOT) && signoff run signoff/slice.toml --out build/slice_signoff $(SIGNOFF_ARGS)
