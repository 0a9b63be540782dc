# ECO placement, clock and scan

source $::env(FMT_FLOW)/common.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl

read_libraries
read_db $::env(RESULTS_DIR)/eco_netlist.odb
set ::clock_tree_built 1
read_constraints
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set started [clock seconds]
proc step {message} {
  puts [format "eco_layout: %4d s  %s" [expr {[clock seconds] - $::started}] $message]
}
proc um {value} {
  return [expr {$value / double($::micron)}]
}

# Note every net's pins, so that each net whose pins change loses its wires
set frozen_pins {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
  }
  dict set frozen_pins [$net getId] [lsort -integer $pins]
}
set reroute {}
set nets_file [open $::env(RESULTS_DIR)/eco_netlist_nets.txt]
foreach name [split [string trim [read $nets_file]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set reroute [$net getId] 1
  }
}
close $nets_file

# Take out the fill, so that free sites show
remove_fillers

# Find the ECO area, the soft blockage that the floorplan limits to 30%
set eco_area ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] == 30} {
    set eco_area [$blockage getBBox]
  }
}
if {$eco_area eq ""} {
  error "the database has no ECO area"
}
set area_left [$eco_area xMin]
set area_bottom [$eco_area yMin]
set area_right [$eco_area xMax]
set area_top [$eco_area yMax]
step [format "ECO area (%.3f, %.3f) to (%.3f, %.3f) um" [um $area_left] [um $area_bottom] [um $area_right] [um $area_top]]

# Lock the frozen cells, so that legalizing moves only new ones
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set frozen_places {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set frozen_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
}
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
step "[llength $new_cells] new cells, [llength $locked] frozen cells locked"

# Place the new cells by global placement, every frozen cell fixed
# The change has about as much cell area as the whole ECO area, and its logic reads select and
# the sorter far from the area. Held in and around the area, bin by bin, the new cells' nets came
# to 105 mm and global routing overflowed by 1,464 even with the upper layers less derated. The
# placer puts them beside the logic they connect, at 25 mm. The ECO area's soft blockage is taken
# off while it runs, since the placer counts it as full, and drawn again after.
foreach inst $new_cells {
  $inst setLocation [expr {($area_left + $area_right) / 2}] [expr {($area_bottom + $area_top) / 2}]
  $inst setPlacementStatus PLACED
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] == 30} {
    odb::dbBlockage_destroy $blockage
  }
}
global_placement -routability_driven -density $::env(ECO_PLACE_DENSITY) \
  -pad_left $::env(ECO_PAD_SITES) -pad_right $::env(ECO_PAD_SITES)
set eco_blockage [odb::dbBlockage_create $block $area_left $area_bottom $area_right $area_top]
$eco_blockage setSoft
$eco_blockage setMaxDensity 30

# Legalize the new cells
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left $::env(ECO_PAD_SITES) -right $::env(ECO_PAD_SITES)
detailed_placement
check_placement

# Report where the new cells landed
set inside 0
set new_area 0.0
set distances {}
foreach inst $new_cells {
  set box [$inst getBBox]
  set new_area [expr {$new_area + [$box getDX] * [$box getDY] / double($micron * $micron)}]
  set dx [expr {max($area_left - [$box xMin], [$box xMax] - $area_right, 0)}]
  set dy [expr {max($area_bottom - [$box yMin], [$box yMax] - $area_top, 0)}]
  set span [expr {hypot($dx, $dy) / $micron}]
  if {$span == 0} {
    incr inside
  } else {
    lappend distances $span
  }
}
set distances [lsort -real $distances]
set outside [llength $distances]
if {!$outside} {
  set distances 0
}
set count [llength $new_cells]

# Measure the cell density in the ECO area, frozen and new cells together
set occupied 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set overlap_x [expr {min([$box xMax], $area_right) - max([$box xMin], $area_left)}]
  set overlap_y [expr {min([$box yMax], $area_top) - max([$box yMin], $area_bottom)}]
  if {$overlap_x > 0 && $overlap_y > 0} {
    set occupied [expr {$occupied + $overlap_x * $overlap_y}]
  }
}
set area_size [expr {($area_right - $area_left) * double($area_top - $area_bottom)}]
set placement_report [list \
  [format "new cells          %d, %.1f um2" $count $new_area] \
  [format "in the ECO area    %d (%.1f%%), %d outside" $inside [expr {100.0 * $inside / $count}] [expr {$count - $inside}]] \
  [format "distance of those   median %.2f um, 90%% %.2f um, largest %.2f um" \
    [lindex $distances [expr {$outside / 2}]] [lindex $distances [expr {$outside * 9 / 10}]] [lindex $distances end]] \
  [format "ECO area density   %.1f%% of %.1f um2" [expr {100.0 * $occupied / $area_size}] [expr {$area_size / double($micron * $micron)}]]]
puts [join $placement_report "\n"]
step "new cells placed"

# Note the nets of the new cells for routing
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getId] 1
    }
  }
}

# Clock hook-up

# Collect the frozen tree: the ungated nets from clk through buffers, and each clock gate's nets
proc tree_below {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}

# Return the clock sinks of a net: register and clock gate clock pins
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF|ICG)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Leaf nets drive sinks and no buffer or macro
proc leaves_of {nets} {
  set leaves {}
  foreach net $nets {
    set leaf [expr {[llength [sinks_of $net]] > 0}]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || [string match BUF* [$master getName]])} {
        set leaf 0
      }
    }
    if {$leaf && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] ax ay
  lassign [$inst_b getLocation] bx by
  return [expr {hypot($ax - $bx, $ay - $by) / $::micron}]
}

proc is_new {inst} {
  return [dict exists $::new_names [$inst getName]]
}
proc add_new {inst} {
  lappend ::new_cells $inst
  dict set ::new_names [$inst getName] 1
}

# Hang sinks on the nearest leaf that stays within the tree's largest leaf load, or on new leaf
# buffers fed from the net above the nearest leaf
set clock_buffers {}
set clock_nets {}
# The late clock arrival at SS of a clock pin, and of a leaf as the mean over its frozen sinks
proc clock_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}
proc leaf_arrival {net} {
  if {![dict exists $::leaf_arrivals [$net getId]]} {
    set values {}
    foreach sink [sinks_of $net] {
      if {[is_new [$sink getInst]]} continue
      set value [clock_arrival $sink]
      if {$value ne ""} {
        lappend values $value
      }
    }
    dict set ::leaf_arrivals [$net getId] [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : ""}]
  }
  return [dict get $::leaf_arrivals [$net getId]]
}
set leaf_arrivals {}

# Choose for a sink the leaf within reach whose arrival is nearest the sink's target, a micron of
# distance counting as much as half a picosecond of arrival
proc best_leaf {inst leaves load limit target reach} {
  set best ""
  foreach net $leaves {
    if {[dict get $load [$net getId]] >= $limit} continue
    set span [distance $inst [[$net getFirstOutput] getInst]]
    if {$span > $reach} continue
    set arrival [leaf_arrival $net]
    if {$arrival eq ""} continue
    set cost [expr {abs($arrival - $target) + 0.5 * $span}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $span $arrival]
    }
  }
  return $best
}

proc hang_sinks {sinks leaves tag target} {
  set limit 0
  set load {}
  foreach net $leaves {
    set count [llength [sinks_of $net]]
    set limit [expr {max($limit, $count)}]
    dict set load [$net getId] $count
  }
  set left {}
  foreach sink $sinks {
    set inst [$sink getInst]
    set best [best_leaf $inst $leaves $load $limit $target $::env(ECO_CLOCK_REACH)]
    if {$best eq ""} {
      lappend left $sink
      continue
    }
    lassign $best cost net span arrival
    set old [$sink getNet]
    $sink disconnect
    $sink connect $net
    dict incr load [$net getId]
    lappend ::clock_nets $old $net
    puts [format "  %-50s on %s, %.1f um from its buffer, leaf at %.1f ps" [[$sink getInst] getName] [$net getName] $span $arrival]
  }

  # Hang the rest on new leaf buffers, in groups along x
  set left [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $left]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  for {set first 0} {$first < [llength $left]} {incr first $limit} {
    set group [lrange $left $first [expr {$first + $limit - 1}]]
    set x 0
    set y 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set nearest ""
    foreach net $leaves {
      lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set span [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
      if {$nearest eq "" || $span < [lindex $nearest 0]} {
        set nearest [list $span $net]
      }
    }
    set leaf_buffer [[[lindex $nearest 1] getFirstOutput] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set name "eco_${tag}_clock_buffer_[llength $::clock_buffers]"
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    set net [odb::dbNet_create [ord::get_db_block] "eco_${tag}_clock_[llength $::clock_buffers]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::clock_buffers $buffer
    add_new $buffer
    lappend ::clock_nets $feed $net
    foreach sink $group {
      lappend ::clock_nets [$sink getNet]
      $sink disconnect
      $sink connect $net
    }
    puts [format "  %s fed from %s (beside %s), %d sinks" $name [$feed getName] [$leaf_buffer getName] [llength $group]]
  }
}

# Find the new sinks on the ungated tree and on frozen gates' nets
set ungated [tree_below [[$block findBTerm clk] getNet]]
set ungated_sinks {}
foreach net $ungated {
  foreach sink [sinks_of $net] {
    if {[is_new [$sink getInst]]} {
      lappend ungated_sinks $sink
    }
  }
}
set gated_sinks {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [is_new $inst]} continue
  foreach net [tree_below [[$inst findITerm GCLK] getNet]] {
    foreach sink [sinks_of $net] {
      if {[is_new [$sink getInst]]} {
        dict lappend gated_sinks [$inst getName] $sink
      }
    }
  }
}

# Take the new sinks off the tree while its arrivals are measured
# Synthesis left them on the nets where it found their clock, so they load the tree's upper nets
# and make every arrival about 125 ps late.
foreach sink [concat $ungated_sinks {*}[dict values $gated_sinks]] {
  lappend clock_nets [$sink getNet]
  $sink disconnect
}

# Aim every new register's clock at the mean arrival of the packer's frozen registers
# The packer reads the new stage, so the stage then neither takes time from the packer nor gives
# select's launch an early capture. In the first trial, hung on the nearest leaf, the new
# registers' clocks spread from 218 to 378 ps against the packer's 281 to 322 ps.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set packer_arrivals {}
foreach inst [$block getInsts] {
  if {![string match u_packer.* [$inst getName]] || [is_new $inst] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set value [clock_arrival [$inst findITerm CLK]]
  if {$value ne ""} {
    lappend packer_arrivals $value
  }
}
set clock_target [expr {[tcl::mathop::+ {*}$packer_arrivals] / [llength $packer_arrivals]}]
step [format "clock: target arrival %.1f ps, the mean of %d packer registers" $clock_target [llength $packer_arrivals]]

# Hang the new sinks on the leaves
step "clock: [llength $ungated_sinks] new sinks on the ungated tree"
hang_sinks $ungated_sinks [leaves_of $ungated] ungated $clock_target
dict for {name sinks} $gated_sinks {
  step "clock: [llength $sinks] new sinks behind $name"
  set gate [$block findInst $name]
  hang_sinks $sinks [leaves_of [tree_below [[$gate findITerm GCLK] getNet]]] [regsub -all {\W+} $name _] $clock_target
}

# Split a gate's registers into groups no larger than the tree's largest leaf
# Each cut halves the group along its longer side. A single buffer for the 120 registers of the
# minima's lookup gave them a clock slew of 212 ps at TT.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set places [lmap sink $sinks {concat [[$sink getInst] getLocation] [list $sink]}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap place [lsort -integer -index $axis $places] {lindex $place 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

# Give each new clock gate a buffer for each group of its registers, as the tree gives every frozen
# gate its own
set leaf_limit 0
foreach net [leaves_of [tree_below [[$block findBTerm clk] getNet]]] {
  set leaf_limit [expr {max($leaf_limit, [llength [sinks_of $net]])}]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![is_new $inst]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [sinks_of $gated_net]
  if {![llength $sinks]} continue
  $gated_net setSigType CLOCK
  set groups [split_sinks $sinks $leaf_limit]
  set group_index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set master_name [lindex $::env(CTS_BUFFERS) [expr {[llength $group] > 10 ? 1 : 0}]]
    set suffix [expr {[llength $groups] > 1 ? "_$group_index" : ""}]
    set buffer [odb::dbInst_create $block [$db findMaster $master_name] \
      [regsub -all {\W+} "[$inst getName]_clock_buffer$suffix" _]]
    set net [odb::dbNet_create $block "[regsub -all {\W+} [$gated_net getName] _]_buffered$suffix"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    add_new $buffer
    puts [format "  %s: %s drives %d registers" [$buffer getName] $master_name [llength $group]]
    incr group_index
  }
}
step "clock: [llength $clock_buffers] new clock buffers"

# Move each new clock gate to the leaf that brings its registers nearest the target
# The gate and its buffer delay the registers behind it, so the gate's own clock pin is aimed that
# much earlier than the target.
estimate_parasitics -placement
set leaf_arrivals {}
set ungated_leaves [leaves_of [tree_below [[$block findBTerm clk] getNet]]]
set leaf_load {}
set leaf_limit 0
foreach net $ungated_leaves {
  set count [llength [sinks_of $net]]
  set leaf_limit [expr {max($leaf_limit, $count)}]
  dict set leaf_load [$net getId] $count
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![is_new $inst]} continue
  set gate_pin [$inst findITerm CLK]
  set registers {}
  foreach net [tree_below [[$inst findITerm GCLK] getNet]] {
    foreach sink [sinks_of $net] {
      set value [clock_arrival $sink]
      if {$value ne ""} {
        lappend registers $value
      }
    }
  }
  set gate_arrival [clock_arrival $gate_pin]
  if {![llength $registers] || $gate_arrival eq ""} continue
  set delay [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $gate_arrival}]
  set goal [expr {$clock_target - $delay}]
  set best [best_leaf $inst $ungated_leaves $leaf_load $leaf_limit $goal $::env(ECO_CLOCK_REACH)]
  if {$best eq ""} continue
  lassign $best cost net span arrival
  set old [$gate_pin getNet]
  if {$net ne $old && abs($arrival - $goal) + 5.0 < abs($gate_arrival - $goal)} {
    $gate_pin disconnect
    $gate_pin connect $net
    dict incr leaf_load [$net getId]
    dict incr leaf_load [$old getId] -1
    lappend clock_nets $old $net
  } else {
    set arrival $gate_arrival
  }
  puts [format "  %-50s gate and buffer %5.1f ps, clock pin at %6.1f ps for %6.1f ps, on %s" \
    [$inst getName] $delay $arrival $goal [[$gate_pin getNet] getName]]
}

# Scan enable

# Hang each new scan enable pin on the nearest net of the scan enable's buffer tree that already
# drives enable pins, in place of the port buffer's output
set enable_root ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set enable_root [[[$iterm getInst] findITerm Y] getNet]
  }
}
set enable_nets {}
set new_enables {}
foreach net [tree_below $enable_root] {
  set frozen_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SE"} continue
    if {[is_new [$iterm getInst]]} {
      lappend new_enables $iterm
    } else {
      set frozen_loads 1
    }
  }
  if {$frozen_loads && $net ne $enable_root} {
    lappend enable_nets $net
  }
}
set enable_spans {}
foreach iterm $new_enables {
  set best ""
  foreach net $enable_nets {
    set span [distance [$iterm getInst] [[$net getFirstOutput] getInst]]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $net]
    }
  }
  lappend clock_nets [$iterm getNet] [lindex $best 1]
  $iterm disconnect
  $iterm connect [lindex $best 1]
  lappend enable_spans [lindex $best 0]
}
if {[llength $enable_spans]} {
  step [format "scan enable: %d new pins on %d tree nets, at most %.1f um from their buffer" [llength $new_enables] \
    [llength [lsort -unique [lmap iterm $new_enables {$iterm getNet}]]] [tcl::mathfunc::max {*}$enable_spans]]
}

# Scan

# Follow a net through buffers to the scan input or scan port that it feeds
proc scan_link {net} {
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      return [list port $port $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list pin $iterm $net]
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [scan_link [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Trace every chain from its scan input port
set chains {}
set chain_count $::env(SCAN_CHAINS)
set port_offset $::env(SCAN_PORT_OFFSET)
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[[expr {$port_offset + $chain}]\]"] getNet]
  set flops {}
  set links {}
  while {1} {
    set link [scan_link $net]
    if {$link eq ""} {
      error "chain $chain ends without a scan output after [llength $flops] flops"
    }
    lappend links $link
    if {[lindex $link 0] eq "port"} break
    set flop [[lindex $link 1] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > $::env(SCAN_CHAIN_LIMIT) + 1000} {
      error "chain $chain does not end"
    }
  }
  dict set chains $chain [list $flops $links]
}

# Share the new scan flops in equal parts among all the chains, so that they stay balanced
# Each flop, nearest first, goes to the nearest chain that still has room, and the chains end at
# most one flop apart. In the first trial the flops went to the three chains that pass within
# 10 um, which left those 81 flops longer.
set open_flops {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open_flops $inst
  }
}
set nearest_chains {}
foreach inst $open_flops {
  set spans {}
  dict for {chain data} $chains {
    set best ""
    foreach flop [lindex $data 0] {
      set span [distance $inst $flop]
      if {$best eq "" || $span < $best} {
        set best $span
      }
    }
    lappend spans [list $best $chain]
  }
  dict set nearest_chains $inst [lsort -real -index 0 $spans]
}
set quota [expr {[llength $open_flops] / $chain_count}]
set extra [expr {[llength $open_flops] % $chain_count}]
set joining {}
set order [lsort -real -index 0 [lmap inst $open_flops {list [lindex [dict get $nearest_chains $inst] 0 0] $inst}]]
foreach entry $order {
  set inst [lindex $entry 1]
  foreach candidate [dict get $nearest_chains $inst] {
    set chain [lindex $candidate 1]
    set taken [expr {[dict exists $joining $chain] ? [llength [dict get $joining $chain]] : 0}]
    if {$taken < $quota || ($taken == $quota && $extra > 0)} {
      if {$taken == $quota} {
        incr extra -1
      }
      dict lappend joining $chain $inst
      break
    }
  }
}
step "scan: [llength $open_flops] new scan flops to stitch, $quota or one more in each of $chain_count chains"

# Insert each chain's new flops as one run, snaking through the rows as the stitcher does, after
# the frozen flop nearest the run's first flop. The run takes over that flop's link, hold buffers
# included, and its last flop drives the link's old load.
set row_height [expr {round(2.7 * $micron)}]
set scan_nets {}
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] flops links
  if {![dict exists $joining $chain]} {
    lappend lengths [list $chain [llength $flops] 0 [llength $flops]]
    continue
  }
  set rows {}
  foreach inst [dict get $joining $chain] {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {$y / $row_height}] [list $x $inst]
  }
  set run {}
  set westward 1
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {$westward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend run [lindex $member 1]
    }
    set westward [expr {!$westward}]
  }

  # Find the frozen flop nearest the run's first flop, or the chain's start
  set best ""
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set span [distance [lindex $run 0] [lindex $flops $index]]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $index]
    }
  }
  set after [lindex $best 1]
  lassign [lindex $links [expr {$after + 1}]] kind target link_net

  # Splice the run into the link
  set previous $link_net
  foreach inst $run {
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "eco_scan_[regsub -all {\W+} [$inst getName] _]"]
      [$inst findITerm QN] connect $output
    }
    lappend scan_nets $previous
    set previous $output
  }
  if {$kind eq "port"} {
    $target disconnect
    $target connect $previous
  } else {
    $target disconnect
    $target connect $previous
  }
  lappend scan_nets $previous $link_net
  set added [llength $run]
  lappend lengths [list $chain [llength $flops] $added [expr {[llength $flops] + $added}]]
  puts [format "  chain %d: %d new flops after %s, %.1f um away" $chain $added \
    [[lindex $flops $after] getName] [lindex $best 0]]
}

# Report the chains and their parity
# Every SDFH inverts, so a chain flips its parity when it gains an odd number of flops.
set chain_report {}
foreach entry $lengths {
  lassign $entry chain before added after
  if {$after > $::env(SCAN_CHAIN_LIMIT)} {
    error "chain $chain holds $after flops, over $::env(SCAN_CHAIN_LIMIT)"
  }
  set parity [expr {$after % 2 ? "inverts" : "keeps"}]
  set change [expr {$added % 2 ? "parity changes" : "parity kept"}]
  lappend chain_report [format "  chain %d  %4d + %3d = %4d flops, scan_out %s scan_in, %s" \
    $chain $before $added $after $parity $change]
}
puts [join $chain_report "\n"]
step "scan: stitched"

# Legalize the clock buffers
detailed_placement
check_placement

# Timing on placement parasitics
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Report the clock arrival of the new registers against the packer's, late at SS
proc arrivals {cells} {
  set values {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne ""} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return $values
}
proc arrival_line {label values} {
  if {![llength $values]} {
    return [format "  %-28s none" $label]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "  %-28s %4d registers, %6.1f to %6.1f ps, mean %6.1f ps" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}
set new_registers {}
set new_header {}
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match u_packer.* [$inst getName]]} {
    lappend new_header [get_cells [$inst getName]]
  } else {
    lappend new_registers [get_cells [$inst getName]]
  }
}
set packer {}
foreach cell [get_cells u_packer.*] {
  if {[string match SDFH* [get_property $cell ref_name]] && [lsearch -exact $new_header $cell] < 0} {
    lappend packer $cell
  }
}
set packer_arrivals [arrivals $packer]
set new_arrivals [arrivals [concat $new_registers $new_header]]
set all_arrivals [concat $packer_arrivals $new_arrivals]
set clock_report [list \
  "Clock arrival at the register clock pins, SS, late, placement parasitics" \
  [arrival_line "packer registers, frozen" $packer_arrivals] \
  [arrival_line "threshold registers, new" [arrivals $new_registers]] \
  [arrival_line "packer header bits, new" [arrivals $new_header]] \
  [format "  skew over both groups        %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]]
puts [join $clock_report "\n"]

# Repair slew, setup and hold on the nets that the change touched, the frozen rest held
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
eco_repair $::env(RESULTS_DIR)/eco_netlist_nets.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_layout_setup.rpt

set resized {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master && ![is_new $inst]} {
    lappend resized $name
  }
}
step "repair: [llength $resized] frozen cells resized in place"
foreach inst [$block getInsts] {
  if {![dict exists $frozen_places [$inst getName]] && ![is_new $inst]} {
    add_new $inst
  }
}

# Legalize the repair buffers
detailed_placement
check_placement
global_connect
check_supplies
report_worst_slack -max
report_worst_slack -min
step "repair: done"

# Check that no frozen cell moved
proc check_frozen {} {
  set moved 0
  dict for {name place} $::frozen_places {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    if {[concat [$inst getLocation] [$inst getOrient]] ne $place} {
      incr moved
      puts "moved: $name"
    }
  }
  if {$moved} {
    error "$moved frozen cells moved"
  }
}
check_frozen

# Take the wires off every net whose pins changed
foreach net [$block getNets] {
  set id [$net getId]
  if {![dict exists $frozen_pins $id]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
  }
  if {[lsort -integer $pins] ne [dict get $frozen_pins $id]} {
    dict set reroute $id 1
  }
}
foreach net [concat $clock_nets $scan_nets] {
  if {$net ne "NULL"} {
    dict set reroute [$net getId] 1
  }
}
set unwired 0
foreach id [dict keys $reroute] {
  set net [odb::dbNet_getNet $block $id]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
step "route: wires taken off $unwired changed nets"

# Report
set lines [list \
  {*}$placement_report \
  "clock buffers added  [llength $clock_buffers]" \
  "frozen cells resized [llength $resized], in place" \
  "nets to route        [dict size $reroute], $unwired of them unwired" \
  "" \
  {*}$clock_report \
  "" \
  "Scan chains" \
  {*}$chain_report]
set report [open $::env(REPORTS_DIR)/eco_layout.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# Write the database with the frozen cells still locked, and the list of them for the routing stage
set locked_file [open $::env(RESULTS_DIR)/eco_locked.txt w]
foreach inst $locked {
  puts $locked_file [$inst getName]
}
close $locked_file
write_db $::env(RESULTS_DIR)/eco_layout.odb
step "wrote $::env(RESULTS_DIR)/eco_layout.odb"
