# Functional ECO of the slice top

# The file takes SLICE_DONT_USE, SLICE_LEFS, SLICE_GDS_INPUTS, SLICE_PLATFORM
# and the cluster views from flow/slice.mk, so it is included after it.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD ?= $(ECO_ROOT)/build/slice_eco
ECO_BASE ?= $(ECO_ROOT)/build/slice/final.odb
ECO_BASE_NETLIST ?= $(dir $(ECO_BASE))final.v
ECO_BASE_DEF ?= $(dir $(ECO_BASE))final.def
ECO_BASE_SPEF_SLOW ?= $(dir $(ECO_BASE))final_slow.spef
ECO_BASE_SPEF_FAST ?= $(dir $(ECO_BASE))final_fast.spef
ECO_LIMIT ?= 250
ECO_PATCH ?= $(ECO_ROOT)/eco/rtl.patch

ECO_RTL_DIR = $(ECO_BUILD)/rtl
ECO_RTL_NAMES = pea_pkg.sv $(filter-out pea_pkg.sv,$(notdir $(wildcard $(ECO_ROOT)/rtl/*.sv)))
ECO_ORFS = $(ECO_BUILD)/orfs
ECO_NETLIST = $(ECO_ORFS)/results/asap7/slice/base/1_2_yosys.v

.PHONY: eco-rtl eco-lint eco-bench eco-synth eco-plan eco eco-gds eco-count eco-count-test eco-signoff

eco-rtl: $(ECO_BUILD)/rtl.stamp
eco-synth: $(ECO_BUILD)/synth.v
eco-plan: $(ECO_BUILD)/plan.tcl
eco: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# Patch a copy of the frozen sources
$(ECO_BUILD)/rtl.stamp: $(wildcard $(ECO_ROOT)/rtl/*.sv) $(ECO_PATCH)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp $(ECO_ROOT)/rtl/*.sv $(ECO_RTL_DIR)/
	patch --no-backup-if-mismatch -s -p1 -d $(ECO_RTL_DIR) < $(ECO_PATCH)
	touch $@

# Lint the patched sources against the frozen ones
# Both runs take the kit cells and macros as shells. The patch passes when it
# adds no warning and no error.
ECO_LINT = verilator --lint-only -Wall --top-module pea_slice $(ECO_ROOT)/eco/lint_cells.sv
ECO_LINT_LIST = grep '^%' | grep -v '^%Error: Exiting due to' | sed -E 's/:[0-9]+:[0-9]+:/:/; s/ +: \.\.\. note:.*//' | sort -u

eco-lint: $(ECO_BUILD)/rtl.stamp
	cd $(ECO_ROOT)/rtl && ($(ECO_LINT) $(ECO_RTL_NAMES) 2>&1 || true) | $(ECO_LINT_LIST) > $(ECO_BUILD)/lint_base.txt
	cd $(ECO_RTL_DIR) && ($(ECO_LINT) $(ECO_RTL_NAMES) 2>&1 || true) | $(ECO_LINT_LIST) > $(ECO_BUILD)/lint_eco.txt
	@echo "eco-lint: $$(wc -l < $(ECO_BUILD)/lint_base.txt) messages in the frozen sources, $$(wc -l < $(ECO_BUILD)/lint_eco.txt) in the patched ones"
	diff -u $(ECO_BUILD)/lint_base.txt $(ECO_BUILD)/lint_eco.txt
	@echo "eco-lint: PASS"

# Patch a copy of the bench with the ECO's tests and model
ECO_TB_PATCH ?= $(ECO_ROOT)/eco/tb.patch

$(ECO_BUILD)/tb.stamp: $(wildcard $(ECO_ROOT)/tb/*.sv) $(ECO_TB_PATCH)
	rm -rf $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)/tb
	cp $(ECO_ROOT)/tb/*.sv $(ECO_BUILD)/tb/
	patch --no-backup-if-mismatch -s -p1 -d $(ECO_BUILD)/tb < $(ECO_TB_PATCH)
	touch $@

# Run the ECO bench on the patched sources
eco-bench: $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/tb.stamp
	cd $(ECO_ROOT) && signoff run signoff/slice_eco.toml --only design,bench --out $(ECO_BUILD)/bench

# Synthesize the patched top with the base settings
# ECO_SYNTH_FLAGS can point a setting at the one that built an older base.
ECO_SYNTH_FLAGS ?=

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/rtl.stamp $(ECO_ROOT)/flow/slice/config.mk \
  $(ECO_ROOT)/flow/slice/canonicalize.tcl $(ECO_ROOT)/flow/scripts/synth.tcl
	rm -f $(ECO_NETLIST)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ECO_ROOT)/flow/slice/config.mk WORK_HOME=$(ECO_ORFS) \
	  SLICE_RTL="$(addprefix $(ECO_RTL_DIR)/,$(ECO_RTL_NAMES))" \
	  DONT_USE_CELLS="$(SLICE_DONT_USE)" $(ECO_SYNTH_FLAGS) $(ECO_NETLIST)
	cp $(ECO_NETLIST) $@

# Work out the patch on the base netlist
# The plan gates the route bits that the allocator sees, copies the cones of
# the new and changed registers from the patched netlist, and proves both on
# random patterns before it writes anything.
$(ECO_BUILD)/plan.tcl: $(ECO_BUILD)/synth.v $(ECO_BASE_NETLIST) $(ECO_ROOT)/eco/plan.py $(ECO_ROOT)/eco/netlist.py
	python3 $(ECO_ROOT)/eco/plan.py --base $(ECO_BASE_NETLIST) --patched $(ECO_BUILD)/synth.v \
	  --lib $(CLUSTER_SLOW_LIB) --lib $(SLICE_PLATFORM)/lib/NLDM/fakeram_256x128.lib --out $@

# Make the change on the routed database
ECO_STAGE = cd $(ECO_ROOT) && ECO_BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) ECO_PLAN=$(ECO_BUILD)/plan.tcl ECO_LEFS="$(SLICE_LEFS)" \
  ECO_BASE_SPEF_SLOW=$(ECO_BASE_SPEF_SLOW) ECO_BASE_SPEF_FAST=$(ECO_BASE_SPEF_FAST) \
  CLUSTER_SLOW_LIB=$(CLUSTER_SLOW_LIB) CLUSTER_FAST_LIB=$(CLUSTER_FAST_LIB) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -threads 4 -exit

$(ECO_BUILD)/groute.odb: $(ECO_BUILD)/plan.tcl $(ECO_BASE) $(ECO_ROOT)/eco/eco.tcl $(ECO_ROOT)/flow/slice/corners.tcl $(ECO_ROOT)/flow/slice/reroute.tcl \
  $(ECO_ROOT)/constraints/slice_func.sdc
	$(ECO_STAGE) -log $(ECO_BUILD)/eco.log $(ECO_ROOT)/eco/eco.tcl

# Route the changed nets with every other wire held
# Held nets become special nets in a scratch database, so the router's passes
# touch only the changed nets, and their wiring and guides are spliced back.
ECO_SCRATCH = $(ECO_BUILD)/scratch
ECO_ROUTE_PASSES ?= 10
ECO_NEW_CELLS = ^(eco_|u_router_stage2\.refusal_count_q|u_axi_slave\.starved_q)

$(ECO_SCRATCH)/held.odb: $(ECO_BUILD)/groute.odb $(ECO_ROOT)/eco/hold_nets.py
	cd $(ECO_SCRATCH) && ECO_LEFS="$(SLICE_LEFS)" ECO_NEW_CELLS='$(ECO_NEW_CELLS)' ECO_ROUTE_DEF=groute.def ECO_HELD_DB=held.odb \
	  openroad -python -no_init -exit $(ECO_ROOT)/eco/hold_nets.py > hold.log 2>&1 || (tail -20 hold.log; false)

$(ECO_SCRATCH)/routed.def: $(ECO_SCRATCH)/held.odb $(ECO_ROOT)/eco/route_held.tcl
	cd $(ECO_ROOT) && ECO_BUILD=$(ECO_BUILD) ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	  openroad -no_init -threads 4 -exit -log $(ECO_SCRATCH)/route_held.log $(ECO_ROOT)/eco/route_held.tcl

$(ECO_SCRATCH)/spliced.def: $(ECO_SCRATCH)/routed.def $(ECO_ROOT)/eco/splice_nets.py
	python3 $(ECO_ROOT)/eco/splice_nets.py $(ECO_SCRATCH)/groute.def $< $@ \
	  --guides $(ECO_SCRATCH)/groute.guide $(ECO_SCRATCH)/routed.guide $(ECO_SCRATCH)/spliced.guide

# Repair the spliced layout with every net ordinary, then fill and extract
# The repair runs on 12 threads, as the slice's detailed routing. When the
# router stops on a pin without an access point (DRT-1231), the stage runs
# again with the wires of every net on that pin's cell freed as well, up to
# three runs, as the slice's stages after routing do.
$(ECO_BUILD)/final.odb: $(ECO_SCRATCH)/spliced.def $(ECO_ROOT)/eco/finish.tcl $(ECO_ROOT)/flow/slice/access_pins.sh
	rm -f $(ECO_BUILD)/access_finish.txt
	export ECO_ACCESS_PINS=$(ECO_BUILD)/access_finish.txt; \
	for run in 1 2 3; do \
	  if $(subst -threads 4,-threads 12,$(ECO_STAGE)) -log $(ECO_BUILD)/finish.log $(ECO_ROOT)/eco/finish.tcl; then exit 0; fi; \
	  cp $(ECO_BUILD)/finish.log $(ECO_BUILD)/finish_$$run.log; \
	  $(ECO_ROOT)/flow/slice/access_pins.sh $(ECO_BUILD)/finish.log >> $(ECO_BUILD)/access_finish.txt || exit 1; \
	done; exit 1

# Stream the GDS as the base does
$(ECO_BUILD)/klayout.lyt: $(SLICE_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $(ECO_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SLICE_LEFS) --reference-dir $(ECO_BUILD)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(ECO_BUILD)/klayout.lyt $(CLUSTER_GDS)
	cd $(ECO_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pea_slice \
	  -rd in_def=final.def -rd in_files="$(SLICE_GDS_INPUTS)" -rd seal_file="" \
	  -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || (tail -20 gds.log; false)

# Count the cells added or moved against the base
eco-count: $(ECO_BUILD)/final.odb
	python3 $(ECO_ROOT)/eco/count_cells.py --limit $(ECO_LIMIT) $(ECO_BASE_DEF) $(ECO_BUILD)/final.def

# Show that the count fails above the limit
eco-count-test:
	python3 $(ECO_ROOT)/eco/test_count_cells.py

# Full sign-off run of the ECO revision
eco-signoff: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/tb.stamp
	cd $(ECO_ROOT) && signoff run signoff/slice_eco.toml --out build/slice_eco_signoff $(SIGNOFF_ARGS)
