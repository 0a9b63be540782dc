# Top views for hand-off

source $::env(FMT_FLOW)/common.tcl

set views $::env(TOP_VIEW_DIR)
file mkdir $views
set final $::env(FINAL_DIR)

# Write the abstract
# Every occupied layer is blocked over the whole die, except that the reserved M6 tracks stay open
# for the chip's buses. The floorplan drew those bands as M6 obstructions, so every M6 track outside
# them is blocked, one rectangle a run of free tracks at the minimum-width spacing rule.
if {$::env(VIEW_CORNER) eq "lef"} {
  read_db $final/6_final.odb
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set m6 [[[ord::get_db] getTech] findLayer M6]

  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  if {$bands eq ""} {
    error "the final database holds no reserved M6 bands"
  }

  set half_width [expr {[$m6 getWidth] / 2}]
  set width [expr {[[$block getDieArea] xMax] / double($micron)}]
  set rects ""
  set run {}
  foreach track [concat [[$block findTrackGrid $m6] getGridY] end] {
    set free [expr {$track ne "end"}]
    if {$free} {
      foreach band $bands {
        if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      lappend run $track
      continue
    }
    if {$run ne ""} {
      set low [expr {([lindex $run 0] - $half_width) / double($micron)}]
      set high [expr {([lindex $run end] + $half_width) / double($micron)}]
      append rects [format "     RECT 0 %.3f %.3f %.3f ;\n" $low $width $high]
      set run {}
    }
  }

  write_banded_abstract $views alstonite_fmt $rects
  puts "wrote $views/alstonite_fmt.lef with [llength $bands] open M6 bands"
  exit
}

# Load one corner only, so the view gets that corner's clock-to-output
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
define_corners $corner
foreach file $::env(${corner}_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $final/6_final.odb

# Time the built tree on the extracted parasitics
set ::timing_views 1
set ::clock_tree_built 1
read_constraints
read_spef $final/6_final.spef
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name alstonite_fmt_$corner -cell_name alstonite_fmt $views/alstonite_fmt_$corner.lib
puts "wrote $views/alstonite_fmt_$corner.lib"
