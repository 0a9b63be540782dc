# ECO timing repair on the routed slice, every other wire in place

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

# Size up each new register that launches a path short of ECO_SIZE_SETUP_MARGIN
# Once routed, the frozen path from the threshold stage's count register through the packer's logic
# to close_length[6] missed setup by 5 to 6 ps after the threshold swaps: the new register drives
# the frozen logic that select's count register drove, from a clock up to 17 ps later, and its
# SDFHx1 takes 91 ps from clock to output at SS. Each size of the register's own flavour is tried
# on the extracted wires, the register keeps the one that gives its output the best slack, and it
# is legalized and its nets routed again below. Sized only below 3 ps on this estimate, the first
# count register's path gained 3 ps, and the second's came out at -3.4 ps in sign-off.
# The paths are read first, since a path found before a cell is replaced is no longer valid after.
set sized {}
set starts {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SIZE_SETUP_MARGIN) -group_path_count 200 -endpoint_path_count 20] {
  set start [get_property $path startpoint]
  if {[catch {sta::sta_to_db_pin $start} start_pin] || $start_pin eq "NULL"} continue
  set name [[$start_pin getInst] getName]
  if {[dict exists $change $name]} {
    dict set starts $name $start
  }
}
dict for {name start} $starts {
  set inst [$block findInst $name]
  set first [[$inst getMaster] getName]
  if {![regexp {^(SDFH)x[0-9]+(_ASAP7_75t_[A-Z]+)$} $first -> base flavour]} continue
  set cell [get_cells -of_objects $start]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set best [list [get_property $output slack_max] $first]
  foreach size {1 2 3 4} {
    set lib_cell [get_lib_cells -quiet */${base}x${size}${flavour}]
    if {![llength $lib_cell]} continue
    replace_cell $cell [lindex $lib_cell 0]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set slack [get_property $output slack_max]
    if {$slack > [lindex $best 0]} {
      set best [list $slack [get_full_name [lindex $lib_cell 0]]]
    }
  }
  set keep [lindex [split [lindex $best 1] /] end]
  replace_cell $cell [lindex [get_lib_cells */$keep] 0]
  if {$keep ne $first} {
    $inst setPlacementStatus PLACED
    lappend sized $inst
    puts [format "eco_hold: %s sized from %s to %s, %.1f ps at its output" $name $first $keep [lindex $best 0]]
  }
}
report_worst_slack -max

# Clock earlier each new gate or new register that still launches a path short of
# ECO_ROUTED_SETUP_MARGIN
# The gate or register moves to the net of the ungated tree in reach whose arrival lies nearest
# that much earlier, never later; both nets are routed again below.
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
report_worst_slack -max

# Give the change's loads on a frozen net over the slew limit a buffer of their own
# Routed, net285, an input buffer's net with 56 frozen loads below the zone, came out at 361 ps
# against the 320 ps limit at SS once the change had hung four loads in the zone on it. The
# change's loads on such a net move behind a new buffer at their centre, which lies in the zone,
# so that the frozen driver keeps the load that it had in the frozen slice.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_log [utl::teeStringEnd]
set slew_nets {}
foreach line [split $slew_log "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name term]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "the slew report names $inst_name, which the database does not hold"
  }
  set net [[$inst findITerm $term] getNet]
  if {$net ne "NULL"} {
    dict set slew_nets [$net getId] $net
  }
}
puts "eco_hold: [dict size $slew_nets] nets over the slew limit"
set slew_buffers 0
dict for {id net} $slew_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $change [[$driver getInst] getName]]} continue
  set new_loads {}
  set frozen_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $change [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      incr frozen_loads
    }
  }
  if {![llength $new_loads] || !$frozen_loads} continue
  set x 0
  set y 0
  foreach iterm $new_loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set name "slew_buffer_$slew_buffers"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)] $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  $buffer setLocation [expr {$x / [llength $new_loads]}] [expr {$y / [llength $new_loads]}]
  $buffer setPlacementStatus PLACED
  incr slew_buffers
  puts "eco_hold: $name takes [llength $new_loads] of the change's loads off [$net getName], $frozen_loads frozen loads left"
}
puts "eco_hold: $slew_buffers buffers for the change's loads on nets over the slew limit"

# Repair hold to ECO_ROUTED_HOLD_MARGIN, setup kept
# Routed, the change loads the frozen leaves that its registers hang on, and the threshold swaps of
# the setup stage speed up frozen paths, so some frozen paths lose hold margin. The slice with the
# change keeps at least the frozen slice's hold margin at FF.
unset_dont_use $::env(HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Name this pass's buffers as the location rule's exception
# A buffer that repairs a frozen endpoint stands on that endpoint's frozen path, which can lie
# far below the zone; the location rule excepts eco_hold_* for that reason.
set renamed 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] || [string match slew_buffer_* [$inst getName]]} continue
  $inst rename "eco_hold_$renamed"
  incr renamed
}
puts "eco_hold: $renamed buffers of the first hold pass named eco_hold_*"

# Repair hold again to ECO_CHANGE_HOLD_MARGIN on the change's own nets, every other net and the
# frozen cells on them held
# Repaired to 16 ps here with the nets that the stage moves not yet routed, the threshold stage's
# own paths came out at 11.9 ps at FF in sign-off. Repaired to 20 ps everywhere, the frozen paths
# that the frozen slice left between 16 and 20 ps took 402 buffers.
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set own 0
  foreach iterm [$net getITerms] {
    if {[dict exists $change [[$iterm getInst] getName]] || ![dict exists $masters [[$iterm getInst] getName]]} {
      set own 1
      break
    }
  }
  if {!$own} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set held_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $change [$inst getName]] || ![dict exists $masters [$inst getName]]} continue
  set held 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      set held 0
      break
    }
  }
  if {$held} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
puts "eco_hold: $held_nets nets and $held_cells frozen cells held for the change's own hold repair"
repair_timing -hold -hold_margin $::env(ECO_CHANGE_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Name this pass's buffers that stand in front of a frozen endpoint as the first pass's are
# A net of the change can also reach a frozen register, and this pass then repairs that frozen
# endpoint as well: in the second run of the change beside the banks record, hold8297 stood between
# select's sel_valid, whose net the change loads, and the packer's close_end[1] scan input, 31.6 um
# from the macro row. Such a buffer drives only frozen loads, directly or through more of this
# pass's buffers, and stands at the frozen endpoint where the frozen slice placed it, which is
# the location rule's reason for eco_hold_*.
set second {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] || [string match eco_hold_* $name] || [string match slew_buffer_* $name]} continue
  dict set second $name $inst
}
proc frozen_loads_only {inst second masters change} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set name [[$load getInst] getName]
      if {[dict exists $second $name]} {
        if {![frozen_loads_only [$load getInst] $second $masters $change]} {
          return 0
        }
      } elseif {![dict exists $masters $name] || [dict exists $change $name]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}
# Every buffer is judged before any is renamed, since the walk finds this pass's buffers by name.
set frozen_ends [dict filter $second script {name inst} {frozen_loads_only $inst $second $masters $change}]
dict for {name inst} $frozen_ends {
  puts "eco_hold: $name of the second hold pass drives frozen loads only, named eco_hold_$renamed"
  $inst rename "eco_hold_$renamed"
  incr renamed
}
set renamed_second [dict size $frozen_ends]
puts "eco_hold: $renamed_second buffers of the second hold pass named eco_hold_*, [expr {[dict size $second] - $renamed_second}] left"
eco_release_frozen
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
# other wire in place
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

# Route again the nets at the route stage's last markers
# The detailed router can end with a few violations that it no longer tries to repair in place
# (six end-of-line keep-outs on M2 in the run of the change beside the banks record); their nets
# are routed again here with their neighbours' wires in place.
set file [open $::env(REPORTS_DIR)/5_2_route_drc.rpt]
set marker_nets 0
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]] {
  foreach source [split [string trim $sources]] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $open [$net getId]]} {
      dict set open [$net getId] 1
      incr marker_nets
    }
  }
}
close $file
puts "eco_hold: $marker_nets nets at the route stage's markers"
set unwired 0
foreach id [dict keys $open] {
  set wire [[odb::dbNet_getNet $block $id] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco_hold: [dict size $open] nets to route, $unwired of them unwired"
if {[dict size $open]} {
  # The routing bound of the global-route stage is still in the database.
  set rules [eco_drop_rules]
  eco_global_route -congestion_report_file $::env(REPORTS_DIR)/5_3_hold_congestion.rpt -verbose
  set drc_report $::env(REPORTS_DIR)/5_3_hold_drc.rpt
  eco_route_open [list -output_drc $drc_report -verbose 1]
  eco_restore_rules $rules
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_hold_antennas.rpt]
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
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
