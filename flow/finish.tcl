# Fill and final database

source $::env(FMT_FLOW)/common.tcl

read_libraries
if {[info exists ::env(ROUTED_STAGE)]} {
  read_db $::env(RESULTS_DIR)/$::env(ROUTED_STAGE).odb
} else {
  read_db $::env(RESULTS_DIR)/5_2_route.odb
}
set ::clock_tree_built 1
read_constraints

# Fix the tap and edge cells, and place again the cells that an ECO kept locked through its routing
# The tap cells come locked from their insertion and stay fixed in the final database, so that a
# later change can move none of them.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    $inst setPlacementStatus FIRM
    incr fixed
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "tap and edge cells fixed: $fixed"

# Fill every gap in the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
check_placement
global_connect
check_supplies

# Write the final database
set final $::env(FINAL_DIR)
file mkdir $final
write_db $final/6_final.odb
puts "wrote $final/6_final.odb"

# Write the DEF for streaming
# The reserved M6 bands stay in the database for later routing, but are left out of the DEF so that
# the GDS holds no blockage shapes.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $final/6_final.def
puts "wrote $final/6_final.def"

# Write the netlist without the physical cells
set physical [list {*}$::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
write_verilog -remove_cells $physical $final/6_final.v
puts "wrote $final/6_final.v"

# Extract the parasitics and report timing on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/6_final.spef
puts "wrote $final/6_final.spef"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $final/6_final.spef
}
set report $::env(REPORTS_DIR)/6_final.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 >> $report
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_design_area
