# Hand-off views of every level and revision

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS := $(VIEWS_ROOT)/build/views
VIEW_CORNERS := slow typical fast

.PHONY: views views-cluster views-slice views-slice_eco

views: views-cluster views-slice views-slice_eco

# Collect the cluster's views
# Extraction has one set of rules in ASAP7, so each corner's SPEF carries the
# same RC.
views-cluster: cluster-gds cluster-views
	mkdir -p $(VIEWS)/cluster
	cp build/cluster/final.gds $(VIEWS)/cluster/pea_cluster.gds
	cp build/cluster/final.v $(VIEWS)/cluster/pea_cluster.v
	cp build/cluster/pea_cluster.lef $(VIEWS)/cluster/
	for corner in $(VIEW_CORNERS); do \
	  cp build/cluster/pea_cluster_$$corner.lib build/cluster/pea_cluster_$$corner.spef $(VIEWS)/cluster/; \
	done
	cp constraints/cluster_func.sdc constraints/cluster_shift.sdc $(VIEWS)/cluster/

# Write and collect the views of a slice revision
# $(1) is the revision, $(2) its build folder, $(3) the target of its GDS.
define slice_views
$(VIEWS)/$(1)/pea_slice_%.lib: $(3) $(VIEWS_ROOT)/flow/slice/views.tcl $(VIEWS_ROOT)/flow/cluster/view_ocv.tcl
	cd $(VIEWS_ROOT) && SLICE_BUILD=$(2) SLICE_VIEWS=$(VIEWS)/$(1) SLICE_VIEW_CORNER=$$* \
	  CLUSTER_VIEW_LIB=$(VIEWS_ROOT)/build/cluster/pea_cluster_$$*.lib QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads 4 -exit -log $(VIEWS)/$(1)/views_$$*.log $(VIEWS_ROOT)/flow/slice/views.tcl

views-$(1): $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/pea_slice_$(corner).lib) cluster-views
	cp $(2)/final.gds $(VIEWS)/$(1)/pea_slice.gds
	cp $(2)/final.v $(VIEWS)/$(1)/pea_slice.v
	for corner in $(VIEW_CORNERS); do cp $(2)/final_slow.spef $(VIEWS)/$(1)/pea_slice_$$$$corner.spef; done
	cp constraints/slice_func.sdc constraints/slice_shift.sdc $(VIEWS)/$(1)/
endef

$(eval $(call slice_views,slice,$(VIEWS_ROOT)/build/slice,$(VIEWS_ROOT)/build/slice/final.gds))
$(eval $(call slice_views,slice_eco,$(VIEWS_ROOT)/build/slice_eco,$(VIEWS_ROOT)/build/slice_eco/final.gds))
