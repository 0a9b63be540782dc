# ECO hold repair on the routed slice

source $::env(FMT_FLOW)/common.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl

read_libraries
read_db $::env(RESULTS_DIR)/5_3_setup.odb
set ::clock_tree_built 1
read_constraints
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Time on the extracted wires
# The extraction runs in a session of its own, as in the slice's setup stage.
set spef $::env(RESULTS_DIR)/5_3_setup.spef
file delete $spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FMT_FLOW)/fmt_slice/extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# Note every net's pins, so that the nets that hold buffers change are routed again
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getId] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Buffer the end points under the routed hold margin
# Rerouting the slice moved the frozen paths' hold by a few picoseconds, and flat timing reads
# hold 4 to 6 ps worse inside the chip than in the slice alone. Only hold buffers are added, in
# front of the failing end points, and every cell that is there stays where it is.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
unset_dont_use $::env(HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down
set_dont_use $::env(HOLD_BUFFERS)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Legalize the buffers and route the nets they split
set changed 0
foreach net [$block getNets] {
  set pins [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $pins_before [$net getId]] || [dict get $pins_before [$net getId]] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco_hold: $changed nets to route again"
global_route -start_incremental
eco_legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_congestion.rpt
route_detailed_stage 5_4_hold
