# ECO global routing, every frozen wire held

source $::env(FMT_FLOW)/common.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl

open_stage eco_layout.odb 1
set block [ord::get_db_block]

# Keep the wires inside the frozen slice's abstract
# Routed again in release 1.0, one clock net ran 84 nm above its edge.
eco_bound_routing $::env(ECO_FROZEN_LEF)

# Take the wires off the frozen nets listed in ECO_ROUTE_FREED
# The detailed router stopped on a pin of each (DRT-1231, no access point) whenever it moved the
# net's frozen wire; routed again with the open nets, the net passes.
foreach name $::env(ECO_ROUTE_FREED) {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "ECO_ROUTE_FREED names $name, which the database does not hold"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco_grt: wire taken off $name"
  }
}

# Route the open nets globally around the held wires
# The layout stage took the wires off each net whose pins changed or moved, and off each frozen
# net whose wire crossed a new cell's pins. Only those nets are routed. Global routing stops on
# overflow, so a crowded change never reaches detailed routing. The guides of the routed nets stay
# in the database for the detailed router.
eco_global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose
report_worst_slack -max
report_worst_slack -min
write_stage 5_1_grt
