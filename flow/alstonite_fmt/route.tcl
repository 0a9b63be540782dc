# Top routing

source $::env(FMT_FLOW)/common.tcl
source $::env(FMT_FLOW)/alstonite_fmt/legalize.tcl

set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  open_stage 4_1_cts.odb 1
} else {
  open_stage 5_1_grt.odb 1
}

# Count the reserved M6 bands, which the floorplan drew as obstructions over the whole die
set block [ord::get_db_block]
set bands 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    incr bands
  }
}
puts "M6 bands kept free: $bands"
if {$bands == 0} {
  error "the database holds no reserved M6 bands"
}

if {$step eq "global"} {
  # Route
  # Global routing stops on overflow, so a congested top never reaches detailed routing.
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose

  # Repair on global-route parasitics
  # The scan enable is held by case analysis in both modes, so its nets get no slew unless the case
  # is lifted. Repaired on placement parasitics alone, its routed slew reached 0.36 ns at the
  # south input registers, over the 0.32 ns limit.
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  read_constraints
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  unset_dont_use $::env(HOLD_BUFFERS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

  # Legalize the new cells and route the nets that moved
  global_route -start_incremental
  legalize
  check_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt -verbose
  global_connect
  check_supplies

  # Report
  estimate_parasitics -global_routing
  report_stage 5_1_grt

  write_stage 5_1_grt
  exit
}

# Route in detail
route_detailed
