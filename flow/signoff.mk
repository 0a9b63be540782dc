# Sign-off of both levels and the project's own checks, frozen and with the ECO slice

SIGNOFF_STEP = $(FMT_ROOT)/flow/signoff_step.sh
SIGNOFF_OWN_ITEMS = flat_timing vt ir_sum latency xcheck scan top_scan floorplan top_floorplan
SIGNOFF_ECO_ITEMS = $(addsuffix _eco,$(SIGNOFF_OWN_ITEMS))

.PHONY: signoff signoff-start signoff-slice signoff-top signoff-own $(addprefix signoff-own-,$(SIGNOFF_OWN_ITEMS))
.PHONY: signoff-slice-eco signoff-top-eco signoff-own-eco $(addprefix signoff-own-,$(SIGNOFF_ECO_ITEMS))

# Every item runs, even after a failure, so that the summary lists them all.
# The layouts come from slice-final and top-final, which the back-end flow defines. The slice's
# sign-off runs beside the top's back end, which needs only the slice's views. The ECO levels follow
# in the same order once the frozen ones are judged, since the ECO starts from the frozen databases.
signoff: signoff-start
	@$(MAKE) --no-print-directory slice-final-views
	-@$(MAKE) --no-print-directory -j 2 signoff-slice top-final
	-@$(MAKE) --no-print-directory signoff-top
	-@$(MAKE) --no-print-directory -k signoff-own
	-@$(MAKE) --no-print-directory eco-views
	-@$(MAKE) --no-print-directory -j 2 signoff-slice-eco eco-top-final
	-@$(MAKE) --no-print-directory signoff-top-eco
	-@$(MAKE) --no-print-directory -k signoff-own-eco
	@$(SIGNOFF_STEP) --verdict slice top $(SIGNOFF_OWN_ITEMS) slice_eco top_eco $(SIGNOFF_ECO_ITEMS)

signoff-start:
	@$(SIGNOFF_STEP) --start

# Sign-off command, slice first, because the top's levels check reads the slice's run
# SIGNOFF_FLAGS = --record renews the figures in runs/signoff.csv after a change that moves them.
SIGNOFF_FLAGS ?=

signoff-slice: slice-final
	@$(SIGNOFF_STEP) slice signoff run signoff/fmt_slice.toml -j 8 $(SIGNOFF_FLAGS)

signoff-top: top-final
	@$(SIGNOFF_STEP) top signoff run signoff/alstonite_fmt.toml -j 8 $(SIGNOFF_FLAGS)

# Own checks, on the final layouts and the sign-off runs' netlists, parasitics and reports
signoff-own: $(addprefix signoff-own-,$(SIGNOFF_OWN_ITEMS))

signoff-own-flat_timing:
	@$(SIGNOFF_STEP) flat_timing sh tests/run_flat_timing.sh

signoff-own-vt:
	@$(SIGNOFF_STEP) vt openroad -no_init -no_splash -exit tests/check_vt.tcl

signoff-own-ir_sum:
	@$(SIGNOFF_STEP) ir_sum python3 tests/check_ir_sum.py

signoff-own-latency:
	@$(SIGNOFF_STEP) latency sh tests/run_latency.sh

signoff-own-xcheck:
	@$(SIGNOFF_STEP) xcheck sh tests/run_xcheck.sh

signoff-own-scan:
	@$(SIGNOFF_STEP) scan sh tests/run_scan.sh build/fmt_slice/final/6_final.odb fmt_slice 10

signoff-own-top_scan:
	@$(SIGNOFF_STEP) top_scan sh tests/run_scan.sh build/alstonite_fmt/final/6_final.odb alstonite_fmt 46 build/fmt_slice/final/6_final.odb

signoff-own-floorplan:
	@$(SIGNOFF_STEP) floorplan $(MAKE) --no-print-directory check-floorplan

signoff-own-top_floorplan:
	@$(SIGNOFF_STEP) top_floorplan $(MAKE) --no-print-directory check-top-floorplan CHECK_DB=build/alstonite_fmt/final/6_final.odb

# ECO sign-off, each level in its own folder
signoff-slice-eco: eco-final
	@$(SIGNOFF_STEP) slice_eco signoff run signoff/fmt_slice_eco.toml -j 8 --out build/signoff/fmt_slice_eco $(SIGNOFF_FLAGS)

signoff-top-eco: eco-top-final
	@$(SIGNOFF_STEP) top_eco signoff run signoff/alstonite_fmt_eco.toml -j 8 --out build/signoff/alstonite_fmt_eco $(SIGNOFF_FLAGS)

# Own checks with the ECO slice, on the ECO runs and layouts and the patched sources
signoff-own-eco: $(addprefix signoff-own-,$(SIGNOFF_ECO_ITEMS))

signoff-own-flat_timing_eco:
	@$(SIGNOFF_STEP) flat_timing_eco env SLICE_OUT=build/signoff/fmt_slice_eco TOP_OUT=build/signoff/alstonite_fmt_eco \
	  SLICE_VIEWS=$(ECO_VIEWS) BUILD_DIR=$(FMT_ROOT)/build/checks/flat_timing_eco sh tests/run_flat_timing.sh

signoff-own-vt_eco:
	@$(SIGNOFF_STEP) vt_eco env VT_SLICE_DB=$(ECO_FINAL)/6_final.odb VT_TOP_DB=$(ECO_TOP_FINAL)/6_final.odb \
	  openroad -no_init -no_splash -exit tests/check_vt.tcl

signoff-own-ir_sum_eco:
	@$(SIGNOFF_STEP) ir_sum_eco python3 tests/check_ir_sum.py \
	  --slice build/signoff/fmt_slice_eco/report.json --top build/signoff/alstonite_fmt_eco/report.json

# The patched latency test states the ECO's region latency of 11 cycles.
signoff-own-latency_eco:
	@$(SIGNOFF_STEP) latency_eco env BUILD_DIR=$(FMT_ROOT)/build/checks/latency_eco sh $(ECO_SRC)/tests/run_latency.sh

signoff-own-xcheck_eco:
	@$(SIGNOFF_STEP) xcheck_eco env BUILD_DIR=$(FMT_ROOT)/build/checks/xcheck_eco sh tests/run_xcheck.sh $(ECO_SRC)/rtl

signoff-own-scan_eco:
	@$(SIGNOFF_STEP) scan_eco env BUILD_DIR=$(FMT_ROOT)/build/scan/fmt_slice_eco \
	  sh tests/run_scan.sh $(ECO_FINAL)/6_final.odb fmt_slice 10

signoff-own-top_scan_eco:
	@$(SIGNOFF_STEP) top_scan_eco env BUILD_DIR=$(FMT_ROOT)/build/scan/alstonite_fmt_eco \
	  sh tests/run_scan.sh $(ECO_TOP_FINAL)/6_final.odb alstonite_fmt 46 $(ECO_FINAL)/6_final.odb

# The final ECO slice is judged against the frozen database that the ECO started from.
signoff-own-floorplan_eco:
	@$(SIGNOFF_STEP) floorplan_eco $(ORFS) DESIGN_CONFIG=$(ECO_CONFIG) run RUN_SCRIPT=$(FLOW_DIR)/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(ECO_FINAL)/6_final.odb CHECK_FROZEN_DB=$(ECO_FROZEN_DB)

signoff-own-top_floorplan_eco:
	@$(SIGNOFF_STEP) top_floorplan_eco $(MAKE) --no-print-directory check-top-floorplan CHECK_DB=$(ECO_TOP_FINAL)/6_final.odb
