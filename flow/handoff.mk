# Hand-off views of both levels

comma = ,

# ECO top, where its own rules are not read
ECO_TOP_FINAL ?= $(FMT_ROOT)/build/alstonite_fmt_eco/final

TOP_VIEWS = $(FMT_ROOT)/build/alstonite_fmt/views
ECO_TOP_VIEWS = $(abspath $(ECO_TOP_FINAL)/..)/views
SLICE_VIEW_FILES = fmt_slice.lef fmt_slice_SS.lib fmt_slice_TT.lib fmt_slice_FF.lib

# Run a top view stage, one corner a session: corner, final folder, slice views, view folder
# The work folder is the one above the final folder, so the ECO top keeps its logs apart from the frozen top's.
top_view = $(STAGE) $(4)/$(1).stamp \
  $(TOP_CONFIG) $(TOP_SDC) $(addprefix $(3)/,$(SLICE_VIEW_FILES)) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/alstonite_fmt/views.tcl \
  $(2)/6_final.odb $(2)/6_final.spef -- \
  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run RUN_SCRIPT=$(FLOW_DIR)/alstonite_fmt/views.tcl RUN_LOG_NAME_STEM=views_$(1) \
  WORK_HOME=$(abspath $(2)/..) FINAL_DIR=$(2) SLICE_VIEWS=$(3) VIEW_CORNER=$(1) TOP_VIEW_DIR=$(4)

.PHONY: top-views eco-top-views

top-views: top-final
	@$(call top_view,lef,$(TOP_FINAL),$(SLICE_VIEWS),$(TOP_VIEWS))
	@$(call top_view,SS,$(TOP_FINAL),$(SLICE_VIEWS),$(TOP_VIEWS))
	@$(call top_view,TT,$(TOP_FINAL),$(SLICE_VIEWS),$(TOP_VIEWS))
	@$(call top_view,FF,$(TOP_FINAL),$(SLICE_VIEWS),$(TOP_VIEWS))

eco-top-views: eco-top-final
	@$(call top_view,lef,$(ECO_TOP_FINAL),$(ECO_VIEWS),$(ECO_TOP_VIEWS))
	@$(call top_view,SS,$(ECO_TOP_FINAL),$(ECO_VIEWS),$(ECO_TOP_VIEWS))
	@$(call top_view,TT,$(ECO_TOP_FINAL),$(ECO_VIEWS),$(ECO_TOP_VIEWS))
	@$(call top_view,FF,$(ECO_TOP_FINAL),$(ECO_VIEWS),$(ECO_TOP_VIEWS))

# Constraints with the port budgets resolved, one set a level, mode and corner
SLICE_HANDOFF_SDC = $(FMT_ROOT)/build/fmt_slice/handoff_sdc
TOP_HANDOFF_SDC = $(FMT_ROOT)/build/alstonite_fmt/handoff_sdc
ECO_SLICE_HANDOFF_SDC = $(ECO_WORK)/handoff_sdc
ECO_TOP_HANDOFF_SDC = $(abspath $(ECO_TOP_FINAL)/..)/handoff_sdc
HANDOFF_SETS = func_SS func_TT func_FF shift_SS shift_TT shift_FF

# Run one step of a set: design, configuration, final folder, slice views (top only), set folder,
# mode, corner, step, further inputs
handoff_step = $(STAGE) $(5)/$(1)_$(6)_$(7)_$(8).stamp \
  $(2) $(FMT_ROOT)/constraints/$(1)_$(6).sdc $(if $(4),$(addprefix $(4)/,$(SLICE_VIEW_FILES))) \
  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/handoff_constraints.tcl $(3)/6_final.odb $(3)/6_final.spef $(9) -- \
  $(ORFS) DESIGN_CONFIG=$(2) run RUN_SCRIPT=$(FLOW_DIR)/handoff_constraints.tcl \
  RUN_LOG_NAME_STEM=handoff_sdc_$(6)_$(7)_$(8) WORK_HOME=$(abspath $(3)/..) FINAL_DIR=$(3) $(if $(4),SLICE_VIEWS=$(4)) \
  HANDOFF_MODE=$(6) HANDOFF_CORNER=$(7) HANDOFF_STEP=$(8) HANDOFF_SDC_DIR=$(5)

# Resolve a set from the flow's constraints, then time every port under both
# The check takes the resolved set as an input, so an edited set is checked again.
handoff_sdc = ( $(call handoff_step,$(1),$(2),$(3),$(4),$(5),$(6),$(7),resolve) && \
  $(call handoff_step,$(1),$(2),$(3),$(4),$(5),$(6),$(7),check,$(5)/$(1)_$(6)_$(7).sdc $(5)/$(1)_$(6)_$(7).flow.tsv) ) || \
  { echo "HANDOFF SDC FAIL $(1)_$(6)_$(7) in $(5)"; exit 1; }

# Sets of each level: mode, corner
slice_handoff_sdc = $(call handoff_sdc,fmt_slice,$(SLICE_CONFIG),$(SLICE_FINAL),,$(SLICE_HANDOFF_SDC),$(1),$(2))
top_handoff_sdc = $(call handoff_sdc,alstonite_fmt,$(TOP_CONFIG),$(TOP_FINAL),$(SLICE_VIEWS),$(TOP_HANDOFF_SDC),$(1),$(2))
eco_slice_handoff_sdc = $(call handoff_sdc,fmt_slice,$(ECO_CONFIG),$(ECO_FINAL),,$(ECO_SLICE_HANDOFF_SDC),$(1),$(2))
eco_top_handoff_sdc = $(call handoff_sdc,alstonite_fmt,$(TOP_CONFIG),$(ECO_TOP_FINAL),$(ECO_VIEWS),$(ECO_TOP_HANDOFF_SDC),$(1),$(2))

.PHONY: handoff-constraints handoff-constraints-slice handoff-constraints-top
.PHONY: eco-handoff-constraints eco-handoff-constraints-slice eco-handoff-constraints-top

handoff-constraints: handoff-constraints-slice handoff-constraints-top

handoff-constraints-slice: slice-final
	@$(call slice_handoff_sdc,func,SS)
	@$(call slice_handoff_sdc,func,TT)
	@$(call slice_handoff_sdc,func,FF)
	@$(call slice_handoff_sdc,shift,SS)
	@$(call slice_handoff_sdc,shift,TT)
	@$(call slice_handoff_sdc,shift,FF)

handoff-constraints-top: top-final
	@$(call top_handoff_sdc,func,SS)
	@$(call top_handoff_sdc,func,TT)
	@$(call top_handoff_sdc,func,FF)
	@$(call top_handoff_sdc,shift,SS)
	@$(call top_handoff_sdc,shift,TT)
	@$(call top_handoff_sdc,shift,FF)

eco-handoff-constraints: eco-handoff-constraints-slice eco-handoff-constraints-top

eco-handoff-constraints-slice: eco-final
	@$(call eco_slice_handoff_sdc,func,SS)
	@$(call eco_slice_handoff_sdc,func,TT)
	@$(call eco_slice_handoff_sdc,func,FF)
	@$(call eco_slice_handoff_sdc,shift,SS)
	@$(call eco_slice_handoff_sdc,shift,TT)
	@$(call eco_slice_handoff_sdc,shift,FF)

eco-handoff-constraints-top: eco-top-final
	@$(call eco_top_handoff_sdc,func,SS)
	@$(call eco_top_handoff_sdc,func,TT)
	@$(call eco_top_handoff_sdc,func,FF)
	@$(call eco_top_handoff_sdc,shift,SS)
	@$(call eco_top_handoff_sdc,shift,TT)
	@$(call eco_top_handoff_sdc,shift,FF)

# Collect both levels: hand-off folder, slice final folder, slice views, slice sets, top final
# folder, top views, top sets
# Each hand-off is collected beside its place and moved there only when labelled and summed, so a
# failed collection never leaves a half-filled hand-off under the released name.
define handoff_collect
	@rm -rf $(1)
	@mkdir -p $(1)/fmt_slice $(1)/alstonite_fmt $(1)/signoff $(1)/runs

	# Copy the slice
	cp -p $(2)/6_final.gds $(1)/fmt_slice/fmt_slice.gds
	cp -p $(addprefix $(3)/,$(SLICE_VIEW_FILES) fmt_slice_shift_SS.lib fmt_slice_shift_TT.lib fmt_slice_shift_FF.lib \
	  fmt_slice.v fmt_slice.spef) $(1)/fmt_slice/
	cp -p $(HANDOFF_SETS:%=$(4)/fmt_slice_%.sdc) $(1)/fmt_slice/

	# Print the pin order from the abstract
	tclsh $(FLOW_DIR)/pin_order.tcl $(3)/fmt_slice.lef > $(1)/fmt_slice/fmt_slice_pin_order.rst

	# Copy the top
	cp -p $(5)/6_final.gds $(1)/alstonite_fmt/alstonite_fmt.gds
	cp -p $(5)/6_final.v $(1)/alstonite_fmt/alstonite_fmt.v
	cp -p $(5)/6_final.spef $(1)/alstonite_fmt/alstonite_fmt.spef
	cp -p $(addprefix $(6)/alstonite_fmt,.lef _SS.lib _TT.lib _FF.lib) $(1)/alstonite_fmt/
	cp -p $(HANDOFF_SETS:%=$(7)/alstonite_fmt_%.sdc) $(1)/alstonite_fmt/

	# Copy the limits, budgets and run records
	cp -p $(FMT_ROOT)/signoff/*.toml $(FMT_ROOT)/signoff/pending $(1)/signoff/
	cp -p $(FMT_ROOT)/runs/*.rst $(FMT_ROOT)/runs/signoff.csv $(1)/runs/
endef

# Label a hand-off: folder, title, sign-off runs
# A run is named with its verdict and with every GDS that it judged, and a GDS that this hand-off
# carries is named by its place here, so a label never claims a run on other layouts.
define handoff_label
	@cd $(1) && { \
	  echo "$(2)"; \
	  echo; \
	  echo "commit $$(git -C $(FMT_ROOT) rev-parse HEAD)$$(git -C $(FMT_ROOT) diff --quiet HEAD -- || echo ', with local changes')"; \
	  echo "collected from $(FMT_ROOT)"; \
	  echo; \
	  echo "Sign-off runs"; \
	  sums=$$(find . -name '*.gds' -exec sha256sum {} +); \
	  for run in $(3); do \
	    report=$(FMT_ROOT)/build/signoff/$$run/report.json; \
	    if [ ! -f $$report ]; then \
	      echo "  $$run: not run"; \
	      continue; \
	    fi; \
	    jq -r '"  \(.name): \(.verdict), signoff \(.version)" + (if .release then ", release bars" else "" end)' $$report; \
	    cp -p $$report signoff/$$run.report.json; \
	    for gds in $$(jq -r '.inputs | keys[] | select(endswith(".gds"))' $$report); do \
	      sum=$$(jq -r --arg gds $$gds '.inputs[$$gds]' $$report); \
	      here=$$(echo "$$sums" | awk -v sum=$$sum '$$1 == sum { print $$2 }' | sed 's|^\./||'); \
	      if [ -n "$$here" ]; then \
	        echo "    judged $$gds, the same as $$here"; \
	      else \
	        echo "    judged $$gds, which this hand-off does not carry"; \
	      fi; \
	    done; \
	  done; \
	  summary=$(FMT_ROOT)/build/signoff/summary.txt; \
	  echo; \
	  if [ -f $$summary ]; then \
	    cp -p $$summary signoff/summary.txt; \
	    echo "Own checks, from make signoff: $$(grep -m 1 '^commit' $$summary), $$(grep '^overall' $$summary | tail -n 1 | grep . || echo 'no overall verdict')"; \
	  else \
	    echo "Own checks: make signoff not run"; \
	  fi; \
	  echo; \
	  echo "Power, and every figure that passes through an SRAM bank, rest on the kit's abstract SRAM model"; \
	  echo "(2.5 mW a bank) and are estimates."; \
	} > RELEASE
	@cat $(1)/RELEASE
endef

# Sum every file of a hand-off
handoff_manifest = cd $(1) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST

# The slice with the minimum-pT ECO, placed four times in the frozen top: at this commit the release
# 1.1 candidate, which is not a release (commit 0d09817 collects release 1.0)
HANDOFF = $(FMT_ROOT)/build/handoff
HANDOFF_RUNS = fmt_slice alstonite_fmt fmt_slice_eco alstonite_fmt_eco

.PHONY: handoff handoff-frozen

handoff: eco-views eco-top-views eco-handoff-constraints
	$(call handoff_collect,$(HANDOFF).partial,$(ECO_FINAL),$(ECO_VIEWS),$(ECO_SLICE_HANDOFF_SDC),$(ECO_TOP_FINAL),$(ECO_TOP_VIEWS),$(ECO_TOP_HANDOFF_SDC))

	# Copy the ECO's scripts and patches
	@mkdir -p $(HANDOFF).partial/eco
	cp -p $(FMT_ROOT)/eco/*.tcl $(FMT_ROOT)/eco/*.patch $(FMT_ROOT)/eco/*.py $(HANDOFF).partial/eco/
	@printf '%s\n' "$$HANDOFF_README" > $(HANDOFF).partial/README

	$(call handoff_label,$(HANDOFF).partial,Alstonite-FMT release 1.1 candidate$(comma) with the minimum-pT ECO beside the banks$(comma) not a release,$(HANDOFF_RUNS))
	@$(call handoff_manifest,$(HANDOFF).partial)
	@rm -rf $(HANDOFF) && mv $(HANDOFF).partial $(HANDOFF)
	@echo "release 1.1 candidate hand-off in $(HANDOFF)"

# The frozen design, before the ECO
HANDOFF_FROZEN = $(FMT_ROOT)/build/handoff_frozen

handoff-frozen: slice-final-views top-views handoff-constraints
	$(call handoff_collect,$(HANDOFF_FROZEN).partial,$(SLICE_FINAL),$(SLICE_VIEWS),$(SLICE_HANDOFF_SDC),$(TOP_FINAL),$(TOP_VIEWS),$(TOP_HANDOFF_SDC))
	$(call handoff_label,$(HANDOFF_FROZEN).partial,Alstonite-FMT frozen design before the minimum-pT ECO$(comma) not release 1.0,fmt_slice alstonite_fmt)
	@$(call handoff_manifest,$(HANDOFF_FROZEN).partial)
	@rm -rf $(HANDOFF_FROZEN) && mv $(HANDOFF_FROZEN).partial $(HANDOFF_FROZEN)
	@echo "frozen hand-off in $(HANDOFF_FROZEN)"

# Hand-off guide
define HANDOFF_README
Alstonite-FMT release 1.1 candidate, with the minimum-pT ECO
============================================================

This folder holds the release 1.1 candidate of Alstonite-FMT, the output
formatter of a Level-1 trigger correlator, in ASAP7 at 1.002 GHz. It is not a
release: release 1.0 is collected by make handoff at commit 0d09817, and
release 1.1 waits for a release run. The block alstonite_fmt
places the slice fmt_slice four times around its spine. The slice carries the
minimum-pT ECO: a programmable minimum pT for each candidate type in place of
zero-pT suppression, and a count of suppressed candidates in the spare bits of
the region header. The ECO is laid onto the frozen routed slice beside the
SRAM banks, routes only the nets that it touches, and leaves the slice's
outline, pins and macro placement unchanged. The top's own layout
is the frozen one, and its GDS carries the ECO slice.

RELEASE names the commit of the checkout that collected this folder, each
sign-off run with the GDS that it judged, and the verdict of the own checks.
MANIFEST gives the SHA-256 sum of every other file.

Power, and every figure that passes through an SRAM bank, rest on the kit's
abstract SRAM model (2.5 mW a bank) and are estimates.

Contents
--------

alstonite_fmt/alstonite_fmt.gds             block, with the ECO slice merged in
alstonite_fmt/alstonite_fmt.lef             block abstract, reserved M6 tracks open
alstonite_fmt/alstonite_fmt_SS.lib (TT, FF) block timing view at each corner
alstonite_fmt/alstonite_fmt.v, .spef        top netlist and parasitics of its own nets
alstonite_fmt/alstonite_fmt_MODE_CORNER.sdc block constraints, budgets resolved
fmt_slice/fmt_slice.gds                     ECO slice
fmt_slice/fmt_slice.lef                     slice abstract
fmt_slice/fmt_slice_SS.lib (TT, FF)         slice timing view, functional mode
fmt_slice/fmt_slice_shift_SS.lib (TT, FF)   slice timing view, scan shift
fmt_slice/fmt_slice.v, .spef                slice netlist and parasitics
fmt_slice/fmt_slice_MODE_CORNER.sdc         slice constraints, budgets resolved
fmt_slice/fmt_slice_pin_order.rst           slice pins from south to north
signoff/                                    sign-off configurations with limits and
                                            port budgets, open items, and the runs'
                                            reports
eco/                                        ECO patches and scripts
runs/                                       run records and the runs table

MODE is func or shift, and CORNER is SS, TT or FF. Every constraint file
holds one mode at one corner, with the port budgets resolved to numbers
against the clock arrival at one register of the layout it was written on.
Use the file of the corner that you time, with the Liberty files of the same
corner.
endef
export HANDOFF_README
