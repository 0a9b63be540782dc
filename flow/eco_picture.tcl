# Outlines for the picture of the ECO slice with the change's cells marked
# Writes one line for each outline, in microns: kind x1 y1 x2 y2. A cell of the change is one whose
# name the frozen database does not hold. eco_picture.py draws the lines.

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(PICTURE_FROZEN_DB)
set frozen {}
foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
  dict set frozen [$inst getName] 1
}

set file [open $::env(PICTURE_BOXES) w]
proc emit {kind box} {
  upvar file file micron micron
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($micron)}] \
    [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
emit die [$block getDieArea]
set marked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    emit bank [$inst getBBox]
  } elseif {[dict exists $frozen [$inst getName]]} {
    emit frozen [$inst getBBox]
  } else {
    emit new [$inst getBBox]
    incr marked
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] == 30} {
    emit eco_area [$blockage getBBox]
  }
}
close $file
puts "cells of the change: $marked"
