# ECO timing repair on the routed slice, every other wire held

source $::env(FMT_FLOW)/common.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl

open_stage 5_3_setup.odb 1
set block [ord::get_db_block]

# Time on the extracted wires
# The setup stage extracted 5_2_route.odb, whose wires its threshold swaps kept.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
set_propagated_clock [all_clocks]
proc hold_line {} {
  set parts {}
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0]
    lappend parts [format "%s %.2f ps" $corner [get_property $path slack]]
  }
  return [join $parts ", "]
}
set before_hold [hold_line]
puts "eco_hold: worst hold before repair: $before_hold"

# Lock every placed cell, so that only the hold buffers move in legalization
# The change's cells are routed, so they stay where they are too, and get their status back after.
set routed_new {}
set change {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend routed_new $inst
    dict set change [$inst getName] 1
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Clock earlier each new gate or new register that launches a path short of ECO_ROUTED_SETUP_MARGIN
# Once routed, the frozen path from the threshold stage's count register through the packer's logic
# to close_length[6] missed setup by 5 ps after the threshold swaps: the new register drives the
# frozen buffer that select's count register drove, from a clock 17 ps later. Sizing the change's
# cells found nothing to gain. The gate or register moves to the net of the ungated tree in reach
# whose arrival lies nearest that much earlier, never later; both nets are routed again below.
proc pin_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
}
set retapped {}
set clock_open {}
set short {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_ROUTED_SETUP_MARGIN) -group_path_count 100 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[catch {sta::sta_to_db_pin $start} start_pin] || $start_pin eq "NULL"} continue
  set clock_pin [[$start_pin getInst] findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  # The cell to move: the new gate in front of the register, or a new register that hangs on the
  # frozen tree itself
  set gate ""
  set net [$clock_pin getNet]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && ![dict exists $change [[[$net getFirstOutput] getInst] getName]]} {
    set gate [$clock_pin getInst]
  }
  while {$gate eq "" && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $driver
      break
    }
    if {![string match BUF* $master]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$gate eq "" || ![dict exists $change [$gate getName]]} continue
  set need [expr {$::env(ECO_ROUTED_SETUP_MARGIN) - [get_property $path slack]}]
  if {![dict exists $short [$gate getName]] || [dict get $short [$gate getName]] < $need} {
    dict set short [$gate getName] $need
  }
}
set tree [tree_below [[$block findBTerm clk] getNet]]
dict for {name need} $short {
  set gate [$block findInst $name]
  set gate_pin [$gate findITerm CLK]
  set now [pin_arrival $gate_pin]
  if {$now eq ""} continue
  set goal [expr {$now - $need - 3.0}]
  set best ""
  foreach net $tree {
    if {$net eq [$gate_pin getNet]} continue
    set span ""
    set values {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $change [[$iterm getInst] getName]]} continue
      lassign [$gate getLocation] gx gy
      lassign [[$iterm getInst] getLocation] lx ly
      set distance [expr {hypot($gx - $lx, $gy - $ly) / double([$block getDbUnitsPerMicron])}]
      if {$span eq "" || $distance < $span} {
        set span $distance
      }
      set value [pin_arrival $iterm]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {$span eq "" || $span > $::env(ECO_GATE_REACH) || ![llength $values]} continue
    set arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$arrival > $now - $need} continue
    if {$best eq "" || abs($arrival - $goal) < abs([lindex $best 1] - $goal)} {
      set best [list $net $arrival]
    }
  }
  if {$best eq ""} {
    puts [format "eco_hold: no net in reach clocks %s %.1f ps earlier" $name $need]
    continue
  }
  lassign $best net arrival
  dict set clock_open [[$gate_pin getNet] getId] 1
  dict set clock_open [$net getId] 1
  $gate_pin disconnect
  $gate_pin connect $net
  lappend retapped $gate
  puts [format "eco_hold: %s moved from %.1f ps to %s at %.1f ps, %.1f ps short" $name $now [$net getName] $arrival $need]
}
set sized {}
report_worst_slack -max

# Repair hold to ECO_ROUTED_HOLD_MARGIN, setup kept
# Routed, the change loads the frozen leaves that its registers hang on, and the threshold swaps of
# the setup stage speed up frozen paths, so some frozen paths lose hold margin. The slice with the
# change keeps at least the frozen slice's hold margin at FF.
unset_dont_use $::env(HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_dont_use $::env(HOLD_BUFFERS)
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    lappend buffers $inst
  } elseif {[$inst getMaster] ne [dict get $masters [$inst getName]] && ![dict exists $change [$inst getName]]} {
    $inst swapMaster [dict get $masters [$inst getName]]
    puts "eco_hold: [$inst getName] given its size back"
  }
}
puts "eco_hold: [llength $buffers] hold buffers"
# A site of padding on either side, as every cell of the slice has: abutted to a frozen flop, a hold
# buffer left that flop's scan enable pin without an access point (DRT-1231).
if {[llength [concat $buffers $sized]]} {
  set_placement_padding -instances [get_cells [lmap inst [concat $buffers $sized] {$inst getName}]] \
    -left $::env(ECO_PAD_SITES) -right $::env(ECO_PAD_SITES)
}
detailed_placement
check_placement
global_connect
check_supplies

# Route the nets of the buffers and the grown cells, and the frozen nets that cross them, every
# other wire held
set moved [concat $buffers $sized]
set open $clock_open
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set open [$net getId] 1
    }
  }
}
foreach id [eco_crossing_nets $moved [split $::env(ECO_CROSSING_LAYERS)] $open] {
  dict set open $id 1
}
set unwired 0
foreach id [dict keys $open] {
  set wire [[odb::dbNet_getNet $block $id] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco_hold: [dict size $open] nets to route, $unwired of them unwired"
if {[llength $moved] || [dict size $open]} {
  # The routing bound of the global-route stage is still in the database.
  pin_access
  set held [eco_hold_wires [$block getNets]]
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_3_hold_congestion.rpt -verbose
  set drc_report $::env(REPORTS_DIR)/5_3_hold_drc.rpt
  eco_route_open [list -output_drc $drc_report -verbose 1] held
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_hold_antennas.rpt]
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  eco_release_wires $held
  puts "router markers: $markers"
  puts "antenna violations: $antennas"
  if {$markers > 0 || $antennas > 0} {
    write_stage 5_3_hold
    error "hold repair routing left $markers markers and $antennas antenna violations"
  }
}
foreach inst $routed_new {
  $inst setPlacementStatus PLACED
}
write_stage 5_3_hold
if {![design_is_routed]} {
  error "$::env(DESIGN_NAME) has unrouted nets"
}
