# Slice floorplan

source $::env(FMT_FLOW)/common.tcl

open_netlist

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# Size the outline for the target utilization
# The cell area counts the scan flops that replace the plain ones, 3% for repair buffers as measured
# on the first placement, and the ECO cells at the average cell area. The banks with their 2 um halos
# come on top, and the core keeps 1.22 times as high as wide. The width leaves at least 8 um beside the
# macro row for the event port's wires. A fixed SLICE_DIE overrides all of this.
set cell_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  incr cells
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set eco_area [expr {$::env(ECO_CELLS) * $cell_area / $cells}]
set placed_area [expr {($cell_area + $scan_area) * 1.03 + $eco_area}]
set free_area [expr {$placed_area / ($::env(UTILIZATION_TARGET) / 100.0)}]
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($micron)}]
set bank_height [expr {[$bank_master getHeight] / double($micron)}]
set halo 2.0
set bank_area [expr {4 * ($bank_width + 2 * $halo) * ($bank_height + $halo)}]
set core_width [expr {sqrt(($free_area + $bank_area) / 1.22)}]
puts [format "outline: cells %.0f um2, scan %.0f, ECO %.0f, placed %.0f, free %.0f, banks %.0f um2" \
  $cell_area $scan_area $eco_area $placed_area $free_area $bank_area]
set margin 1.08
if {$::env(SLICE_DIE) eq ""} {
  set die_right [expr {ceil(max($core_width + 2 * $margin, 4 * $bank_width + 28.0) / 1.728) * 1.728}]
  set die_top [expr {ceil((1.22 * $core_width + 2 * $margin) / 2.16) * 2.16}]
  set die_area [list 0 0 $die_right $die_top]
} else {
  set die_area $::env(SLICE_DIE)
}
lassign $die_area die_left die_bottom die_right die_top
set core_area [list [expr {$die_left + $margin}] [expr {$die_bottom + $margin}] [expr {$die_right - $margin}] [expr {$die_top - $margin}]]
lassign $core_area core_left core_bottom core_right core_top
puts [format "outline: die %.3f x %.3f um" $die_right $die_top]

# Outline
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Split the shared tie cells, one per load
repair_tie_fanout [get_lib_pins */[lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */[lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# Find the banks in bank order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
    error "cannot tell the bank of [$inst getName]"
  }
  lappend banks [list $index $inst]
}
if {[llength $banks] != 4} {
  error "expected 4 banks of fakeram_256x64, found [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]

# Place the banks in a row along the north edge
# Pairs face each other across a pin channel, bank 0 MY, 1 R0, 2 MY, 3 R0. The two pairs meet back to back.
# Positions snap to 0.432 um, a multiple of the site width and of the M4 and M5 pitches, so the
# macro pins stay on the M4 tracks.
set channel 10.0
set grid 0.432
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set row_bottom [expr {$core_bottom + floor(($core_top - $bank_height - $core_bottom) / 0.27) * 0.27}]
set left [snap_up $core_left $grid]
set spots {}
foreach orientation {MY R0 MY R0} gap [list 0 $channel 0 $channel] {
  set left [snap_up [expr {$left + $gap}] $grid]
  lappend spots [list $left $orientation]
  set left [expr {$left + $bank_width}]
}
foreach bank $banks spot $spots {
  lassign $bank index inst
  lassign $spot x orientation
  place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %d  %-40s %s at (%.3f, %.3f)" $index [$inst getName] $orientation \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}

# Insert taps and cut the rows around the banks
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Keep the pin channels free of logic
# Soft blockages stop the global placer only, so repair and hold buffers can still sit beside the pins.
foreach pair {{0 1} {2 3}} {
  set west [[lindex $banks [lindex $pair 0] 1] getBBox]
  set east [[lindex $banks [lindex $pair 1] 1] getBBox]
  set x1 [expr {[$west xMax] / double($micron) + $halo}]
  set x2 [expr {[$east xMin] / double($micron) - $halo}]
  create_blockage -region [list $x1 $row_bottom $x2 [expr {$row_bottom + $bank_height}]] -soft
  puts [format "pin channel blockage x %.3f to %.3f" $x1 $x2]
}

# Reserve the ECO area below the macro row, between the two pin channels
# Global placement may fill it to 30%, which leaves room for about 2,000 cells. The blockage is
# made soft by odb because the detailed placer treats a partial blockage as a hard one and then
# rejects the taps inside it.
set eco_left [expr {[[[lindex $banks 1 1] getBBox] xMin] / double($micron)}]
set eco_right [expr {[[[lindex $banks 2 1] getBBox] xMax] / double($micron)}]
set eco_top [expr {$row_bottom - $halo}]
set eco_bottom [expr {$eco_top - 10.8}]
set eco_area [odb::dbBlockage_create $block [expr {round($eco_left * $micron)}] [expr {round($eco_bottom * $micron)}] \
  [expr {round($eco_right * $micron)}] [expr {round($eco_top * $micron)}]]
$eco_area setSoft
$eco_area setMaxDensity 30
puts [format "ECO area (%.3f, %.3f) to (%.3f, %.3f)" $eco_left $eco_bottom $eco_right $eco_top]

# Reserve one third of the M6 tracks over the slice
# Each band holds M6_BAND_TRACKS tracks in every M6_BAND_PERIOD from the slice origin, and a band cut
# by the die edge is kept too, because the pattern runs on across the top. The obstruction stands one
# wide-metal spacing off the first free track on either side, so the outer reserved tracks are blocked
# by spacing while the free ones stay usable.
set m6 [$tech findLayer M6]
set tracks [[$block findTrackGrid $m6] getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set period [expr {round($::env(M6_BAND_PERIOD) * $micron)}]
if {$period % $pitch != 0} {
  error "the band period is not a whole number of M6 tracks"
}
set step [expr {$period / $pitch}]
set reserved $::env(M6_BAND_TRACKS)
set die [$block getDieArea]
set clearance [expr {[$m6 getSpacing [$die dx] [$die dx]] + [$m6 getWidth] / 2}]
set bands 0
for {set first 0} {$first < [llength $tracks]} {incr first $step} {
  set last [expr {min($first + $reserved, [llength $tracks]) - 1}]
  set low [expr {max([$die yMin], [lindex $tracks $first] - $pitch + $clearance)}]
  set high [expr {min([$die yMax], [lindex $tracks $last] + $pitch - $clearance)}]
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
  incr bands
}
puts "M6 bands reserved: $bands, $reserved of every $step tracks"

# Place the pins on the spine-facing edge
# The master is drawn as the west slice, so the spine is to the east. Pins run south to north:
# beats in, then clock, reset, configuration and scan, then the event port just below the macro row.
set south [list in_valid in_first {*}[bus in_data]]
set middle [list clk rst_n cfg_valid {*}[bus cfg_addr] {*}[bus cfg_data] scan_en {*}[bus scan_in] {*}[bus scan_out]]
set north [list ev_ready ev_valid ev_last {*}[bus ev_data]]
set ordered [concat $south $middle $north]
if {[llength $ordered] != [llength [get_ports *]]} {
  error "pin order lists [llength $ordered] of [llength [get_ports *]] ports"
}

# Pins sit up to four M4 tracks apart, from 2 um above the die edge to 2 um below the macro row.
# The groups share out the tracks left over as two equal gaps.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set first [lsearch -bisect -integer $m4_tracks [expr {round(($die_bottom + 2.0) * $micron)}]]
set last [lsearch -bisect -integer $m4_tracks [expr {round(($row_bottom - $halo) * $micron)}]]
set spacing [expr {min(4, ($last - $first) / ([llength $ordered] - 1))}]
if {$spacing < 2} {
  error "the pins do not fit below the macro row"
}
set spare [expr {$last - $first - ([llength $ordered] - 1) * $spacing}]
set index $first
foreach name $ordered {
  if {$name eq [lindex $middle 0] || $name eq [lindex $north 0]} {
    incr index [expr {$spare / 2}]
  }
  set y [expr {[lindex $m4_tracks $index] / double($micron)}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_right - 0.12}] $y] -pin_size {0.24 0.024} -force_to_die_boundary
  incr index $spacing
}
puts [format "pins: %d on M4, east edge, y %.3f to %.3f" [llength $ordered] \
  [expr {[lindex $m4_tracks $first] / double($micron)}] $y]

write_stage 2_1_floorplan
