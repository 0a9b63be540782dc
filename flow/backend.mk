# Slice back end

SLICE_FINAL = $(FMT_ROOT)/build/fmt_slice/final
SLICE_VIEWS = $(FMT_ROOT)/build/fmt_slice/views

.PHONY: slice-cts slice-grt slice-route slice-setup slice-final slice-final-views slice-signoff slice-routed-picture

slice-cts: slice-place
	@$(call slice_stage,4_1_cts,fmt_slice/cts,3_3_repair.odb)

# Global routing alone, to judge congestion and timing before detailed routing
slice-grt: slice-cts
	@$(call slice_stage,5_1_grt,fmt_slice/global_route,4_1_cts.odb)

slice-route: slice-grt
	@$(call slice_stage,5_2_route,fmt_slice/route,5_1_grt.odb)

# Swap failing setup paths to SLVT on the extracted routing
slice-setup: slice-route
	@$(call slice_stage,5_3_setup,fmt_slice/route_setup,5_2_route.odb)

# Fill, then stream the final DEF next to itself, so that the layer tech file finds the LEFs from there
slice-final: slice-setup
	@$(call slice_stage,6_final,finish,5_3_setup.odb,ROUTED_STAGE=5_3_setup)
	@$(STAGE) $(SLICE_FINAL)/6_final_gds.stamp $(SLICE_FINAL)/6_final.def -- \
	  $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) RESULTS_DIR=$(SLICE_FINAL) do-gds

# Views of the routed slice for the top's back end and sign-off, and for hand-off
# The abstract comes from the placed stage's script, pointed at the final database. Liberty is
# written one corner and one mode a session, on the final parasitics. The ECO slice's views are
# written by the same recipe from its own configuration and final folder (slice-views-of).
VIEWS_CONFIG ?= $(SLICE_CONFIG)
VIEWS_FINAL ?= $(SLICE_FINAL)
VIEWS_DIR ?= $(SLICE_VIEWS)
final_view = $(STAGE) $(VIEWS_DIR)/$(2)_$(1).stamp \
  $(VIEWS_CONFIG) $(SLICE_CONFIG) $(SLICE_SDC) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/fmt_slice/final_views.tcl \
  $(FLOW_DIR)/fmt_slice/view_arcs.tcl $(FLOW_DIR)/fmt_slice/view_tables.py \
  $(VIEWS_FINAL)/6_final.odb $(VIEWS_FINAL)/6_final.spef -- \
  $(ORFS) DESIGN_CONFIG=$(VIEWS_CONFIG) run RUN_SCRIPT=$(FLOW_DIR)/fmt_slice/final_views.tcl RUN_LOG_NAME_STEM=final_views_$(2)_$(1) \
  VIEW_CORNER=$(1) VIEW_MODE=$(2) SLICE_VIEW_DIR=$(VIEWS_DIR)

define slice_views_recipe
	@$(STAGE) $(VIEWS_DIR)/lef.stamp \
	  $(VIEWS_CONFIG) $(SLICE_CONFIG) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/fmt_slice/views.tcl $(VIEWS_FINAL)/6_final.odb -- \
	  $(ORFS) DESIGN_CONFIG=$(VIEWS_CONFIG) run RUN_SCRIPT=$(FLOW_DIR)/fmt_slice/views.tcl RUN_LOG_NAME_STEM=final_views_lef \
	  VIEW_CORNER=lef RESULTS_DIR=$(VIEWS_FINAL) SLICE_VIEW_STAGE=6_final SLICE_VIEW_DIR=$(VIEWS_DIR)
	@$(call final_view,SS,func) & slow=$$!; $(call final_view,TT,func) & typical=$$!; $(call final_view,FF,func) & fast=$$!; \
	  failed=0; for job in $$slow $$typical $$fast; do wait $$job || failed=1; done; exit $$failed
	@$(call final_view,SS,shift) & slow=$$!; $(call final_view,TT,shift) & typical=$$!; $(call final_view,FF,shift) & fast=$$!; \
	  failed=0; for job in $$slow $$typical $$fast; do wait $$job || failed=1; done; exit $$failed
	@cp -p $(VIEWS_FINAL)/6_final.v $(VIEWS_DIR)/fmt_slice.v
	@cp -p $(VIEWS_FINAL)/6_final.spef $(VIEWS_DIR)/fmt_slice.spef
	@echo "slice views: $(VIEWS_DIR)"
endef

.PHONY: slice-views-of
slice-final-views: slice-final
	$(slice_views_recipe)

slice-views-of:
	$(slice_views_recipe)

slice-signoff: slice-final
	signoff run signoff/fmt_slice.toml -j 8 --out build/signoff/fmt_slice

# Layout picture of the routed slice
slice-routed-picture: slice-final
	klayout -zz -rd gds=$(SLICE_FINAL)/6_final.gds \
	  -rd png=$(FMT_ROOT)/runs/fmt_slice_routed.png -rd width=400 -rd height=480 -r $(FLOW_DIR)/routed_picture.py
