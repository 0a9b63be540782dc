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

# Hold the frozen wires through routing
# The detailed router rips up and reroutes neighbouring nets, clock trunks included, whatever their
# wire type or do-not-touch flag. Each held net therefore becomes a special net for the routing:
# its wire is detached and its shapes are copied into a special wire, which both routers read as
# fixed metal of that net. After routing the copy is dropped and the detached wire attached again,
# so a held net leaves the stage with exactly the wire it came in with. Its global-route guides are
# dropped, because the detailed router reads every net's guides and stops on a special net's
# (DRT-0218).
proc eco_hold_wires {nets} {
  set held {}
  set shapes 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    dict set held [$net getId] $wire
  }
  puts "eco: [dict size $held] nets held as special wires, $shapes shapes"
  return $held
}

proc eco_release_wires {held} {
  set block [ord::get_db_block]
  dict for {id wire} $held {
    set net [odb::dbNet_getNet $block $id]
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "held net [$net getName] was routed"
    }
    $wire attach $net
  }
  puts "eco: [dict size $held] held nets given back their wires"
}

# Block every routing layer above the frozen abstract's edge
# The top was routed against the frozen abstract, whose obstructions end at the highest frozen
# shape, and sign-off requires the layout's abstract to be the one the top was made with. The
# unbound stage takes these obstructions off again before the final database is written.
proc eco_bound_routing {lef} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set micron [$block getDbUnitsPerMicron]
  set file [open $lef]
  set abstract [read $file]
  close $file
  set obstructions [string range $abstract [string first "  OBS" $abstract] end]
  if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $obstructions -> left bottom right top]} {
    error "no obstruction in $lef"
  }
  set die [$block getDieArea]
  set edge [expr {round($top * $micron)}]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $highest} continue
    odb::dbObstruction_create $block $layer [$die xMin] $edge [$die xMax] [$die yMax]
  }
  puts [format "eco: routing blocked above y = %.3f um, the frozen abstract's edge" $top]
}

# Find the nets whose wires cross the given cells on the given layers
# A held wire over a new cell can leave the router no access point on its pins (DRT-1231), so
# those nets are routed again too. A via counts on its lower metal layer.
proc eco_crossing_nets {cells layers skip} {
  set block [ord::get_db_block]
  set bucket [expr {2 * [$block getDbUnitsPerMicron]}]
  set grid {}
  foreach inst $cells {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
      for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
        dict lappend grid "$bx,$by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set found {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $skip [$net getId]]} continue
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set crossing 0
    while {!$crossing && [$itr getNextPath $path]} {
      while {!$crossing && [$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $layers} continue
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set bx [expr {$x1 / $bucket}]} {!$crossing && $bx <= $x2 / $bucket} {incr bx} {
          for {set by [expr {$y1 / $bucket}]} {!$crossing && $by <= $y2 / $bucket} {incr by} {
            if {![dict exists $grid "$bx,$by"]} continue
            foreach box [dict get $grid "$bx,$by"] {
              lassign $box cx1 cy1 cx2 cy2
              if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                set crossing 1
                break
              }
            }
          }
        }
      }
    }
    if {$crossing} {
      lappend found [$net getId]
    }
  }
  return $found
}

# Group the change's cells by what they read and drive
# New gates are joined into clouds wherever a net connects two of them, so a cloud ends at
# registers and at frozen cells. A cloud is named by the frozen units on its edge: the sorter and
# select side, the packer and bank side, and the configuration registers. A new register takes the
# name of the cloud or frozen unit that drives its data input. Returns one line for each group.
proc eco_group_report {cells gap_of} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set parent {}
  set members {}
  foreach inst $cells {
    dict set members [$inst getId] $inst
    dict set parent [$inst getId] [$inst getId]
  }
  proc find_root {parent_var id} {
    upvar $parent_var parent
    while {[dict get $parent $id] != $id} {
      set id [dict get $parent $id]
    }
    return $id
  }
  proc is_register {inst} {
    return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
  }
  # Join gates that share a net
  set nets {}
  foreach inst $cells {
    if {[is_register $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set nets [$net getId] $net
    }
  }
  foreach net [dict values $nets] {
    set first ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $members [$inst getId]] || [is_register $inst]} continue
      if {$first eq ""} {
        set first [find_root parent [$inst getId]]
      } else {
        dict set parent [find_root parent [$inst getId]] $first
      }
    }
  }
  # Name each cloud by the frozen units on its nets
  proc unit_of {name} {
    if {[regexp {^u_(sorter|select)\.} $name]} { return "sorter and select" }
    if {[regexp {^u_(packer|event_builder|bank)} $name]} { return "packer and banks" }
    if {[regexp {^u_regs\.} $name]} { return "configuration" }
    return ""
  }
  set units {}
  foreach net [dict values $nets] {
    set roots {}
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $members [$inst getId]]} {
        if {![is_register $inst]} {
          lappend roots [find_root parent [$inst getId]]
        }
      } else {
        set unit [unit_of [$inst getName]]
        if {$unit ne ""} {
          lappend found $unit
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match cfg_* [$bterm getName]]} {
        lappend found "configuration"
      }
    }
    foreach root [lsort -unique $roots] {
      foreach unit $found {
        dict set units $root $unit 1
      }
    }
  }
  # Name each cell
  set groups {}
  foreach inst $cells {
    set root [find_root parent [$inst getId]]
    if {[is_register $inst]} {
      set name "registers"
      set data [$inst findITerm D]
      if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        set driver [[$data getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          set source [$driver getInst]
          if {[dict exists $members [$source getId]] && ![is_register $source]} {
            set root [find_root parent [$source getId]]
          } else {
            set root ""
            set unit [unit_of [$source getName]]
            set name "registers, from [expr {$unit eq "" ? "new registers" : $unit}]"
          }
        }
      }
      if {$root ne ""} {
        set name "registers, from [expr {[dict exists $units $root] ? [join [lsort [dict keys [dict get $units $root]]] " + "] : "new logic only"}]"
      }
    } else {
      set name "gates, [expr {[dict exists $units $root] ? [join [lsort [dict keys [dict get $units $root]]] " + "] : "new logic only"}]"
    }
    dict lappend groups $name $inst
  }
  set lines {}
  foreach name [lsort [dict keys $groups]] {
    set area 0.0
    set gaps {}
    foreach inst [dict get $groups $name] {
      set box [$inst getBBox]
      set area [expr {$area + double([$box getDX]) * [$box getDY] / $micron / $micron}]
      lappend gaps [{*}$gap_of $inst]
    }
    set gaps [lsort -real $gaps]
    set count [llength $gaps]
    lappend lines [format "  %-58s %5d cells %7.1f um2, from the macro row median %5.1f um, largest %5.1f um" \
      $name $count $area [lindex $gaps [expr {$count / 2}]] [lindex $gaps end]]
  }
  return $lines
}

# Route the open nets globally with every other wire held
# The global router counts only special wires and blockages as used, so the frozen wires are held
# as special nets while it runs and get their wires back after. The open nets keep their guides.
# The pins' access points are found first, with every net still plain: with the held nets special,
# the pin access step crashed writing its access points back to the database
# (dbITerm::setAccessPoint), and without access points global routing left the bank and port pins
# outside the guides (DRT-0215, DRT-0218).
proc eco_global_route {args} {
  set block [ord::get_db_block]
  pin_access
  set held [eco_hold_wires [$block getNets]]
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      incr open
    }
  }
  puts "eco: $open nets to route around the held wires"
  global_route {*}$args
  eco_release_wires $held
}

# Route the open nets in detail, the frozen wires in place as the router's initial routing
# The router routes the nets that have no wire and keeps every other net's wire, except where a rule
# between the two needs a frozen wire moved: then it rips up and routes again the nets near the
# violation, frozen ones included. Held as special nets instead, as in the first attempt, the frozen
# wires were not checked against the new ones for corner spacing and end-of-line rules: sign-off's
# router check found 418 violations and the deck 126 where the router had reported none.
# The router can stop with DRT-1231, a pin without an access point, on a net that it did not
# route. That pin's net then loses its wire too (or, if it has none, the other nets of its cell), and
# the open nets are routed globally again, up to three times. Run after run, the same pin stops the
# router at the same point, 35 minutes in.
# Take the tree's non-default rule (double spacing) off the clock nets that keep their wires, and
# give it back
# Read back as initial routing, their vias onto the sinks' pins lie closer to the supply rails than
# the rule's spacing, as every tree's do, and the detailed router flagged 575 such spacings on M1
# and M2 that it could not repair; sign-off passes the same wires in the frozen slice. The rules
# come off before the session's first pin access, since the router keeps the design that it read
# then: taken off later, they still held (173 such spacings again on M1).
proc eco_drop_rules {} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    dict set rules [$net getId] $rule
    $net setNonDefaultRule NULL
  }
  puts "eco: [dict size $rules] routed clock nets without their non-default rule while routing"
  return $rules
}
proc eco_restore_rules {rules} {
  dict for {id rule} $rules {
    [odb::dbNet_getNet [ord::get_db_block] $id] setNonDefaultRule $rule
  }
}

proc eco_route_open {route_args} {
  set block [ord::get_db_block]
  set rules [eco_drop_rules]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      eco_restore_rules $rules
      return
    }
    if {![regexp {DRT-1231} $message] || ![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
      error $message
    }
    set inst [$block findInst [join [lrange [split $pin_name /] 0 end-1] /]]
    if {$inst eq "NULL"} {
      error $message
    }
    # The pin's own net first; if that has no wire, the other nets of its cell
    set freed 0
    set pin [$inst findITerm [lindex [split $pin_name /] end]]
    set nets [list [$pin getNet]]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getWire] eq "NULL"} {
      set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    }
    foreach net $nets {
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr freed
      puts "eco: DRT-1231 at $pin_name, wire taken off [$net getName]"
    }
    if {!$freed} {
      error $message
    }
    eco_global_route
  }
  error "detailed routing still fails after three attempts"
}

# Collect the frozen tree: the ungated nets from clk through buffers, and each clock gate's nets
proc tree_below {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}
