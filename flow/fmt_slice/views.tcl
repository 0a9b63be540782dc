# Slice views for the top

source $::env(FMT_FLOW)/common.tcl

set views $::env(SLICE_VIEW_DIR)
file mkdir $views
set stage $::env(SLICE_VIEW_STAGE)

# Write the abstract
# Every occupied layer is blocked over the whole slice, except that the reserved M6 tracks stay open
# for the chip's buses. On M6 only the free tracks are blocked, at the minimum-width spacing rule, so
# every reserved track can be used right up to the slice's own wires.
if {$::env(VIEW_CORNER) eq "lef"} {
  read_db $::env(RESULTS_DIR)/$stage.odb
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set tracks [[$block findTrackGrid $m6] getGridY]
  set step [expr {round($::env(M6_BAND_PERIOD) * $micron) / ([lindex $tracks 1] - [lindex $tracks 0])}]
  set half_width [expr {[$m6 getWidth] / 2}]
  set width [expr {[[$block getDieArea] xMax] / double($micron)}]
  set rects ""
  for {set first 0} {$first < [llength $tracks]} {incr first $step} {
    set free_first [expr {$first + $::env(M6_BAND_TRACKS)}]
    set free_last [expr {min($first + $step, [llength $tracks]) - 1}]
    if {$free_first > $free_last} continue
    set low [expr {([lindex $tracks $free_first] - $half_width) / double($micron)}]
    set high [expr {([lindex $tracks $free_last] + $half_width) / double($micron)}]
    append rects [format "     RECT 0 %.3f %.3f %.3f ;\n" $low $width $high]
  }

  write_banded_abstract $views fmt_slice $rects
  puts "wrote $views/fmt_slice.lef from $stage"
  exit
}

# Load one corner only, so the view gets that corner's clock-to-output
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
define_corners $corner
foreach file $::env(${corner}_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::timing_views 1
read_constraints
estimate_parasitics -placement

write_timing_model -library_name fmt_slice_$corner -cell_name fmt_slice $views/fmt_slice_$corner.lib
puts "wrote $views/fmt_slice_$corner.lib from $stage"
