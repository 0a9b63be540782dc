# ECO global routing, every frozen wire held

source $::env(FMT_FLOW)/common.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl

open_stage eco_layout.odb 1
set block [ord::get_db_block]

# Keep the wires inside the frozen slice's abstract
# Routed again in release 1.0, one clock net ran 84 nm above its edge.
eco_bound_routing $::env(ECO_FROZEN_LEF)

# Find the pins' access points with every net still a plain net
# With the held nets special, the pin access step crashed writing its access points back to the
# database (dbITerm::setAccessPoint); without access points, global routing left the bank and port
# pins outside the guides (DRT-0215, DRT-0218).
pin_access

# Hold every wire that the layout stage left on its net
# The layout stage took the wires off each net whose pins changed or moved, and off each frozen
# net whose wire crossed a new cell's pins. Only those nets are routed here.
set held [eco_hold_wires [$block getNets]]
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend routed [$net getName]
  }
}
puts "eco_grt: [llength $routed] nets to route around the held wires"

# Route the open nets globally
# Global routing stops on overflow, so a crowded change never reaches detailed routing.
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose

# Give the held nets back their wires and write the stage
# The guides of the routed nets stay in the database for the detailed router.
eco_release_wires $held
report_worst_slack -max
report_worst_slack -min
write_stage 5_1_grt
