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
set netlist_cells $new_cells

# Find the macro row, the outline of the four banks
set row_left ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$row_left eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] row_left row_bottom row_right row_top
  }
  set row_left [expr {min($row_left, [$box xMin])}]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  set row_right [expr {max($row_right, [$box xMax])}]
  set row_top [expr {max($row_top, [$box yMax])}]
}
step [format "macro row (%.3f, %.3f) to (%.3f, %.3f) um" [um $row_left] [um $row_bottom] [um $row_right] [um $row_top]]

# The change's zone: the macro row's outline grown by ECO_ROW_REACH on every side, within the core
# It holds the ECO area, the free sites along the row's south edge, the two pin channels and the
# strip east of the row. The location rule of the specification judges the same box.
set reach [expr {round($::env(ECO_ROW_REACH) * $micron)}]
set core [$block getCoreArea]
set zone_left [expr {max([$core xMin], $row_left - $reach)}]
set zone_bottom [expr {max([$core yMin], $row_bottom - $reach)}]
set zone_right [expr {min([$core xMax], $row_right + $reach)}]
set zone_top [expr {min([$core yMax], $row_top + $reach)}]
if {$zone_bottom > $area_bottom} {
  error "the ECO area reaches below the change's zone"
}
step [format "zone (%.3f, %.3f) to (%.3f, %.3f) um, %.1f um around the macro row" \
  [um $zone_left] [um $zone_bottom] [um $zone_right] [um $zone_top] $::env(ECO_ROW_REACH)]

# Move each new cell that lies outside the zone to the zone's nearest point
# The legalizer then finds it a site within reach. Repair puts its buffers along the nets that it
# buffers, which can run far out of the zone.
proc eco_clamp_new {} {
  upvar #0 zone_left zone_left zone_bottom zone_bottom zone_right zone_right zone_top zone_top
  set clamped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_is_new $inst]} continue
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set new_x [expr {min(max($x, $zone_left), $zone_right - [$box getDX])}]
    set new_y [expr {min(max($y, $zone_bottom), $zone_top - [$box getDY])}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr clamped
    }
  }
  step "$clamped new cells moved into the zone from outside it"
}

# Keep the new cells in the zone
# Hard blockages cover the core outside the zone until the change's last legalization, so that the
# placer and the legalizer put no new cell, repair and hold buffers included, anywhere else. The
# soft blockages of the ECO area and the pin channels are taken off while the placer runs, since
# it counts them as full, and drawn again after it.
set zone_blockages {}
foreach box [list \
  [list [$core xMin] [$core yMin] [$core xMax] $zone_bottom] \
  [list [$core xMin] $zone_top [$core xMax] [$core yMax]] \
  [list [$core xMin] $zone_bottom $zone_left $zone_top] \
  [list $zone_right $zone_bottom [$core xMax] $zone_top]] {
  lassign $box x1 y1 x2 y2
  if {$x2 > $x1 && $y2 > $y1} {
    lappend zone_blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }
}
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}

# Place the new cells by global placement, every frozen cell fixed
# Each new cell starts at the ECO area's center. In release 1.0 the change was placed over the
# whole core and settled beside select and the sorter, a median 31 um from the ECO area.
foreach inst $new_cells {
  $inst setLocation [expr {($area_left + $area_right) / 2}] [expr {($area_bottom + $area_top) / 2}]
  $inst setPlacementStatus PLACED
}
global_placement -routability_driven -density $::env(ECO_PLACE_DENSITY) \
  -pad_left $::env(ECO_PAD_SITES) -pad_right $::env(ECO_PAD_SITES)
# The placer stops with a few percent of overflow, which left 23 cells in the blocked core up to 31 um
# below the zone, beyond the legalizer's reach.
eco_clamp_new
foreach soft $soft_blockages {
  lassign $soft x1 y1 x2 y2 density
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  $blockage setMaxDensity $density
}

# Legalize the new cells
# A failed legalization leaves its database behind for inspection. The placement is checked once
# the zone's blockages are lifted, since the check counts every frozen cell under them as off its
# row.
proc eco_legalize_new {} {
  eco_clamp_new
  if {[catch {detailed_placement} message]} {
    write_db $::env(RESULTS_DIR)/eco_layout_failed.odb
    error "legalization failed, database in eco_layout_failed.odb: $message"
  }
}
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left $::env(ECO_PAD_SITES) -right $::env(ECO_PAD_SITES)
eco_legalize_new

# Report where the new cells landed: in the ECO area, in the zone, and how far from the ECO area
# and from the macro row
proc place_report {cells} {
  upvar #0 area_left area_left area_bottom area_bottom area_right area_right area_top area_top
  upvar #0 row_left row_left row_bottom row_bottom row_right row_right row_top row_top
  upvar #0 zone_left zone_left zone_bottom zone_bottom zone_right zone_right zone_top zone_top micron micron
  set inside 0
  set in_zone 0
  set new_area 0.0
  set distances {}
  set row_gaps {}
  foreach inst $cells {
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
    lappend row_gaps [expr {max($row_left - [$box xMin], [$box xMax] - $row_right, \
      $row_bottom - [$box yMin], [$box yMax] - $row_top, 0) / double($micron)}]
    if {[$box xMin] >= $zone_left && [$box xMax] <= $zone_right && [$box yMin] >= $zone_bottom && [$box yMax] <= $zone_top} {
      incr in_zone
    }
  }
  set distances [lsort -real $distances]
  set row_gaps [lsort -real $row_gaps]
  set outside [llength $distances]
  if {!$outside} {
    set distances 0
  }
  set count [llength $cells]
  return [list \
    [format "new cells          %d, %.1f um2" $count $new_area] \
    [format "in the ECO area    %d (%.1f%%), %d outside" $inside [expr {100.0 * $inside / $count}] [expr {$count - $inside}]] \
    [format "distance of those   median %.2f um, 90%% %.2f um, largest %.2f um" \
      [lindex $distances [expr {$outside / 2}]] [lindex $distances [expr {$outside * 9 / 10}]] [lindex $distances end]] \
    [format "in the zone        %d of %d (within %.1f um of the macro row)" $in_zone $count $::env(ECO_ROW_REACH)] \
    [format "from the macro row  median %.2f um, largest %.2f um" \
      [lindex $row_gaps [expr {$count / 2}]] [lindex $row_gaps end]]]
}

# Measure the cell density of the bins that hold new cells
# Bins are 5.4 um square, ten rows, aligned to the core's corner. Frozen and new cells count.
proc bin_report {} {
  upvar #0 micron micron
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set size [expr {round(5.4 * $micron)}]
  set used {}
  set sites {}
  set new_bins {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {$size - ($x - [$core xMin]) % $size}]} {
      set bin [list [expr {($x - [$core xMin]) / $size}] [expr {([$box yMin] - [$core yMin]) / $size}]]
      set end [expr {min([$box xMax], [$core xMin] + ([lindex $bin 0] + 1) * $size)}]
      dict set sites $bin [expr {([dict exists $sites $bin] ? [dict get $sites $bin] : 0) + double($end - $x) * [$box dy]}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set bin [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $size}] [expr {([$box yMin] - [$core yMin]) / $size}]]
    dict set used $bin [expr {([dict exists $used $bin] ? [dict get $used $bin] : 0) + double([$box getDX]) * [$box getDY]}]
    if {[eco_is_new $inst]} {
      dict set new_bins $bin 1
    }
  }
  set densities {}
  foreach bin [dict keys $new_bins] {
    if {![dict exists $sites $bin] || [dict get $sites $bin] < 0.25 * $size * $size} continue
    lappend densities [expr {100.0 * [dict get $used $bin] / [dict get $sites $bin]}]
  }
  set densities [lsort -real $densities]
  set count [llength $densities]
  return [format "bins with new cells %d, density median %.1f%%, 90%% %.1f%%, largest %.1f%%" $count \
    [lindex $densities [expr {$count / 2}]] [lindex $densities [expr {$count * 9 / 10}]] [lindex $densities end]]
}

set placement_report [place_report $new_cells]
lappend placement_report [bin_report]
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
    set best [best_leaf $inst $leaves $load $limit [target_of $inst] $::env(ECO_CLOCK_REACH)]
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
set clock_low [tcl::mathfunc::min {*}$packer_arrivals]
set clock_high [tcl::mathfunc::max {*}$packer_arrivals]

# A new register that takes over a frozen register's loads is aimed at that register's arrival
# instead, since it launches the frozen paths that the frozen register launched. Aimed at the
# packer's mean, threshold_count[1] launched 17 ps later than select's count register had, and the
# frozen path from it to the packer's close_length[6] missed setup by 7 ps once routed.
set replaced {}
set diff_report [open $::env(ECO_DIFF_REPORT)]
foreach line [split [read $diff_report] "\n"] {
  if {![regexp {^\s+(\S+)/QN\s+->\s+(\S+)/QN\s*$} $line -> frozen_name new_name]} continue
  # The report prints bus indices plain, and the database keeps them escaped.
  set frozen_inst [$block findInst [string map {[ \\[ ] \\]} $frozen_name]]
  set new_name [string map {[ \\[ ] \\]} $new_name]
  if {$frozen_inst eq "NULL"} {
    error "eco_diff.rpt names $frozen_name, which the database does not hold"
  }
  set value [clock_arrival [$frozen_inst findITerm CLK]]
  if {$value ne ""} {
    dict set replaced $new_name $value
  }
}
close $diff_report
step [format "clock: %d new registers aimed at the frozen registers whose loads they took over" [dict size $replaced]]
proc target_of {inst} {
  if {[dict exists $::replaced [$inst getName]]} {
    return [dict get $::replaced [$inst getName]]
  }
  return $::clock_target
}
step [format "clock: target arrival %.1f ps, the mean of %d packer registers" $clock_target [llength $packer_arrivals]]

# Hang the new sinks on the leaves
step "clock: [llength $ungated_sinks] new sinks on the ungated tree"
hang_sinks $ungated_sinks [leaves_of $ungated] ungated $clock_target
dict for {name sinks} $gated_sinks {
  step "clock: [llength $sinks] new sinks behind $name"
  set gate [$block findInst $name]
  hang_sinks $sinks [leaves_of [tree_below [[$gate findITerm GCLK] getNet]]] [regsub -all {\W+} $name _] $clock_target
}

# Split cells or pins into groups of at most limit, halving along the longer side
# A pin stands at its cell's location. Each cut halves the group along its longer side. A single
# buffer for the 120 registers of the minima's lookup gave them a clock slew of 212 ps at TT.
proc place_of {item} {
  if {[string match *dbITerm* $item]} {
    return [[$item getInst] getLocation]
  }
  return [$item getLocation]
}
proc split_places {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set places [lmap item $items {concat [place_of $item] [list $item]}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap place [lsort -integer -index $axis $places] {lindex $place 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_places [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_places [lrange $sorted $half end] $limit]]
}

# The mean location of some cells or pins
proc centre_of {items} {
  set x 0
  set y 0
  foreach item $items {
    lassign [place_of $item] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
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

  set groups [split_places $sinks $leaf_limit]
  set group_index 0
  set gate_buffers {}
  foreach group $groups {
    lassign [centre_of $group] x y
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
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    add_new $buffer
    puts [format "  %s: %s drives %d registers" [$buffer getName] $master_name [llength $group]]
    lappend gate_buffers $buffer
    incr group_index
  }

  # Drive more than four group buffers through a level of larger buffers, four loads each
  # With the change spread along the macro row, one gate drove 16 buffers over the whole row and
  # its registers were clocked 140 ps after the packer's.
  set loads $gate_buffers
  if {[llength $gate_buffers] > 4} {
    set loads {}
    set cluster_index 0
    foreach cluster [split_places $gate_buffers 4] {
      lassign [centre_of $cluster] x y
      set name [regsub -all {\W+} "[$inst getName]_clock_trunk_$cluster_index" _]
      set buffer [odb::dbInst_create $block [$db findMaster [lindex $::env(CTS_BUFFERS) 1]] $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $gated_net
      [$buffer findITerm Y] connect $net
      foreach load $cluster {
        [$load findITerm A] disconnect
        [$load findITerm A] connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend clock_buffers $buffer
      add_new $buffer
      lappend loads $buffer
      puts [format "  %s: %s drives %d clock buffers" $name [lindex $::env(CTS_BUFFERS) 1] [llength $cluster]]
      incr cluster_index
    }
  }

  # Put the gate at the centre of its loads, and give it a larger size where it drives several
  lassign [centre_of $loads] x y
  $inst setLocation $x $y
  if {[llength $loads] > 1} {
    $inst swapMaster [$db findMaster $::env(ECO_CLOCK_GATE)]
  }
}
step "clock: [llength $clock_buffers] new clock buffers"

# Move each new clock gate to the net of the tree that brings its registers nearest the target
# The gate and its buffers delay the registers behind it, so the gate's own clock pin is aimed that
# much earlier than the target. The lookup's gate, behind two levels of buffers, needs an arrival
# earlier than any leaf's (on leaves alone its registers came 384 ps late), so every net of the
# ungated tree is a candidate, its arrival taken as the mean over its frozen loads and its distance
# as that of the nearest load. A net takes no more loads than the tree's largest leaf has.
estimate_parasitics -placement
set ungated_nets [tree_below [[$block findBTerm clk] getNet]]
set leaf_load {}
set leaf_limit 0
foreach net $ungated_nets {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  set leaf_limit [expr {max($leaf_limit, $count)}]
  dict set leaf_load [$net getId] $count
}
proc best_tap {inst nets load limit target reach} {
  set best ""
  foreach net $nets {
    if {[dict get $load [$net getId]] >= $limit} continue
    set span ""
    set values {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_new [$iterm getInst]]} continue
      set distance [distance $inst [$iterm getInst]]
      if {$span eq "" || $distance < $span} {
        set span $distance
      }
      set value [clock_arrival $iterm]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {$span eq "" || $span > $reach || ![llength $values]} continue
    set arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set cost [expr {abs($arrival - $target) + 0.5 * $span}]
    lappend best [list $cost $net $span $arrival]
  }
  return [lsort -real -index 0 $best]
}
# The tap is chosen by measurement: the best few nets by predicted arrival are tried in turn, each
# directly and through a delay buffer of its own, the registers' arrivals measured on placement
# parasitics, and the gate stays where its registers lie furthest inside the packer's range, then
# nearest its mean. Predicted from the gate's delay alone, the gates' registers landed up to 35 ps
# from the target, since the tap changes that delay; and the nets in reach offered some gates only
# an arrival about 20 ps early, which the delay buffer makes up. A net takes at most
# ECO_TAPS_PER_NET new gates, so that the frozen registers below it keep their arrivals.
proc gate_arrivals {inst} {
  set values {}
  foreach net [tree_below [[$inst findITerm GCLK] getNet]] {
    foreach sink [sinks_of $net] {
      set value [clock_arrival $sink]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  return $values
}
# Score a gate's registers: picoseconds outside the packer's range, then distance of the mean from
# the target
proc gate_target {inst} {
  set targets {}
  foreach net [tree_below [[$inst findITerm GCLK] getNet]] {
    foreach sink [sinks_of $net] {
      lappend targets [target_of [$sink getInst]]
    }
  }
  return [expr {[llength $targets] ? [tcl::mathop::+ {*}$targets] / [llength $targets] : $::clock_target}]
}
proc gate_score {inst} {
  set values [gate_arrivals $inst]
  if {![llength $values]} {
    return ""
  }
  set target [gate_target $inst]
  set outside 0.0
  foreach value $values {
    set outside [expr {$outside + max($::clock_low - $value, $value - $::clock_high, 0)}]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $outside [expr {abs($mean - $target)}] $mean]
}
proc better {a b} {
  return [expr {[lindex $a 0] < [lindex $b 0] - 0.01 || \
    (abs([lindex $a 0] - [lindex $b 0]) <= 0.01 && [lindex $a 1] < [lindex $b 1])}]
}
# Hang a gate on a net, directly or through its delay buffer
proc hang_gate {inst net delayed} {
  set gate_pin [$inst findITerm CLK]
  set buffer [[ord::get_db_block] findInst "[regsub -all {\W+} [$inst getName] _]_clock_delay"]
  $gate_pin disconnect
  if {!$delayed} {
    if {$buffer ne "NULL"} {
      set delay_net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delay_net
    }
    $gate_pin connect $net
    return
  }
  if {$buffer eq "NULL"} {
    set name "[regsub -all {\W+} [$inst getName] _]_clock_delay"
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(ECO_CLOCK_DELAY)] $name]
    set delay_net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $delay_net setSigType CLOCK
    [$buffer findITerm Y] connect $delay_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $gate_pin connect [[$buffer findITerm Y] getNet]
}
set new_taps {}
set delayed_gates {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![is_new $inst]} continue
    estimate_parasitics -placement
    set gate_pin [$inst findITerm CLK]
    set delayed [dict exists $delayed_gates [$inst getName]]
    set old [expr {$delayed ? [[[$block findInst "[regsub -all {\W+} [$inst getName] _]_clock_delay"] findITerm A] getNet] : [$gate_pin getNet]}]
    set gate_arrival [clock_arrival $gate_pin]
    set score [gate_score $inst]
    if {$score eq "" || $gate_arrival eq ""} continue
    set goal [expr {[gate_target $inst] - ([lindex $score 2] - $gate_arrival)}]
    set candidates {}
    foreach net $ungated_nets {
      if {$net eq $old || ![dict exists $new_taps [$net getId]] || [dict get $new_taps [$net getId]] < $::env(ECO_TAPS_PER_NET)} {
        lappend candidates $net
      }
    }
    set best [list {*}$score $old $delayed]
    set start_mean [lindex $score 2]
    foreach entry [lrange [best_tap $inst $candidates $leaf_load $leaf_limit $goal $::env(ECO_GATE_REACH)] 0 1] {
      foreach with_delay {0 1} {
        set net [lindex $entry 1]
        if {$net eq $old && $with_delay == $delayed} continue
        hang_gate $inst $net $with_delay
        estimate_parasitics -placement
        set trial [gate_score $inst]
        if {$trial ne "" && [better $trial $best]} {
          set best [list {*}$trial $net $with_delay]
        }
      }
    }
    lassign $best outside offset mean chosen with_delay
    hang_gate $inst $chosen $with_delay
    if {$with_delay} {
      dict set delayed_gates [$inst getName] 1
    } else {
      dict unset delayed_gates [$inst getName]
    }
    if {$chosen ne $old} {
      dict incr leaf_load [$chosen getId]
      dict incr leaf_load [$old getId] -1
      dict incr new_taps [$chosen getId]
      if {[dict exists $new_taps [$old getId]]} {
        dict incr new_taps [$old getId] -1
      }
      incr moved
    }
    lappend clock_nets $old $chosen
    puts [format "  pass %d  %-44s registers at %6.1f ps, were %6.1f ps, gate on %s%s" \
      $pass [$inst getName] $mean $start_mean [$chosen getName] [expr {$with_delay ? " through a delay buffer" : ""}]]
  }
  step "clock: pass $pass moved $moved gates"
}
foreach name [dict keys $delayed_gates] {
  set buffer [$block findInst "[regsub -all {\W+} $name _]_clock_delay"]
  lappend clock_buffers $buffer
  add_new $buffer
}
estimate_parasitics -placement

# Scan enable

# Give the new scan enable pins buffers of their own, each fed from the nearest net of the scan
# enable's buffer tree that already drives enable pins
# Hung on those nets directly, in the first attempt, the new pins loaded frozen buffers below the
# zone, and 294 enable pins came out over the 320 ps slew limit at SS, up to 464 ps. A group of new
# pins takes no more than the largest frozen net of the tree drives, and its buffer is of the kind
# that drives the net it hangs on.
set enable_root ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set enable_root [[[$iterm getInst] findITerm Y] getNet]
  }
}
set enable_nets {}
set new_enables {}
set enable_limit 0
foreach net [tree_below $enable_root] {
  set frozen_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SE"} continue
    if {[is_new [$iterm getInst]]} {
      lappend new_enables $iterm
    } else {
      incr frozen_loads
    }
  }
  if {$frozen_loads && $net ne $enable_root} {
    lappend enable_nets $net
    set enable_limit [expr {max($enable_limit, $frozen_loads)}]
  }
}
set enable_spans {}
set enable_buffers {}
if {[llength $new_enables]} {
  set groups [split_places $new_enables $enable_limit]
  foreach group $groups {
    lassign [centre_of $group] x y
    set best ""
    foreach net $enable_nets {
      lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
      set span [expr {hypot($dx - $x, $dy - $y) / $micron}]
      if {$best eq "" || $span < [lindex $best 0]} {
        set best [list $span $net]
      }
    }
    lassign $best span feed
    set master [[[$feed getFirstOutput] getInst] getMaster]
    set name "scan_enable_buffer_[llength $enable_buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      lappend clock_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
    lappend clock_nets $feed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    add_new $buffer
    lappend enable_buffers $buffer
    lappend enable_spans $span
    puts [format "  %s: %s drives %d enable pins, fed from %s %.1f um away" $name [$master getName] \
      [llength $group] [$feed getName] $span]
  }
  step [format "scan enable: %d new pins on %d new buffers, each fed from a tree net at most %.1f um away" \
    [llength $new_enables] [llength $enable_buffers] [tcl::mathfunc::max {*}$enable_spans]]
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
eco_legalize_new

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
set packer_low [tcl::mathfunc::min {*}$packer_arrivals]
set packer_high [tcl::mathfunc::max {*}$packer_arrivals]
set outside_range 0
foreach value $new_arrivals {
  if {$value < $packer_low || $value > $packer_high} {
    incr outside_range
  }
}
lappend clock_report [format "  new registers outside the packer's range  %d of %d" $outside_range [llength $new_arrivals]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![is_new $inst]} continue
  set cells {}
  foreach net [tree_below [[$inst findITerm GCLK] getNet]] {
    foreach sink [sinks_of $net] {
      lappend cells [get_cells [[$sink getInst] getName]]
    }
  }
  lappend clock_report [arrival_line "  behind [$inst getName]" [arrivals $cells]]
}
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
eco_legalize_new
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

# Report where the change's cells, buffers included, ended, and lift the zone's blockages
set placement_report [place_report $new_cells]
lappend placement_report [bin_report]
proc row_gap {inst} {
  set box [$inst getBBox]
  return [expr {max($::row_left - [$box xMin], [$box xMax] - $::row_right, \
    $::row_bottom - [$box yMin], [$box yMax] - $::row_top, 0) / double($::micron)}]
}
set group_report [list "The transplanted cells by what they read and drive" {*}[eco_group_report $netlist_cells row_gap]]
puts [join $group_report "\n"]
foreach blockage $zone_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement

# Take the wires off the frozen nets that cross a new cell on the lower layers as well
set crossing [eco_crossing_nets $new_cells [split $::env(ECO_CROSSING_LAYERS)] $reroute]
foreach id $crossing {
  dict set reroute $id 1
}
step "route: [llength $crossing] frozen nets cross new cells on $::env(ECO_CROSSING_LAYERS)"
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
  "nets to route        [dict size $reroute], $unwired of them unwired, [llength $crossing] of them for crossing new cells" \
  "" \
  {*}$group_report \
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
