# Slice timing views from the routed database

source $::env(FMT_FLOW)/common.tcl

# Load one corner only, so the view gets that corner's clock-to-output
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
define_corners $corner
foreach file $::env(${corner}_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $::env(FINAL_DIR)/6_final.odb

# Time the built tree on the extracted parasitics
# The SDC goes first, because a load set after read_spef is timed wrongly until the SPEF is read again.
set ::timing_views 1
set ::clock_tree_built 1
read_constraints
read_spef $::env(FINAL_DIR)/6_final.spef
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Write the view
set views $::env(SLICE_VIEW_DIR)
file mkdir $views
write_timing_model -library_name fmt_slice_$corner -cell_name fmt_slice $views/fmt_slice_$corner.lib
puts "wrote $views/fmt_slice_$corner.lib from 6_final"
