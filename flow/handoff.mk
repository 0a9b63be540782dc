# Hand-off views of both levels

TOP_VIEWS = $(FMT_ROOT)/build/alstonite_fmt/views
HANDOFF = $(FMT_ROOT)/build/handoff

# Run a top view stage, one corner a session
top_view = $(STAGE) $(TOP_VIEWS)/$(1).stamp \
  $(TOP_CONFIG) $(TOP_SDC) $(TOP_FINAL_VIEWS) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/alstonite_fmt/views.tcl \
  $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef -- \
  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run RUN_SCRIPT=$(FLOW_DIR)/alstonite_fmt/views.tcl RUN_LOG_NAME_STEM=views_$(1) \
  VIEW_CORNER=$(1) TOP_VIEW_DIR=$(TOP_VIEWS)

.PHONY: top-views handoff

top-views: top-final
	@$(call top_view,lef)
	@$(call top_view,SS)
	@$(call top_view,TT)
	@$(call top_view,FF)

# Collect GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and constraints of each level
handoff: slice-final-views top-views
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/fmt_slice $(HANDOFF)/alstonite_fmt
	cp -p $(SLICE_FINAL)/6_final.gds $(HANDOFF)/fmt_slice/fmt_slice.gds
	cp -p $(SLICE_VIEWS)/fmt_slice.lef $(SLICE_VIEWS)/fmt_slice_SS.lib $(SLICE_VIEWS)/fmt_slice_TT.lib \
	  $(SLICE_VIEWS)/fmt_slice_FF.lib $(SLICE_VIEWS)/fmt_slice.v $(SLICE_VIEWS)/fmt_slice.spef $(HANDOFF)/fmt_slice/
	cp -p $(SLICE_SDC) $(HANDOFF)/fmt_slice/
	cp -p $(TOP_FINAL)/6_final.gds $(HANDOFF)/alstonite_fmt/alstonite_fmt.gds
	cp -p $(TOP_FINAL)/6_final.v $(HANDOFF)/alstonite_fmt/alstonite_fmt.v
	cp -p $(TOP_FINAL)/6_final.spef $(HANDOFF)/alstonite_fmt/alstonite_fmt.spef
	cp -p $(TOP_VIEWS)/alstonite_fmt.lef $(TOP_VIEWS)/alstonite_fmt_SS.lib $(TOP_VIEWS)/alstonite_fmt_TT.lib \
	  $(TOP_VIEWS)/alstonite_fmt_FF.lib $(HANDOFF)/alstonite_fmt/
	cp -p $(TOP_SDC) $(HANDOFF)/alstonite_fmt/
	@cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views in $(HANDOFF)"
