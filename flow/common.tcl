# Stage setup

set_thread_count 8

# Read the libraries of every corner
proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
}

# Read the technology, cells and macros
proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach file $::env(ADDITIONAL_LEFS) {
    read_lef $file
  }
}

# Read a mode's constraints and stop on a name that matches nothing
proc read_constraints {{file ""}} {
  if {$file eq ""} {
    set file $::env(SDC_FILE)
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    error "reading $file: $message"
  }
  if {[regexp {\[WARNING STA-\d+\] [^\n]*'[^']*' not found} $report]} {
    error "$file names an object that does not exist"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Stop on an endpoint that no constraint reaches
proc check_constrained {} {
  if {![check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    error "timing setup is incomplete"
  }
}

# Stop on an instance whose supply pins are not on VDD and VSS
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  puts "supply pins left open: $open"
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

# Write a stage's database
proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  puts "wrote $::env(RESULTS_DIR)/$name.odb"
}

# Report the worst slack into a group of registers, and whether the group has any
proc group_slack {label pattern} {
  set worst ""
  foreach cell [get_cells -quiet $pattern] {
    set pin [get_pins -quiet [get_full_name $cell]/D]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    puts [format "slack into %-24s     none" $label]
    return 0
  }
  puts [format "slack into %-24s %8.1f ps" $label $worst]
  return 1
}

# Report the share of each threshold voltage among the standard cells
proc report_flavours {} {
  set flavours {L 0 R 0 SL 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
      incr cells
    }
  }
  dict for {flavour number} $flavours {
    puts [format "cells %-2s %6d  %5.1f%%" $flavour $number [expr {100.0 * $number / $cells}]]
  }
}

# Repair a placed level and report its timing at the slow corner
proc repair_placed {} {
  # Repair slew, capacitance and fanout
  estimate_parasitics -placement
  repair_design

  # Legalize
  detailed_placement
  check_placement

  # Repair setup at the slow corner
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0

  # Legalize again and connect the new cells' supplies
  detailed_placement
  optimize_mirroring
  check_placement
  global_connect
  check_supplies

  # Report timing at the slow corner
  estimate_parasitics -placement
  set report $::env(REPORTS_DIR)/3_3_repair.rpt
  report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -corner ss -digits 1 >> $report
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
}
