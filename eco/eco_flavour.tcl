# ECO threshold flavours of the new registers on the routed and extracted slice, every wire in place

source $::env(FMT_FLOW)/common.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl

set input $::env(RESULTS_DIR)/5_4_unbound.odb
read_libraries
read_db $input
set ::clock_tree_built 1
read_constraints

# Time on the wires as routed
# The hold stage sized, retapped and buffered on the setup stage's extraction, with the nets that it
# moved not yet routed. Once they were routed, the new registers of the threshold stage launched
# the paths to the packer's close_length[6] 3.4 ps short of setup at SS in sign-off: their SDFHx1
# drive the packer's logic from a clock up to 58 ps after the packer's own. The extraction runs in
# a session of its own, because it drops the routing's patch wires from the database it runs on.
set spef $::env(RESULTS_DIR)/5_4_unbound.spef
file delete $spef
set ::env(EXTRACT_STAGE) 5_4_unbound
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FMT_FLOW)/fmt_slice/extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
proc worst_line {} {
  set parts [list [format "setup %.2f ps" [sta::worst_slack -max]]]
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
      error "no hold path is timed at $corner"
    }
    lappend parts [format "hold %s %.2f ps" $corner [get_property $path slack]]
  }
  return [join $parts ", "]
}
puts "eco_flavour: before: [worst_line]"

# Give each new register that launches a path short of ECO_FLAVOUR_SETUP_MARGIN the faster
# threshold flavour of its size
# The flavours share one layout, so a swap moves no pin and every wire stays valid. Frozen
# registers keep their flavour, and the paths' logic took the fast flavour in the setup stage.
set margin $::env(ECO_FLAVOUR_SETUP_MARGIN)
set swapped {}
for {set round 1} {$round <= 10} {incr round} {
  set registers {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 \
      -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[catch {sta::sta_to_db_pin $start} start_pin] || $start_pin eq "NULL"} continue
    set inst [$start_pin getInst]
    if {![eco_is_new $inst]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFHx[0-9]+_ASAP7_75t)_(R|L)$} $master -> base]} {
      dict set registers [$inst getName] [list $master ${base}_SL [get_cells -of_objects $start]]
    }
  }
  if {![dict size $registers]} break
  dict for {name change} $registers {
    lassign $change from to cell
    set lib_cell [get_lib_cells -quiet */$to]
    if {![llength $lib_cell]} {
      error "the libraries hold no $to for $name"
    }
    replace_cell $cell [lindex $lib_cell 0]
    lappend swapped $name
    puts "eco_flavour: round $round: $name from $from to $to"
  }
  puts "eco_flavour: round $round: [worst_line]"
}
puts "eco_flavour: [llength $swapped] new registers given the fast flavour"

# Refuse a result that misses setup, or that takes hold below the frozen slice's margin
set setup [sta::worst_slack -max]
if {$setup < 0} {
  error [format "setup is still %.2f ps short after the flavour swaps" $setup]
}
foreach corner $::env(CORNERS) {
  set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0] slack]
  if {$hold < $::env(ECO_FLAVOUR_HOLD_FLOOR)} {
    error [format "the flavour swaps leave hold at %s at %.2f ps, under %s ps" $corner $hold $::env(ECO_FLAVOUR_HOLD_FLOOR)]
  }
}
write_stage 5_5_flavour
