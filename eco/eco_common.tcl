# ECO layout procedures

# Tell a new cell by its status
# The frozen cells stay locked from the ECO's placement to its finish, so a placed cell is the
# change's own: a netlist cell, a clock or scan buffer, or a repair buffer.
proc eco_is_new {inst} {
  return [expr {[$inst getPlacementStatus] eq "PLACED"}]
}

# Hold every net that the change leaves alone, and the frozen cells on those nets only
# Repair then buffers only the change's nets. A net is open when a new cell sits on it or when the
# netlist transplant changed it (the list that eco-netlist writes). Frozen cells on open nets stay
# free, because the resizer cannot buffer in front of a held load (RSZ-3006).
proc eco_hold_frozen {changed_nets_file} {
  set block [ord::get_db_block]
  set changed {}
  set file [open $changed_nets_file]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
  }
  close $file
  set held_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set open 0
    foreach iterm [$net getITerms] {
      if {[eco_is_new [$iterm getInst]]} {
        set open 1
        break
      }
    }
    if {!$open} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
  set held_cells 0
  foreach inst [$block getInsts] {
    if {[eco_is_new $inst]} continue
    set held 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
        set held 0
        break
      }
    }
    if {$held} {
      $inst setDoNotTouch 1
      incr held_cells
    }
  }
  puts "eco: $held_nets unchanged nets and $held_cells frozen cells held"
}

proc eco_release_frozen {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Repair slew, setup and hold on the change's nets, with the frozen rest held
# Slew is repaired with a margin, because a net of 22 loads that met the limit on global-route
# parasitics reached 325 ps at SS once routed, against the limit of 320 ps.
# Pin swaps, gate clones and buffer removal would change pins of held nets, so they are left out.
# The scan enable is lifted from its case for the slew repair, as in the tree stage. A rewired cone
# can start from a new register that is clocked earlier than the old one, so the frozen end points
# that new logic reaches too early are opened and hold is repaired once more.
proc eco_repair {changed_nets_file} {
  set frozen_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_is_new $inst]} {
      dict set frozen_masters [$inst getName] [$inst getMaster]
    }
  }
  eco_hold_frozen $changed_nets_file
  report_worst_slack -max
  report_worst_slack -min
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  unset_dont_use $::env(HOLD_BUFFERS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent 30 \
    -skip_pin_swap -skip_buffer_removal
  set opened 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set related 0
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [eco_is_new [sta::sta_to_db_inst $cell]]} {
        set related 1
        break
      }
    }
    if {!$related || [catch {sta::sta_to_db_pin [get_property $path endpoint]} iterm] || $iterm eq "NULL"} continue
    [$iterm getNet] setDoNotTouch 0
    incr opened
  }
  if {$opened} {
    puts "eco: hold repaired again at $opened frozen end points that new logic reaches"
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent 30 \
      -skip_pin_swap -skip_buffer_removal
  }
  eco_release_frozen
  set_dont_use $::env(HOLD_BUFFERS)

  # Give a frozen cell that repair made wider its old size back
  # It is locked in place, so a wider cell would overlap its neighbours. A swap of threshold
  # flavour keeps the footprint and stays.
  set restored 0
  set swapped 0
  dict for {name master} $frozen_masters {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst getMaster] eq $master} continue
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      $inst swapMaster $master
      incr restored
    } else {
      incr swapped
    }
  }
  puts "eco: $swapped frozen cells changed flavour, $restored given their size back"
}

# Legalize the new cells, every frozen cell staying where it is
proc eco_legalize {} {
  detailed_placement
  check_placement
  global_connect
  check_supplies
}
