# Alstonite-FMT build

.DEFAULT_GOAL := all
SHELL := /bin/bash

include flow/flow.mk
include flow/backend.mk
include flow/top_backend.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/eco.mk
include flow/eco_top.mk

.PHONY: all test model check-cases check-bumps check-latency check-xcheck check-scan check-top-floorplan slice-gpl check-floorplan early-slice early-top

all: handoff

# Landing tests, as CI runs them
test:
	tests/run_tests.sh

# Reference model
model:
	python3 -m pytest -q model

# Regenerate the vectors and require them unchanged
check-cases:
	python3 tests/cases/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Regenerate the top's supply bumps, frozen and with the ECO slice, and require them unchanged
check-bumps:
	python3 flow/alstonite_fmt/bumps.py
	git diff --exit-code --stat -- signoff/alstonite_fmt.toml signoff/alstonite_fmt_eco.toml

# Region and input latency
check-latency:
	sh tests/run_latency.sh

# Four-state run from an unknown start
check-xcheck:
	sh tests/run_xcheck.sh

# Shift through every chain of the placed slice
check-scan: slice-place
	sh tests/run_scan.sh $(SLICE_RESULTS)/3_3_repair.odb fmt_slice 10

# Slice through global placement and scan stitching
slice-gpl: slice-floorplan
	@$(call slice_stage,3_1_place,fmt_slice/place,2_3_pdn.odb)
	@$(call slice_stage,3_2_scan_stitch,scan_stitch,3_1_place.odb)

# Floorplan and scan targets on the placed slice
check-floorplan: slice-check

# Floorplan targets on the top, placed unless CHECK_DB names another database
CHECK_DB ?= $(TOP_RESULTS)/3_3_repair.odb
check-top-floorplan:
	CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -exit flow/check_top_floorplan.tcl

# Constraints before routing
early-slice: slice-gpl
	signoff run signoff/fmt_slice.toml --early $(SLICE_RESULTS)/3_2_scan_stitch.odb --out build/tests/early-fmt_slice

# The routed slice's views do not exist yet here, so the top is judged against the placed ones.
early-top: top-synth
	@mkdir -p build/tests
	sed 's|build/fmt_slice/views/|build/fmt_slice/views_placed/|g' signoff/alstonite_fmt.toml > build/tests/alstonite_fmt_early.toml
	signoff run build/tests/alstonite_fmt_early.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/tests/early-alstonite_fmt
