# ECO routing bound lifted

source $::env(FMT_FLOW)/common.tcl

read_db $::env(RESULTS_DIR)/5_3_hold.odb
set block [ord::get_db_block]

# Take off the obstructions that kept the rerouted wires inside the frozen abstract
# The abstract is written from every shape of the final database, obstructions included, so left in
# place they would grow it to the die's top edge.
set die [$block getDieArea]
set lifted 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    odb::dbObstruction_destroy $obstruction
    incr lifted
  }
}
if {!$lifted} {
  error "5_3_hold.odb holds no routing bound"
}
puts "eco_unbound: $lifted obstructions lifted, [llength [$block getObstructions]] left"
write_stage 5_4_unbound
