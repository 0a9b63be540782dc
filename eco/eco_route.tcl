# ECO detailed routing, every frozen wire held

source $::env(FMT_FLOW)/common.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl

open_stage 5_1_grt.odb 1
set block [ord::get_db_block]
# Hold the same wires as in global routing
set held [eco_hold_wires [$block getNets]]

# Every open net needs its guides from global routing
# grt::have_routes cannot tell, since the held nets' guides were dropped.
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} continue
  if {![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "5_1_grt.odb holds no guides for $unguided open nets"
}

# Route the open nets in detail
set drc_report $::env(REPORTS_DIR)/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
eco_route_open $route_args held

# Repair antennas on the routed nets and route again, up to three rounds
set round 0
while {[check_antennas] > 0 && $round < 3} {
  incr round
  puts "antenna repair, round $round"
  repair_antennas
  eco_route_open $route_args held
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt]
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "router markers: $markers"
puts "antenna violations: $antennas"

# Give the held nets back their wires and write the stage
eco_release_wires $held
write_stage 5_2_route
if {![design_is_routed]} {
  error "$::env(DESIGN_NAME) has unrouted nets"
}
if {$markers > 0 || $antennas > 0} {
  error "routing left $markers markers and $antennas antenna violations"
}
