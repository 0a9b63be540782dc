# Slice timing views from the routed database

source $::env(FMT_FLOW)/common.tcl
source $::env(FMT_FLOW)/fmt_slice/view_arcs.tcl

# Load one corner only, so the view gets that corner's clock-to-output
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
source $::env(PLATFORM_TCL)
define_corners $corner
foreach file $::env(${corner}_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $::env(FINAL_DIR)/6_final.odb

# Time the built tree on the extracted parasitics
# The SDC goes first, because a load set after read_spef is timed wrongly until the SPEF is read again.
# The views' constraints leave out the port budgets, whose reference search also propagated the
# clock, so the clock is propagated here.
set ::timing_views 1
set ::clock_tree_built 1
read_constraints [file dirname $::env(FMT_FLOW)]/constraints/fmt_slice_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/6_final.spef
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Write the model, then measure its boundary arcs again
# The functional view keeps the plain name, because the top's flow and sign-off read one view a corner.
set views $::env(SLICE_VIEW_DIR)
file mkdir $views
if {$mode eq "func"} {
  set name fmt_slice_$corner
} else {
  set name fmt_slice_${mode}_$corner
}
write_timing_model -library_name $name -cell_name fmt_slice $views/$name.model.lib
write_view_arcs $views/$name.arcs $::env(FINAL_DIR)/6_final.spef $::env(VIEW_CLOCK_SLEWS) $::env(VIEW_DATA_SLEWS) $::env(VIEW_LOADS)
exec python3 $::env(FMT_FLOW)/fmt_slice/view_tables.py $views/$name.model.lib $views/$name.arcs $views/$name.lib >@ stdout
puts "wrote $views/$name.lib from 6_final"
