# ECO global routing

source $::env(FMT_FLOW)/common.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl

open_stage eco_layout.odb 1
set block [ord::get_db_block]

# Keep the wires inside the frozen slice's abstract
# The top was routed against the frozen abstract, whose obstructions end at the highest frozen
# shape, and sign-off requires the layout's abstract to be the one the top was made with. Routed
# again, one clock net ran 84 nm above that edge, so the band above it is blocked on every
# routing layer.
set micron [$block getDbUnitsPerMicron]
set file [open $::env(ECO_FROZEN_LEF)]
set abstract [read $file]
close $file
set obstructions [string range $abstract [string first "  OBS" $abstract] end]
if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $obstructions -> left bottom right top]} {
  error "no obstruction in $::env(ECO_FROZEN_LEF)"
}
set die [$block getDieArea]
set edge [expr {round($top * $micron)}]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
  odb::dbObstruction_create $block $layer [$die xMin] $edge [$die xMax] [$die yMax]
}
puts [format "eco_grt: routing blocked above y = %.3f um, the frozen abstract's edge" $top]

# Take the wires off every net but the supplies
# The whole slice is routed again from the kept placement, the M6 bands still blocked. Routed
# around the frozen wires, the change's nets overflowed global routing by 8,359 over the packer,
# and the first detailed pass then reported 815,686 markers and stopped on a broken net, because
# new pins sat under frozen wires that the incremental router would not move.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco_grt: wires taken off $unwired nets"

# Route
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose

# Repair the change's nets on global-route parasitics, the frozen rest held
estimate_parasitics -global_routing
eco_repair $::env(RESULTS_DIR)/eco_netlist_nets.txt

# Legalize the new cells and route the nets that moved
global_route -start_incremental
eco_legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt -verbose

# Report
estimate_parasitics -global_routing
report_stage 5_1_grt
write_stage 5_1_grt
