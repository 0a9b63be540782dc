# ECO sources

# The ECO builds from a copy of the frozen sources with every patch in eco/ applied in name order,
# so the frozen files, and the database that make rebuilds from them, stay as they are.
ECO_SRC = $(FMT_ROOT)/build/eco/src
ECO_PATCHES = $(sort $(wildcard $(FMT_ROOT)/eco/*.patch))
ECO_COPIED = $(shell cd $(FMT_ROOT) && find rtl tb model tests -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*' | sort)

.PHONY: eco-src

# The stamp lies inside the copy, so a removed copy is built again.
eco-src:
	@$(STAGE) $(ECO_SRC)/eco_src.stamp $(addprefix $(FMT_ROOT)/,$(ECO_COPIED)) $(ECO_PATCHES) -- \
	  sh -c 'set -e; \
	    rm -rf $(ECO_SRC); \
	    mkdir -p $(ECO_SRC); \
	    cd $(FMT_ROOT); \
	    cp --parents $(ECO_COPIED) $(ECO_SRC); \
	    for patch in $(ECO_PATCHES); do \
	      echo "eco-src: applying $$patch"; \
	      patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) -i $$patch; \
	    done'

# ECO synthesis

# The patched sources are synthesized with exactly the frozen slice's settings, so that logic the
# change leaves alone maps as before and the netlist difference stays small.
ECO_CONFIG = $(FMT_ROOT)/eco/config.mk
ECO_WORK = $(FMT_ROOT)/build/fmt_slice_eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/fmt_slice/base

.PHONY: eco-synth

# The source list is read when the recipe runs, after eco-src has made the copy.
eco-synth: eco-src
	@$(STAGE) $(ECO_RESULTS)/1_synth.stamp $(ECO_CONFIG) $(SLICE_CONFIG) $(SLICE_SDC) \
	  $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) $(FLOW_DIR)/synth_keep.tcl -- \
	  sh -c '$(ORFS) DESIGN_CONFIG=$(ECO_CONFIG) clean_synth && $(ORFS) DESIGN_CONFIG=$(ECO_CONFIG) synth'
	@mkdir -p $(ECO_WORK)/synth
	@cp -p $(ECO_RESULTS)/1_2_yosys.v $(ECO_WORK)/synth/1_synth.v

# Netlist difference and transplant

# The frozen netlist and database default to the slice's own build.
ECO_FROZEN_NETLIST ?= $(SLICE_RESULTS)/1_2_yosys.v
ECO_FROZEN_DB ?= $(SLICE_FINAL)/6_final.odb
ECO_REPORTS = $(ECO_WORK)/reports/asap7/fmt_slice/base
ECO_OBJECTS = $(ECO_WORK)/objects/asap7/fmt_slice/base
ECO_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
ECO_JOBS ?= 4

.PHONY: eco-diff eco-netlist eco-equiv

eco-diff: eco-synth
	@$(STAGE) $(ECO_RESULTS)/eco_diff.stamp $(ECO_FROZEN_NETLIST) $(ECO_RESULTS)/1_2_yosys.v \
	  $(FMT_ROOT)/eco/eco_diff.py $(FMT_ROOT)/eco/netlist.py -- \
	  python3 $(FMT_ROOT)/eco/eco_diff.py --frozen $(ECO_FROZEN_NETLIST) --eco $(ECO_RESULTS)/1_2_yosys.v \
	  --liberty $(ECO_LIBERTY) --work $(ECO_OBJECTS)/eco_diff --jobs $(ECO_JOBS) \
	  --patch $(ECO_RESULTS)/eco_diff.patch --report $(ECO_REPORTS)/eco_diff.rpt

eco-netlist: eco-diff
	@$(STAGE) $(ECO_RESULTS)/eco_netlist.stamp $(ECO_CONFIG) $(SLICE_CONFIG) $(ECO_FROZEN_DB) \
	  $(ECO_RESULTS)/eco_diff.patch $(FMT_ROOT)/eco/eco_netlist.tcl -- \
	  $(ORFS) DESIGN_CONFIG=$(ECO_CONFIG) run RUN_SCRIPT=$(FMT_ROOT)/eco/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_netlist \
	  ECO_FROZEN_DB=$(ECO_FROZEN_DB) ECO_PATCH=$(ECO_RESULTS)/eco_diff.patch

# Prove the transplanted netlist against the ECO synthesis in functional mode
eco-equiv: eco-netlist
	@$(STAGE) $(ECO_RESULTS)/eco_equiv.stamp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/eco_netlist.v \
	  $(FMT_ROOT)/eco/eco_equiv.py $(FMT_ROOT)/eco/netlist.py -- \
	  python3 $(FMT_ROOT)/eco/eco_equiv.py --gold $(ECO_RESULTS)/1_2_yosys.v --gate $(ECO_RESULTS)/eco_netlist.v \
	  --liberty $(ECO_LIBERTY) --work $(ECO_OBJECTS)/eco_equiv

# Place, clock, stitch and repair the change beside the banks on the frozen layout, every frozen
# cell locked, then route only the nets that it touched, every other wire held, and finish it with
# the slice's own stages
.PHONY: eco-layout eco-grt eco-route eco-setup eco-hold eco-unbound eco-flavour eco-final eco-compare eco-final-equiv eco-views

# Run an ECO stage: name, script, input database, further settings
eco_stage = $(STAGE) $(ECO_RESULTS)/$(1).stamp \
  $(ECO_CONFIG) $(FMT_ROOT)/eco/layout.mk $(SLICE_CONFIG) $(SLICE_SDC) $(FLOW_DIR)/common.tcl \
  $(FMT_ROOT)/eco/eco_common.tcl $(2) \
  $(ECO_RESULTS)/$(3) -- \
  $(ORFS) DESIGN_CONFIG=$(ECO_CONFIG) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(1) $(4)

# The netlist difference's report names the frozen registers whose loads the change moved.
eco-layout: eco-netlist
	@$(call eco_stage,eco_layout,$(FMT_ROOT)/eco/eco_layout.tcl,eco_netlist.odb $(ECO_REPORTS)/eco_diff.rpt,ECO_DIFF_REPORT=$(ECO_REPORTS)/eco_diff.rpt)

# The frozen slice's abstract bounds the rerouted wires.
ECO_FROZEN_LEF ?= $(SLICE_VIEWS)/fmt_slice.lef

# Frozen nets that lose their wires with the change although it does not touch them: the detailed
# router stopped on a pin of each with no access point (DRT-1231), at the same pin run after run,
# 35 minutes in, until the net was routed again with the open nets.
ECO_ROUTE_FREED ?= sort_out_data[205]

eco-grt: eco-layout slice-final-views
	@$(call eco_stage,5_1_grt,$(FMT_ROOT)/eco/eco_grt.tcl,eco_layout.odb $(ECO_FROZEN_LEF),ECO_FROZEN_LEF=$(ECO_FROZEN_LEF) 'ECO_ROUTE_FREED=$(ECO_ROUTE_FREED)')

eco-route: eco-grt
	@$(call eco_stage,5_2_route,$(FMT_ROOT)/eco/eco_route.tcl,5_1_grt.odb)

eco-setup: eco-route
	@$(call eco_stage,5_3_setup,$(FLOW_DIR)/fmt_slice/route_setup.tcl,5_2_route.odb)

# Fill, unlock and write the final database and views as the slice's finish does, and stream the GDS
ECO_FINAL = $(ECO_WORK)/final
ECO_VIEWS = $(ECO_WORK)/views

# Timing repair on the routed slice: size up a new register within ECO_SIZE_SETUP_MARGIN of a setup
# miss, retap a clock gate or new register that launches a short path, repair hold, and route what moved, every other wire in place
# The hold margin clears the frozen slice's hold at FF (14.3 ps in the release 1.0 run) with 1.7 ps
# to spare, and the change's own paths get 5.7 ps more: repaired to 16 ps on the setup stage's
# extraction, with the nets that the stage moves not yet routed, the threshold stage's paths came
# out at 11.9 ps in sign-off.
# A frozen net that the change loads beyond the slew limit drives the change's loads through one
# buffer of ECO_SLEW_BUFFER.
ECO_ROUTED_SETUP_MARGIN ?= 3
ECO_SIZE_SETUP_MARGIN ?= 12
ECO_ROUTED_HOLD_MARGIN ?= 16
ECO_CHANGE_HOLD_MARGIN ?= 20
ECO_SLEW_BUFFER ?= BUFx4_ASAP7_75t_R
eco-hold: eco-setup
	@$(call eco_stage,5_3_hold,$(FMT_ROOT)/eco/eco_hold.tcl,5_3_setup.odb,ECO_ROUTED_SETUP_MARGIN=$(ECO_ROUTED_SETUP_MARGIN) ECO_SIZE_SETUP_MARGIN=$(ECO_SIZE_SETUP_MARGIN) ECO_ROUTED_HOLD_MARGIN=$(ECO_ROUTED_HOLD_MARGIN) ECO_CHANGE_HOLD_MARGIN=$(ECO_CHANGE_HOLD_MARGIN) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER))

eco-unbound: eco-hold
	@$(call eco_stage,5_4_unbound,$(FMT_ROOT)/eco/eco_unbound.tcl,5_3_hold.odb)

# On the routed slice, extracted again, a new register that launches a path short of
# ECO_FLAVOUR_SETUP_MARGIN takes the fast flavour of its size; the stage fails on a setup miss, or on
# hold under the frozen slice's margin at FF (14.3 ps in the release 1.0 run).
ECO_FLAVOUR_SETUP_MARGIN ?= 12
ECO_FLAVOUR_HOLD_FLOOR ?= 14.3
eco-flavour: eco-unbound
	@$(call eco_stage,5_5_flavour,$(FMT_ROOT)/eco/eco_flavour.tcl,5_4_unbound.odb $(FLOW_DIR)/fmt_slice/extract.tcl,ECO_FLAVOUR_SETUP_MARGIN=$(ECO_FLAVOUR_SETUP_MARGIN) ECO_FLAVOUR_HOLD_FLOOR=$(ECO_FLAVOUR_HOLD_FLOOR))

eco-final: eco-flavour
	@$(call eco_stage,6_final,$(FLOW_DIR)/finish.tcl,5_5_flavour.odb,ROUTED_STAGE=5_5_flavour)
	@$(STAGE) $(ECO_FINAL)/6_final_gds.stamp $(ECO_FINAL)/6_final.def -- \
	  $(ORFS) DESIGN_CONFIG=$(ECO_CONFIG) RESULTS_DIR=$(ECO_FINAL) do-gds

# Compare the final database with the frozen one: cells added, removed, resized and moved, outline,
# pins and the M6 bands
eco-compare: eco-final
	@$(STAGE) $(ECO_FINAL)/eco_compare.stamp $(ECO_FINAL)/6_final.odb $(ECO_FROZEN_DB) $(FMT_ROOT)/eco/eco_compare.tcl -- \
	  $(ORFS) DESIGN_CONFIG=$(ECO_CONFIG) run RUN_SCRIPT=$(FMT_ROOT)/eco/eco_compare.tcl RUN_LOG_NAME_STEM=eco_compare \
	  ECO_FROZEN_DB=$(ECO_FROZEN_DB)

# Prove the final netlist, clock and hold buffers included, against the ECO synthesis
eco-final-equiv: eco-final
	@$(STAGE) $(ECO_FINAL)/eco_final_equiv.stamp $(ECO_RESULTS)/1_2_yosys.v $(ECO_FINAL)/6_final.v \
	  $(FMT_ROOT)/eco/eco_equiv.py $(FMT_ROOT)/eco/netlist.py -- \
	  python3 $(FMT_ROOT)/eco/eco_equiv.py --gold $(ECO_RESULTS)/1_2_yosys.v --gate $(ECO_FINAL)/6_final.v \
	  --liberty $(ECO_LIBERTY) --work $(ECO_OBJECTS)/eco_final_equiv

# Views of the ECO slice, written as the frozen slice's are
eco-views: eco-final
	@$(MAKE) --no-print-directory slice-views-of VIEWS_CONFIG=$(ECO_CONFIG) VIEWS_FINAL=$(ECO_FINAL) VIEWS_DIR=$(ECO_VIEWS)

# Layout picture of the routed ECO slice
.PHONY: eco-routed-picture
eco-routed-picture: eco-final
	klayout -zz -rd gds=$(ECO_FINAL)/6_final.gds \
	  -rd png=$(FMT_ROOT)/runs/fmt_slice_eco_routed.png -rd width=400 -rd height=480 -r $(FLOW_DIR)/routed_picture.py

# Picture of the final ECO slice with the change's cells marked, and the zone of the location rule
ECO_ROW_REACH_UM := $(shell sed -n 's/^export ECO_ROW_REACH = *//p' $(FMT_ROOT)/eco/layout.mk)
.PHONY: eco-marked-picture
eco-marked-picture: eco-final
	@mkdir -p $(ECO_WORK)/picture
	PICTURE_DB=$(ECO_FINAL)/6_final.odb PICTURE_FROZEN_DB=$(ECO_FROZEN_DB) PICTURE_BOXES=$(ECO_WORK)/picture/boxes.txt \
	  openroad -exit -no_init -no_splash $(FLOW_DIR)/eco_picture.tcl
	klayout -zz -rd boxes=$(ECO_WORK)/picture/boxes.txt -rd reach=$(ECO_ROW_REACH_UM) \
	  -rd png=$(FMT_ROOT)/runs/fmt_slice_eco_marked.png -rd width=400 -rd height=480 -r $(FLOW_DIR)/eco_picture.py
