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

# Stop on an endpoint that another mode's constraints leave open
# OpenSTA cannot drop a mode's constraints, so the database is checked in a session of its own.
proc check_mode_constrained {database sdc} {
  puts "checking the endpoints of $sdc"
  exec env CHECK_DB=$database CHECK_SDC=$sdc openroad -no_init -no_splash -exit \
    [file join $::env(FMT_FLOW) check_constrained.tcl] >@ stdout 2>@ stderr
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

# Open a stage on the previous stage's database, with the routing layers set
proc open_stage {input {tree_built 0}} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$input
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_constraints
  source $::env(FASTROUTE_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

# Buffer the ports
# buffer_ports leaves out an input under case analysis, so scan_en gets its buffer by hand.
proc buffer_all_ports {} {
  buffer_ports
  set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$scan_enable getName]] -buffer_name scan_en_port_buffer
}

# Place the cells, connect the new buffers' supplies and write the placed stage
proc place_cells {} {
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
  global_connect
  check_supplies
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  write_stage 3_1_place
}

# Write a stage's worst paths to its report and print its slack and area
proc report_stage {name} {
  set report $::env(REPORTS_DIR)/$name.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
}

# Route in detail, repair antennas, and write the routed stage
# The database is written before it is judged, so that a failed route can be inspected, but the
# stage then leaves no stamp.
proc route_detailed {} {
  if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
  }
  set drc_report $::env(REPORTS_DIR)/5_2_route_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  detailed_route {*}$route_args

  # Repair antennas and route again, up to three rounds
  set round 0
  while {[check_antennas] > 0 && $round < 3} {
    incr round
    puts "antenna repair, round $round"
    repair_antennas
    detailed_route {*}$route_args
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt]

  # Count what is left
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "router markers: $markers"
  puts "antenna violations: $antennas"
  report_design_area

  write_stage 5_2_route
  if {![design_is_routed]} {
    error "$::env(DESIGN_NAME) has unrouted nets"
  }
  if {$markers > 0 || $antennas > 0} {
    error "routing left $markers markers and $antennas antenna violations"
  }
}

# List a bus's port names in bit order
proc bus {name} {
  set bits {}
  foreach port [get_ports -quiet $name\[*\]] {
    regexp {\[(\d+)\]$} [get_name $port] -> bit
    lappend bits [list $bit [get_name $port]]
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Write an abstract with every occupied layer blocked, except M6, which is blocked only over rects
# (LEF RECT lines), at the minimum-width spacing rule, so that the reserved tracks stay open.
proc write_banded_abstract {views name rects} {
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set bloated $views/${name}_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  set file [open $bloated]
  set text [read $file]
  close $file
  set split [string first "  OBS" $text]
  set obstructions [string range $text $split end]
  set m6_rule [format "    LAYER M6 DESIGNRULEWIDTH %.3f ;\n" [expr {[$m6 getWidth] / double($micron)}]]
  if {![regsub {    LAYER M6 ;\n(     RECT[^\n]*\n)+} $obstructions "$m6_rule$rects" obstructions]} {
    error "the abstract has no M6 obstruction to open"
  }
  set file [open $views/$name.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$split - 1}]]$obstructions"
  close $file
  file delete $bloated
}

# Time against the built tree, repair setup and then hold, and legalize the new cells
# The constraints are read again so that the port budgets count from the tree's mean arrival.
proc repair_after_tree {legalizer} {
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  check_constrained
  report_worst_slack -max
  report_worst_slack -min

  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  unset_dont_use $::env(HOLD_BUFFERS)
  # The scan inputs alone take about 4,000 hold buffers in the slice, near the default cap of 20%.
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent 30

  $legalizer
  check_placement
  global_connect
  check_supplies
}

# Read the synthesized netlist with its views and constraints
proc open_netlist {} {
  read_libraries
  read_views
  read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
  link_design $::env(DESIGN_NAME)
  read_constraints
}
