# Top back end

TOP_FINAL = $(FMT_ROOT)/build/alstonite_fmt/final
TOP_SLICE_GDS = $(FMT_ROOT)/build/fmt_slice/final/6_final.gds
TOP_FINAL_VIEWS = $(SLICE_VIEWS)/fmt_slice.lef $(SLICE_VIEWS)/fmt_slice_SS.lib $(SLICE_VIEWS)/fmt_slice_FF.lib $(SLICE_VIEWS)/fmt_slice_TT.lib
TOP_BACKEND_INPUTS = $(TOP_CONFIG) $(TOP_SDC) $(TOP_FINAL_VIEWS) \
  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/alstonite_fmt/legalize.tcl

# Run a top back-end stage: name, script, input database, further make arguments
# The typical corner is loaded beside the slow and fast ones, because the clock slew limit is set there.
top_backend_stage = $(STAGE) $(TOP_RESULTS)/$(1).stamp \
  $(TOP_BACKEND_INPUTS) $(FLOW_DIR)/$(2).tcl $(TOP_RESULTS)/$(3) -- \
  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run RUN_SCRIPT=$(FLOW_DIR)/$(2).tcl RUN_LOG_NAME_STEM=$(1) \
  'CORNERS=ss ff tt' $(4)

.PHONY: top-cts top-route top-final top-signoff top-routed-picture

# The tree is balanced to the routed slice, so its views come first
top-cts: slice-final-views top-place
	@$(call top_backend_stage,4_1_cts,alstonite_fmt/cts,3_3_repair.odb)

top-route: top-cts
	@$(call top_backend_stage,5_1_grt,alstonite_fmt/route,4_1_cts.odb,ROUTE_STEP=global)
	@$(call top_backend_stage,5_2_route,alstonite_fmt/route,5_1_grt.odb,ROUTE_STEP=detailed)

# Fill, then stream the final DEF next to itself with the slice's GDS merged in
top-final: top-route slice-final
	@$(call top_backend_stage,6_final,finish,5_2_route.odb)
	@$(STAGE) $(TOP_FINAL)/6_final_gds.stamp $(TOP_FINAL)/6_final.def $(TOP_SLICE_GDS) -- \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) RESULTS_DIR=$(TOP_FINAL) ADDITIONAL_GDS=$(TOP_SLICE_GDS) do-gds

top-signoff: top-final
	signoff run signoff/alstonite_fmt.toml -j 8 --out build/signoff/alstonite_fmt

# Layout picture of the routed top
top-routed-picture: top-final
	klayout -zz -rd gds=$(TOP_FINAL)/6_final.gds -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png=$(FMT_ROOT)/runs/alstonite_fmt_routed.png -rd width=500 -rd height=480 -r $(FLOW_DIR)/routed_picture.py
