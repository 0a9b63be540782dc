# Slice floorplan and scan check

set database $::env(RESULTS_DIR)/3_3_repair.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
puts "checking $database"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

# Record a figure and whether it meets its rule
proc judge {name value rule passed} {
  global failures
  puts [format "%-6s %-34s %-14s %s" [expr {$passed ? "pass" : "FAIL"}] $name $value $rule]
  if {!$passed} {
    lappend failures $name
  }
}

proc um {value} {
  return [expr {$value / double($::micron)}]
}

# List the layer and box of every routed segment and via of a net
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
          lappend shapes [list $layer [$shape yMin] [$shape yMax]]
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape yMin] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Find the banks in bank order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  regexp {bank\D*(\d+)} [$inst getName] -> index
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
judge "banks" [llength $banks] "4" [expr {[llength $banks] == 4}]

# Check the macro row
set halo [expr {round(2.0 * $micron)}]
set row_bottom ""
set previous_right ""
foreach bank $banks expected {MY R0 MY R0} gap {0 10 0 10} {
  lassign $bank index inst
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  judge "bank $index orientation" $orientation $expected [expr {$orientation eq $expected}]
  judge "bank $index status" [$inst getPlacementStatus] "FIRM or LOCKED" \
    [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
  if {$row_bottom eq ""} {
    set row_bottom [$box yMin]
  }
  judge "bank $index row" [format "%.3f" [um [$box yMin]]] "one row" [expr {[$box yMin] == $row_bottom}]
  judge "bank $index north edge" [format "%.3f" [um [expr {[$core yMax] - [$box yMax]}]]] "under 1 um" \
    [expr {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < $micron}]
  if {$previous_right ne ""} {
    set channel [um [expr {[$box xMin] - $previous_right}]]
    judge "bank $index west gap" [format "%.3f um" $channel] "$gap to [expr {$gap + 1}] um" \
      [expr {$channel >= $gap && $channel < $gap + 1}]
  }
  set previous_right [$box xMax]
}

# Measure utilization of the area left for standard cells
# The banks and their halos come off the core. The planned ECO cells count at the average cell area.
# Fill is left out, because a final database has every gap filled.
set free [expr {double([$core dx]) * [$core dy]}]
foreach bank $banks {
  set box [[lindex $bank 1] getBBox]
  set x1 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set x2 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y1 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set y2 [expr {min([$core yMax], [$box yMax] + $halo)}]
  set free [expr {$free - double($x2 - $x1) * ($y2 - $y1)}]
}
proc cell_area {block} {
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  return [list $area $cells]
}
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
lassign [cell_area $block] cell_area cells

# A database that holds the change is judged against the one it started from (CHECK_FROZEN_DB),
# which was sized with the allowance. The change may grow the cell area by that allowance, taken at
# the frozen mean cell size, and by the tolerance of the target.
if {[info exists ::env(CHECK_FROZEN_DB)] && $::env(CHECK_FROZEN_DB) ne ""} {
  set frozen_path $::env(CHECK_FROZEN_DB)
  if {![file readable $frozen_path]} {
    error "cannot read the frozen database $frozen_path"
  }
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $frozen_path
  set frozen_block [[$frozen_db getChip] getBlock]
  puts "       frozen database $frozen_path"
  lassign [cell_area $frozen_block] frozen_area frozen_cells
  set eco_area [expr {$::env(ECO_CELLS) * $frozen_area / $frozen_cells}]
  set utilization [expr {100.0 * $cell_area / $free}]
  set growth [expr {100.0 * ($cell_area - $frozen_area) / $free}]
  set allowance [expr {100.0 * $eco_area / $free}]
  puts [format "       cell area %.0f um2, frozen %.0f um2, ECO allowance %.0f um2, free area %.0f um2, utilization %.1f%%" \
    [expr {$cell_area / $micron / $micron}] [expr {$frozen_area / $micron / $micron}] \
    [expr {$eco_area / $micron / $micron}] [expr {$free / $micron / $micron}] $utilization]
  judge "utilization added by the change" [format "%.1f%%" $growth] [format "<= %.1f + %s%%" $allowance $tolerance] \
    [expr {$growth <= $allowance + $tolerance}]
} else {
  set eco_area [expr {$::env(ECO_CELLS) * $cell_area / $cells}]
  set utilization [expr {100.0 * ($cell_area + $eco_area) / $free}]
  puts [format "       cell area %.0f um2, ECO allowance %.0f um2, free area %.0f um2" \
    [expr {$cell_area / $micron / $micron}] [expr {$eco_area / $micron / $micron}] [expr {$free / $micron / $micron}]]
  judge "utilization" [format "%.1f%%" $utilization] "$target +- $tolerance%" \
    [expr {abs($utilization - $target) <= $tolerance}]
}

# Check that no cell sits in a bank halo
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach bank $banks {
    set bank_box [[lindex $bank 1] getBBox]
    if {[$box xMax] > [$bank_box xMin] - $halo && [$box xMin] < [$bank_box xMax] + $halo
        && [$box yMax] > [$bank_box yMin] - $halo && [$box yMin] < [$bank_box yMax] + $halo} {
      incr intruders
    }
  }
}
judge "cells in bank halos" $intruders "0" [expr {$intruders == 0}]

# Locate the cells that the change added
if {[info exists frozen_block]} {
  set frozen_names {}
  foreach inst [$frozen_block getInsts] {
    dict set frozen_names [$inst getName] 1
  }

  # Find the ECO area, the soft blockage that the floorplan limits to 30%
  set eco_box ""
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] == 30} {
      set eco_box [$blockage getBBox]
    }
  }
  judge "ECO area" [expr {$eco_box eq "" ? "none" : "found"}] "found" [expr {$eco_box ne ""}]

  # Measure each new cell's distance from the ECO area, and the area's density
  set added 0
  set inside 0
  set distances {}
  set occupied 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || $eco_box eq ""} continue
    set box [$inst getBBox]
    set overlap_x [expr {min([$box xMax], [$eco_box xMax]) - max([$box xMin], [$eco_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$eco_box yMax]) - max([$box yMin], [$eco_box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set occupied [expr {$occupied + double($overlap_x) * $overlap_y}]
    }
    if {[dict exists $frozen_names [$inst getName]]} continue
    incr added
    set dx [expr {max([$eco_box xMin] - [$box xMin], [$box xMax] - [$eco_box xMax], 0)}]
    set dy [expr {max([$eco_box yMin] - [$box yMin], [$box yMax] - [$eco_box yMax], 0)}]
    if {$dx == 0 && $dy == 0} {
      incr inside
    } else {
      lappend distances [expr {hypot($dx, $dy) / $micron}]
    }
  }
  judge "new cells" $added "> 0" [expr {$added > 0}]
  if {$added} {
    set distances [lsort -real $distances]
    set outside [llength $distances]
    set median [expr {$outside ? [lindex $distances [expr {$outside / 2}]] : 0.0}]
    set largest [expr {$outside ? [lindex $distances end] : 0.0}]
    set area_size [expr {double([$eco_box getDX]) * [$eco_box getDY]}]
    puts [format "       new cells: %d in the ECO area, %d outside it (median %.2f um, largest %.2f um away)" \
      $inside $outside $median $largest]
    puts [format "       ECO area density %.1f%% of %.1f um2" [expr {100.0 * $occupied / $area_size}] \
      [expr {$area_size / $micron / $micron}]]
  }

  # Location rule: each cell of the change lies in the ECO area or inside the macro row's outline
  # grown by ECO_ROW_REACH on every side, unless its name matches a listed exception
  set reach [expr {round($::env(ECO_ROW_REACH) * $micron)}]
  set row_box ""
  foreach bank $banks {
    set box [[lindex $bank 1] getBBox]
    if {$row_box eq ""} {
      set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $row_box x1 y1 x2 y2
    set row_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  lassign $row_box row_x1 row_y1 row_x2 row_y2
  set exceptions [split [string trim $::env(ECO_LOCATION_EXCEPTIONS)]]
  set beside 0
  set excepted 0
  set away {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || $eco_box eq ""} continue
    if {[dict exists $frozen_names [$inst getName]]} continue
    set box [$inst getBBox]
    set in_area [expr {[$box xMin] >= [$eco_box xMin] && [$box xMax] <= [$eco_box xMax] \
      && [$box yMin] >= [$eco_box yMin] && [$box yMax] <= [$eco_box yMax]}]
    set gap [expr {max($row_x1 - [$box xMin], [$box xMax] - $row_x2, $row_y1 - [$box yMin], [$box yMax] - $row_y2, 0)}]
    if {$in_area || $gap <= $reach} {
      incr beside
      continue
    }
    set listed 0
    foreach pattern $exceptions {
      if {[string match $pattern [$inst getName]]} {
        set listed 1
      }
    }
    if {$listed} {
      incr excepted
    } else {
      lappend away [list [um $gap] [$inst getName]]
    }
  }
  set away [lsort -real -index 0 -decreasing $away]
  foreach entry [lrange $away 0 4] {
    puts [format "       away from the banks: %s, %.2f um from the macro row" [lindex $entry 1] [lindex $entry 0]]
  }
  judge "change beside the banks" "$beside of $added, [llength $away] away" \
    "in the ECO area or within $::env(ECO_ROW_REACH) um of the macro row, $excepted listed" [expr {$added > 0 && ![llength $away]}]
}

# Rebuild the reserved M6 bands from the track grid
set m6 [$tech findLayer M6]
set tracks [[$block findTrackGrid $m6] getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set step [expr {round($::env(M6_BAND_PERIOD) * $micron) / $pitch}]
set reserved $::env(M6_BAND_TRACKS)
set half_width [expr {[$m6 getWidth] / 2}]
set bands {}
for {set first 0} {$first < [llength $tracks]} {incr first $step} {
  set last [expr {min($first + $reserved, [llength $tracks]) - 1}]
  lappend bands [list [expr {[lindex $tracks $first] - $half_width}] [expr {[lindex $tracks $last] + $half_width}]]
}
judge "M6 tracks reserved" "$reserved of $step" "one third" [expr {3 * $reserved == $step}]

# Check that the obstructions cover every band across the die
set covered 0
foreach band $bands {
  lassign $band low high
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    if {[$box yMin] >= $low && [$box yMax] <= $high && [$box yMax] - [$box yMin] >= $high - $low - 2 * $pitch
        && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      incr covered
      break
    }
  }
}
judge "M6 bands blocked" "$covered of [llength $bands]" "all" [expr {$covered == [llength $bands]}]

# Collect every M6 shape of the slice: supply wires, signal wires and pins
proc in_band {low high} {
  foreach band $::bands {
    if {$high > [lindex $band 0] && $low < [lindex $band 1]} {
      return 1
    }
  }
  return 0
}
set shapes 0
set in_bands 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$m6 ni [list [$via getTopLayer] [$via getBottomLayer]]} continue
      } elseif {[$box getTechLayer] ne $m6} {
        continue
      }
      incr shapes
      incr in_bands [in_band [$box yMin] [$box yMax]]
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer low high
    if {$layer ne $m6} continue
    incr shapes
    incr in_bands [in_band $low $high]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m6} continue
      incr shapes
      incr in_bands [in_band [$box yMin] [$box yMax]]
    }
  }
}
judge "M6 shapes in bands" "$in_bands of $shapes" "0" [expr {$in_bands == 0}]

# Check the pins: side, layer and order
set groups {in_ 0 clk 1 rst_n 1 cfg_ 1 scan_ 1 ev_ 2}
set pins {}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMax] != [$die xMax] || $layer ne "M4"} {
    incr misplaced
  }
  set group ""
  dict for {prefix rank} $groups {
    if {[string match $prefix* $name]} {
      set group $rank
    }
  }
  set bit 0
  regexp {\[(\d+)\]$} $name -> bit
  lappend pins [list [$box yMin] $group [regsub {\[\d+\]$} $name ""] $bit $name]
}
judge "pins off the east edge or M4" $misplaced "0" [expr {$misplaced == 0}]
set disorder 0
set previous ""
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin y group bus bit name
  if {$previous ne ""} {
    lassign $previous y0 group0 bus0 bit0
    if {$group < $group0 || ($bus eq $bus0 && $bit < $bit0)} {
      incr disorder
    }
  }
  set previous $pin
}
judge "pins out of order" $disorder "0" [expr {$disorder == 0}]
set ev_top 0
foreach pin $pins {
  if {[lindex $pin 1] == 2} {
    set ev_top [expr {max($ev_top, [lindex $pin 0])}]
  }
}
set below_row [um [expr {$row_bottom - $ev_top}]]
judge "ev_ pins below the macro row" [format "%.2f um" $below_row] "0 to 5 um" \
  [expr {$below_row > 0 && $below_row <= 5}]

# Trace each chain from scan_in to scan_out through buffers
proc next_stops {net} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend stops [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend stops {*}[next_stops $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port $bterm]
    }
  }
  return $stops
}
set lengths {}
set broken 0
set chained {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      incr broken
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        incr broken
      }
      break
    }
    dict set chained [$object getName] $chain
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
judge "scan chains" [llength $lengths] "$::env(SCAN_CHAINS)" [expr {[llength $lengths] == $::env(SCAN_CHAINS)}]
judge "broken chains" $broken "0" [expr {$broken == 0}]
judge "flops off the chains" [expr {$flops - [dict size $chained]}] "0" [expr {$flops == [dict size $chained]}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
judge "longest chain" $longest "<= $::env(SCAN_CHAIN_LIMIT)" [expr {$longest <= $::env(SCAN_CHAIN_LIMIT)}]
judge "chain balance" "$shortest to $longest" "within 1" [expr {$longest - $shortest <= 1}]
judge "room for new flops" [expr {$::env(SCAN_CHAINS) * $::env(SCAN_CHAIN_LIMIT) - $flops}] ">= 200" \
  [expr {$::env(SCAN_CHAINS) * $::env(SCAN_CHAIN_LIMIT) - $flops >= 200}]

# Check the routing layers
judge "MAX_ROUTING_LAYER" $::env(MAX_ROUTING_LAYER) "M6" [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 6} {
        incr above
      }
    }
  }
  foreach shape [wire_shapes $net] {
    if {[[lindex $shape 0] getRoutingLevel] > 6} {
      incr above
    }
  }
}
judge "shapes above M6" $above "0" [expr {$above == 0}]

if {[llength $failures] > 0} {
  puts "floorplan check failed: [join $failures {, }]"
  exit 1
}
puts "floorplan check passed"
