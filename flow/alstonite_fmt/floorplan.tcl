# Top floorplan

source $::env(FMT_FLOW)/common.tcl

open_netlist

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# Size the die from the slice
# West slices start one edge channel in, the spine follows, then the mirrored east slices. The south
# slices sit at a multiple of the M4 and M6 pitches, and the north ones a whole number of band periods
# above them, so the slices' pins and reserved bands land on the top's tracks.
set slice_master [[ord::get_db] findMaster fmt_slice]
set slice_width [expr {[$slice_master getWidth] / double($micron)}]
set slice_height [expr {[$slice_master getHeight] / double($micron)}]
set edge 3.456
set spine_width 60.48
set period $::env(M6_BAND_PERIOD)
set south_y 4.992
set north_y [expr {$south_y + ceil($slice_height / $period) * $period}]
set west_x $edge
set east_x [expr {$west_x + $slice_width + $spine_width}]
set die_width [expr {$east_x + $slice_width + $edge}]
set die_height [expr {$north_y + $slice_height + $south_y}]
set middle_channel [expr {$north_y - $south_y - $slice_height}]
puts [format "die %.3f x %.3f um, spine x %.3f to %.3f, middle channel %.3f um" \
  $die_width $die_height [expr {$west_x + $slice_width}] $east_x $middle_channel]
if {$middle_channel > 10.0} {
  error "the channel between the slice pairs is wider than 10 um"
}

# Outline
set margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set die [$block getDieArea]

# Split the shared tie cells, one per load
repair_tie_fanout [get_lib_pins */[lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */[lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# Place the slices
# Slice 0 and 1 form the south pair and 2 and 3 the north pair. West ones are R0, east ones MY,
# so every slice has its pins on the spine.
set spots [dict create \
  u_slice0 [list $west_x $south_y R0] \
  u_slice1 [list $east_x $south_y MY] \
  u_slice2 [list $west_x $north_y R0] \
  u_slice3 [list $east_x $north_y MY]]
set slices 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} continue
  set name [$inst getName]
  if {![dict exists $spots $name]} {
    error "no place for slice $name"
  }
  lassign [dict get $spots $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at (%.3f, %.3f)" $name $orientation [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
  incr slices
}
if {$slices != 4} {
  error "expected 4 slices, found $slices"
}

# Insert taps and cut the rows around the slices
set halo 1.08
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Fence a group of registers into a box, given in um
# The fences are exclusive, because the global placer confines members only to exclusive regions.
proc fence {name box pattern} {
  global block micron
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
    [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "fence %-16s %4d cells in (%.1f, %.1f) to (%.1f, %.1f)" $name $members $x1 $y1 $x2 $y2]
}

# Keep the south input registers and the reset register within 20 um of the south pins
set spine_left [expr {$west_x + $slice_width}]
set spine_right $east_x
fence south_registers [list [expr {$spine_left + $halo}] $margin [expr {$spine_right - $halo}] 20.0] \
  {u_input_pipe\.south_|u_reset_pipe\.spine_rst_n}

# Keep each slice's repeater registers beside its in_ and cfg_ pins
foreach index {0 1 2 3} {
  set slice [$block findInst u_slice$index]
  set low ""
  set high ""
  foreach iterm [$slice getITerms] {
    if {![string match {in_*} [[$iterm getMTerm] getName]] && ![string match {cfg_*} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    if {$low eq "" || [$box yMin] < $low} {
      set low [$box yMin]
    }
    if {$high eq "" || [$box yMax] > $high} {
      set high [$box yMax]
    }
  }
  set low [expr {max($low / double($micron) - 2.0, 20.5)}]
  set high [expr {$high / double($micron) + 2.0}]
  if {[[$slice getBBox] xMin] < $spine_left * $micron} {
    set box [list [expr {$spine_left + $halo}] $low [expr {$spine_left + 15.0}] $high]
  } else {
    set box [list [expr {$spine_right - 15.0}] $low [expr {$spine_right - $halo}] $high]
  }
  fence slice${index}_repeaters $box "g_input\\D*$index\\D*u_input_pipe\\.(slice_|u_cfg_decoder\\.cfg_)"
}

# Reserve the slices' M6 bands across the whole die
# The pattern repeats from the south slices' origin, so it continues through the spine and channels.
set m6 [$tech findLayer M6]
set tracks [[$block findTrackGrid $m6] getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set step [expr {round($period * $micron) / $pitch}]
set reserved $::env(M6_BAND_TRACKS)
set origin [lsearch -bisect -integer $tracks [expr {round($south_y * $micron)}]]
if {[lindex $tracks $origin] < round($south_y * $micron)} {
  incr origin
}
set origin [expr {$origin % $step}]
set clearance [expr {[$m6 getSpacing [$die dx] [$die dx]] + [$m6 getWidth] / 2}]
set bands 0
for {set first $origin} {$first < [llength $tracks]} {incr first $step} {
  set last [expr {min($first + $reserved, [llength $tracks]) - 1}]
  set low [expr {max([$die yMin], [lindex $tracks $first] - $pitch + $clearance)}]
  set high [expr {min([$die yMax], [lindex $tracks $last] + $pitch - $clearance)}]
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
  incr bands
}
puts "M6 bands reserved: $bands, $reserved of every $step tracks from track $origin"

# List the pin slots of an edge between two x positions
# Each of M3, M5 and M7 offers every second track, so pins on one layer keep a free track between them.
proc slots {left right} {
  global block tech micron
  set found {}
  foreach name {M3 M5 M7} {
    set inside {}
    foreach x [[$block findTrackGrid [$tech findLayer $name]] getGridX] {
      if {$x > $left * $micron && $x < $right * $micron} {
        lappend inside $x
      }
    }
    foreach {x skipped} $inside {
      lappend found [list $x $name]
    }
  }
  return [lsort -integer -index 0 $found]
}

# Place a list of pins on an edge, in order from west to east, spread over the slots
proc place_edge {pins slots y} {
  global micron
  if {[llength $pins] > [llength $slots]} {
    error "[llength $pins] pins do not fit [llength $slots] slots"
  }
  set widths {M3 0.018 M5 0.024 M7 0.032}
  set stride [expr {double([llength $slots]) / [llength $pins]}]
  set index 0
  foreach name $pins {
    lassign [lindex $slots [expr {int($index * $stride)}]] x layer
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($micron)}] $y] \
      -pin_size [list [dict get $widths $layer] 0.24] -force_to_die_boundary
    incr index
  }
}

# Place the input pins on the south edge, inside the spine
# Inputs 0 and 2 feed the west slices and 1 and 3 the east ones, so each input sits on its own side.
set south {}
foreach input {0 2} {
  lappend south in${input}_valid in${input}_first {*}[bus in${input}_data]
}
lappend south clk rst_n scan_en {*}[bus scan_in]
foreach input {3 1} {
  lappend south in${input}_valid in${input}_first {*}[bus in${input}_data]
}
place_edge $south [slots $spine_left $spine_right] 0.12

# Place the output pins on the north edge, inside the spine
set north [list out_valid out_ready out_last {*}[bus out_data] {*}[bus scan_out]]
place_edge $north [slots [expr {$spine_left + 10}] [expr {$spine_right - 10}]] [expr {[$die yMax] / double($micron) - 0.12}]
if {[llength $south] + [llength $north] != [llength [get_ports *]]} {
  error "pins placed: [expr {[llength $south] + [llength $north]}] of [llength [get_ports *]]"
}
puts "pins: [llength $south] south, [llength $north] north"

write_stage 2_1_floorplan
