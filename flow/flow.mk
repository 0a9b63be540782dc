# Physical flow targets

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FMT_ROOT := $(abspath $(FLOW_DIR)/..)
STAGE = $(FLOW_DIR)/stage.sh
ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory NUM_CORES=8

# Slice
SLICE_CONFIG = $(FLOW_DIR)/fmt_slice/config.mk
SLICE_RESULTS = $(FMT_ROOT)/build/fmt_slice/results/asap7/fmt_slice/base
SLICE_SDC = $(FMT_ROOT)/constraints/fmt_slice_func.sdc $(FMT_ROOT)/constraints/fmt_slice_shift.sdc
SLICE_RTL = $(sort $(wildcard $(FMT_ROOT)/rtl/*.sv))

# Run an own slice stage: name, script, input database or netlist, further settings
slice_stage = $(STAGE) $(SLICE_RESULTS)/$(1).stamp \
  $(SLICE_CONFIG) $(SLICE_SDC) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/check_constrained.tcl $(FLOW_DIR)/$(2).tcl $(SLICE_RESULTS)/$(3) -- \
  $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) run RUN_SCRIPT=$(FLOW_DIR)/$(2).tcl RUN_LOG_NAME_STEM=$(1) $(4)

.PHONY: slice-synth slice-floorplan slice-place slice-check

# Synthesis is cleaned in a make of its own, because one make that cleans and builds decides what
# to build before the clean, and then finds the old netlist up to date.
slice-synth:
	@$(STAGE) $(SLICE_RESULTS)/1_synth.stamp $(SLICE_CONFIG) $(SLICE_SDC) $(SLICE_RTL) $(FLOW_DIR)/synth_keep.tcl -- \
	  sh -c '$(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) clean_synth && $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) synth'
	@mkdir -p $(FMT_ROOT)/build/fmt_slice/synth
	@cp -p $(SLICE_RESULTS)/1_2_yosys.v $(FMT_ROOT)/build/fmt_slice/synth/1_synth.v

slice-floorplan: slice-synth
	@$(call slice_stage,2_1_floorplan,fmt_slice/floorplan,1_2_yosys.v)
	@$(call slice_stage,2_2_scan_swap,scan_swap,2_1_floorplan.odb)
	@$(call slice_stage,2_3_pdn,fmt_slice/pdn,2_2_scan_swap.odb)

slice-place: slice-floorplan
	@$(call slice_stage,3_1_place,fmt_slice/place,2_3_pdn.odb)
	@$(call slice_stage,3_2_scan_stitch,scan_stitch,3_1_place.odb)
	@$(call slice_stage,3_3_repair,fmt_slice/repair,3_2_scan_stitch.odb)

slice-check: slice-place
	$(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) run RUN_SCRIPT=$(FLOW_DIR)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Placed slice views for the top's synthesis and placement, one corner a session
SLICE_PLACED_VIEWS = $(FMT_ROOT)/build/fmt_slice/views_placed
view_stage = $(STAGE) $(SLICE_PLACED_VIEWS)/$(1).stamp \
  $(SLICE_CONFIG) $(SLICE_SDC) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/fmt_slice/views.tcl $(SLICE_RESULTS)/3_3_repair.odb -- \
  $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) run RUN_SCRIPT=$(FLOW_DIR)/fmt_slice/views.tcl RUN_LOG_NAME_STEM=views_$(1) VIEW_CORNER=$(1)

.PHONY: slice-views

slice-views: slice-place
	@$(call view_stage,lef)
	@$(call view_stage,SS)
	@$(call view_stage,TT)
	@$(call view_stage,FF)

# Top
TOP_CONFIG = $(FLOW_DIR)/alstonite_fmt/config.mk
TOP_RESULTS = $(FMT_ROOT)/build/alstonite_fmt/results/asap7/alstonite_fmt/base
TOP_SDC = $(FMT_ROOT)/constraints/alstonite_fmt_func.sdc $(FMT_ROOT)/constraints/alstonite_fmt_shift.sdc
TOP_PLACED_VIEWS = $(SLICE_PLACED_VIEWS)/fmt_slice.lef $(SLICE_PLACED_VIEWS)/fmt_slice_SS.lib $(SLICE_PLACED_VIEWS)/fmt_slice_FF.lib

# Run an own top stage: name, script, input database or netlist
top_stage = $(STAGE) $(TOP_RESULTS)/$(1).stamp \
  $(TOP_CONFIG) $(TOP_SDC) $(TOP_PLACED_VIEWS) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/check_constrained.tcl $(FLOW_DIR)/$(2).tcl $(TOP_RESULTS)/$(3) -- \
  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run RUN_SCRIPT=$(FLOW_DIR)/$(2).tcl RUN_LOG_NAME_STEM=$(1) SLICE_VIEWS=$(SLICE_PLACED_VIEWS)

.PHONY: top-synth top-floorplan top-place

top-synth: slice-views
	@$(STAGE) $(TOP_RESULTS)/1_synth.stamp $(TOP_CONFIG) $(TOP_SDC) $(TOP_PLACED_VIEWS) $(SLICE_RTL) $(FLOW_DIR)/synth_keep.tcl $(FLOW_DIR)/alstonite_fmt/synth_canonicalize.tcl -- \
	  sh -c '$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) clean_synth && $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) synth SLICE_VIEWS=$(SLICE_PLACED_VIEWS)'
	@mkdir -p $(FMT_ROOT)/build/alstonite_fmt/synth
	@cp -p $(TOP_RESULTS)/1_2_yosys.v $(FMT_ROOT)/build/alstonite_fmt/synth/1_synth.v

top-floorplan: top-synth
	@$(call top_stage,2_1_floorplan,alstonite_fmt/floorplan,1_2_yosys.v)
	@$(call top_stage,2_2_scan_swap,scan_swap,2_1_floorplan.odb)
	@$(call top_stage,2_3_pdn,alstonite_fmt/pdn,2_2_scan_swap.odb)

top-place: top-floorplan
	@$(call top_stage,3_1_place,alstonite_fmt/place,2_3_pdn.odb)
	@$(call top_stage,3_2_scan_stitch,scan_stitch,3_1_place.odb)
	@$(call top_stage,3_3_repair,alstonite_fmt/repair,3_2_scan_stitch.odb)

# Layout picture of the placed slice
.PHONY: slice-picture

slice-picture: slice-place
	PICTURE_DB=$(SLICE_RESULTS)/3_3_repair.odb PICTURE_PNG=$(FMT_ROOT)/runs/fmt_slice_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(FLOW_DIR)/picture.tcl
