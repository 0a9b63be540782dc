# Flat timing across both levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stage $::env(FLAT_STAGE)
set reports $::env(FLAT_REPORTS)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set setup_uncertainty 30.0

# Port groups of the slice's budgets, each with the pins' direction
set budget_groups {
  in_      input  {in_valid in_first in_data*}
  cfg_     input  {cfg_valid cfg_addr* cfg_data*}
  rst_n    input  {rst_n}
  ev_ready input  {ev_ready}
  ev_valid output {ev_valid}
  ev_data  output {ev_data* ev_last}
  scan_in  input  {scan_in*}
  scan_en  input  {scan_en}
  scan_out output {scan_out*}
}
set failures {}
source [file join [file dirname [info script]] boundary_paths.tcl]

if {$stage eq "final"} {
  set basis "final netlists, extracted parasitics, propagated clocks"
} else {
  set basis "placed netlists, estimated parasitics, ideal clocks"
}
puts "flat timing of $mode at $corner ($basis)"

# Count the wires from a driver to its loads, across the hierarchy
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      $edges next
      incr count
    }
    $edges finish
  }
  return $count
}

# Print the spine's part of every slice port budget, against each copy's mean register clock arrival
# An input's part is its latest arrival at the slice's first cell, and an output's part is what the
# setup check leaves after the slice's driving cell: the period less uncertainty, that pin's slack
# and its arrival. The cells are those on the net inside the slice that bears the pin's name, and
# the short wire between the pin and such a cell counts to the spine both ways.
proc report_spine_parts {mode corner slices} {
  set available [expr {[get_property [get_clocks clk] period] - $::setup_uncertainty}]
  set clock_pins [all_registers -clock_pins]
  foreach slice $slices {
    set total 0.0
    set registers 0
    foreach pin $clock_pins {
      if {![string match $slice/* [get_full_name $pin]]} {
        continue
      }
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr registers
    }
    if {!$registers} {
      error "no register clock pin in $slice"
    }
    set mean [expr {$total / $registers}]
    puts [format "mean clock %-5s %s %s  %.1f ps over %d registers" $mode $corner $slice $mean $registers]

    foreach {group direction patterns} $::budget_groups {
      set worst ""
      set unread 0
      foreach pattern $patterns {
        foreach pin [get_pins $slice/$pattern] {
          set net [get_nets -quiet [get_full_name $pin]]
          if {![llength $net]} {
            error "no net inside $slice named as [get_full_name $pin]"
          }
          set leaves {}
          foreach other [get_pins -quiet -of_objects $net] {
            if {![$other is_leaf]} {
              continue
            }
            if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
              lappend leaves $other
            }
          }
          if {![llength $leaves]} {
            incr unread
            continue
          }
          foreach leaf $leaves {
            foreach edge {rise fall} {
              set arrival [get_property $leaf arrival_max_$edge]
              set slack [get_property $leaf slack_max_$edge]
              if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e6} {
                continue
              }
              if {$direction eq "input"} {
                set part [expr {$arrival - $mean}]
              } else {
                set part [expr {$mean + $available - $arrival - $slack}]
              }
              if {$worst eq "" || $part > [lindex $worst 0]} {
                set worst [list $part [get_full_name $leaf]]
              }
            }
          }
        }
      }
      if {$worst eq ""} {
        set text [format "spine part %-5s %s %s %-8s     none  no timed path" $mode $corner $slice $group]
      } else {
        set text [format "spine part %-5s %s %s %-8s %8.1f ps  at %s" $mode $corner $slice $group {*}$worst]
      }
      if {$unread} {
        append text ", $unread pins with no cell inside"
      }
      puts $text
    }
  }
}

# Give the slack of the worst path, or none, and write it out in full
proc worst_path {delay arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  report_checks {*}$arguments -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 >> $::reports/$::mode.$::corner.paths.rpt
  return [list $slack $start $finish]
}

set failed [catch {
  file mkdir $reports
  file delete -force $reports/$mode.$corner.paths.rpt

  # Check every input first
  set files [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_SPEF)]
  foreach file [concat $::env(FLAT_LIBS) $files] {
    if {![file readable $file]} {
      error "missing $file"
    }
  }
  if {[llength $::env(FLAT_LIBS)] < 16} {
    error "only [llength $::env(FLAT_LIBS)] Liberty files for $corner"
  }

  # Read the cells of this corner
  suppress_msg 1212
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  if {[llength [get_lib_cells -quiet */fmt_slice]]} {
    error "a Liberty view of fmt_slice is loaded, so the slices would not be timed flat"
  }
  puts "read [llength $::env(FLAT_LIBS)] Liberty files"

  # Link the top with each slice as the slice netlist
  sta::redirect_string_begin
  set link_failed [catch {
    read_verilog $::env(FLAT_SLICE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design alstonite_fmt
  } message]
  set text [sta::redirect_string_end]
  if {$link_failed} {
    error "linking: $message"
  }
  check_messages linking $text
  foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {![llength $cell] || [get_property $cell ref_name] ne "fmt_slice" || ![get_property $cell is_hierarchical]} {
      error "$slice is not a linked copy of the fmt_slice netlist"
    }
  }
  set leaves [llength [get_cells -hierarchical -quiet *]]
  set inside [llength [get_cells -quiet u_slice0/*]]
  puts "linked alstonite_fmt: $leaves instances in all, $inside in each slice"

  # Read the top's parasitics, then each copy's under its own path. Every file must be read
  # before the first timing query, because a boundary net is stitched from its top and slice
  # parts only when both are present, and a delay found earlier keeps the top's part alone.
  sta::redirect_string_begin
  set spef_failed [catch {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach slice $slices {
      read_spef -path $slice $::env(FLAT_SLICE_SPEF)
    }
  } message]
  set text [sta::redirect_string_end]
  if {$spef_failed} {
    error "reading parasitics: $message"
  }
  check_messages parasitics $text
  puts "read parasitics of the top and of [llength $slices] slices"

  # Accept unannotated drivers only where the net has no load, and no partly annotated one
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "the annotation report has no count of unannotated drivers"
  }
  if {[regexp {Found (\d+) partially unannotated drivers[^\n]*\n\s*(\S*)} $text -> partial first] && $partial > 0} {
    error "$partial drivers are partly annotated, first $first"
  }
  set section [lindex [regexp -inline {Found \d+ unannotated drivers[^\n]*\n((?:[ \t]+\S+[ \t]*\n?)*)} $text] 1]
  set loaded {}
  set unloaded 0
  foreach name [split [string trim $section]] {
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq "NULL"} {
      error "the annotation report names $name, which is no pin or port"
    }
    if {[wire_loads $pin]} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if {$unannotated != [llength $loaded] + $unloaded} {
    error "could not read the annotation report ($unannotated unannotated, [expr {[llength $loaded] + $unloaded}] listed)"
  }
  puts "unannotated drivers: $unannotated, of which $unloaded drive no load"
  if {[llength $loaded]} {
    error "[llength $loaded] loaded nets have no parasitics, first [lindex $loaded 0]"
  }

  # Read the mode
  set ::clock_tree_built [expr {$stage eq "final"}]
  read_top_constraints $mode $corner $::env(FLAT_TOP_EFFECTIVE)
  if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
  }

  # The top's constraints do not reach the banks inside the slices. Their model has a typical
  # view only, so they take the same 10% derate as in the slice's own constraints.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

  # Whole design
  foreach {check delay} {setup max hold min} {
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    set violations [sta::endpoint_violation_count $delay]
    puts [format "%-5s %-5s %s  wns %8.1f ps  tns %10.1f ps  failing endpoints %d" $check $mode $corner $wns $tns $violations]
    if {$wns < 0} {
      lappend failures "$check wns [format %.1f $wns] ps"
    }
  }

  # Slew and capacitance limits of every pin. The top's sign-off times each slice as its view, and
  # the slice's own sign-off drives its inputs with one buffer, so a slow edge from the top into a
  # pin inside a slice is seen here only.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set text [sta::redirect_string_end]
  set electrical {}
  foreach line [split $text \n] {
    if {[string first VIOLATED $line] < 0} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin limit value slack]} {
      error "unparsed line of the limit report: $line"
    }
    lappend electrical [list $slack $pin $limit $value]
  }
  set electrical [lsort -real -index 0 $electrical]
  if {[llength $electrical]} {
    lassign [lindex $electrical 0] slack pin limit value
    puts [format "electrical %-5s %s  %d pins over their slew or capacitance limit, worst %s %.1f against %.1f" \
      $mode $corner [llength $electrical] $pin $value $limit]
    foreach item $electrical {
      puts "  over limit: [lindex $item 1] [lindex $item 3] against [lindex $item 2]"
    }
    lappend failures "[llength $electrical] pins over their slew or capacitance limit"
  } else {
    puts [format "electrical %-5s %s  no pin over its slew or capacitance limit" $mode $corner]
  }

  # Paths across each slice boundary, in and out, leaving the clock pin out
  foreach slice $slices {
    set inputs [get_pins $slice/* -filter "direction==input"]
    set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {get_full_name $pin}] $slice/clk]
    set outputs [lmap pin [get_pins $slice/* -filter "direction==output"] {get_full_name $pin}]
    foreach {check delay} {setup max hold min} {
      foreach {side pins} [list in $inputs out $outputs] {
        set worst [worst_path $delay [list -through [get_pins $pins]]]
        if {![llength $worst]} {
          error "no $check path crosses $slice $side"
        }
        lassign $worst slack start finish
        puts [format "cross %-5s %-5s %s  %s %-3s slack %8.1f ps  %s -> %s" $check $mode $corner $slice $side $slack $start $finish]
      }
    }
  }

  # Paths across each slice boundary by port group, for the comparison with the slice's views
  report_boundary $mode $corner $slices 0

  # Spine's part of the slice's port budgets, which holds for every placement
  if {$mode eq "func" && $corner eq "SS" && $stage eq "final"} {
    report_spine_parts $mode $corner $slices
  }
} message]

# Verdict
if {$failed} {
  puts "FLAT FAIL $mode $corner: [string range $message 0 300]"
  exit 1
}
if {[llength $failures]} {
  puts "FLAT FAIL $mode $corner ($basis): [join $failures {, }]"
  exit 1
}
puts "FLAT PASS $mode $corner ($basis)"
