# ECO detailed routing of the open nets, the frozen wires in place

source $::env(FMT_FLOW)/common.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl

open_stage 5_1_grt.odb 1
set block [ord::get_db_block]

# Every open net needs its guides from global routing
set unguided 0
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} continue
  if {[$net getWire] ne "NULL"} continue
  incr open
  if {![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "5_1_grt.odb holds no guides for $unguided of its $open open nets"
}
puts "eco_route: $open open nets, each with its guides"

# Route the open nets in detail
set drc_report $::env(REPORTS_DIR)/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
eco_route_open $route_args

# Repair antennas on the routed nets and route again, up to three rounds
set round 0
while {[check_antennas] > 0 && $round < 3} {
  incr round
  puts "antenna repair, round $round"
  repair_antennas
  eco_route_open $route_args
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt]
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "router markers: $markers"
puts "antenna violations: $antennas"

write_stage 5_2_route
if {![design_is_routed]} {
  error "$::env(DESIGN_NAME) has unrouted nets"
}
# Markers left here are routed again by the routed repair stage, which fails on any that remain.
if {$antennas > 0} {
  error "routing left $antennas antenna violations"
}
