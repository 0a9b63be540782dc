# ECO against the frozen slice

source $::env(FMT_FLOW)/common.tcl

read_db $::env(FINAL_DIR)/6_final.odb
set block [ord::get_db_block]

# Compare the cells and places with the frozen database
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_DB)
set frozen_block [[$frozen_db getChip] getBlock]
set physical [list {*}$::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
proc logic_cells {block physical} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} continue
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $cells
}
set before [logic_cells $frozen_block $physical]
set after [logic_cells $block $physical]
set added 0
set removed 0
set moved 0
set resized 0
set removed_names {}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    incr removed
    lappend removed_names $name
    continue
  }
  set now [dict get $after $name]
  if {[lrange $now 0 2] ne [lrange $place 0 2]} {
    incr moved
    puts "eco_final: moved $name from [lrange $place 0 2] to [lrange $now 0 2]"
  }
  if {[lindex $now 3] ne [lindex $place 3]} {
    incr resized
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    incr added
  }
}
set frozen_die [$frozen_block getDieArea]
set die [$block getDieArea]
set outline [expr {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] eq \
  [list [$frozen_die xMin] [$frozen_die yMin] [$frozen_die xMax] [$frozen_die yMax]] ? "unchanged" : "CHANGED"}]
set pins unchanged
foreach bterm [$frozen_block getBTerms] {
  set now [$block findBTerm [$bterm getName]]
  if {$now eq "NULL"} {
    set pins CHANGED
    continue
  }
  foreach pin [$bterm getBPins] other [$now getBPins] {
    foreach box [$pin getBoxes] other_box [$other getBoxes] {
      if {$other_box eq "" || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]] ne \
          [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax] [[$other_box getTechLayer] getName]]} {
        set pins CHANGED
      }
    }
  }
}
if {[llength [$frozen_block getBTerms]] != [llength [$block getBTerms]]} {
  set pins CHANGED
}
# Find each frozen obstruction (the M6 bands) unchanged in the ECO's database
proc obstruction_key {obstruction} {
  set box [$obstruction getBBox]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ecos {}
foreach obstruction [$block getObstructions] {
  dict set ecos [obstruction_key $obstruction] 1
}
set frozen_obstructions [llength [$frozen_block getObstructions]]
set obstructions 0
foreach obstruction [$frozen_block getObstructions] {
  if {[dict exists $ecos [obstruction_key $obstruction]]} {
    incr obstructions
  }
}
set added_obstructions [expr {[llength [$block getObstructions]] - $obstructions}]

set lines [list \
  "frozen database      $::env(ECO_FROZEN_DB)" \
  "cells added          $added" \
  "cells removed        $removed" \
  "cells resized        $resized" \
  "cells moved          $moved" \
  "outline              $outline" \
  "pins                 $pins" \
  "M6 band obstructions $obstructions kept, $frozen_obstructions in the frozen database" \
  "edge obstructions    $added_obstructions added"]
# List the removed cells for the sign-off configuration's frozen exceptions
set file [open $::env(FINAL_DIR)/eco_removed.txt w]
puts $file [join [lsort $removed_names] "\n"]
close $file

set file [open $::env(REPORTS_DIR)/eco_compare.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {$moved || $outline ne "unchanged" || $pins ne "unchanged" || $obstructions != $frozen_obstructions} {
  error "the ECO moved frozen cells, the outline, the pins or the M6 bands"
}
