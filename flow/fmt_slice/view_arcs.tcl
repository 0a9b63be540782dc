# Boundary arcs of the slice's timing view

# write_timing_model leaves out the on-chip variation derates and takes every arc at an ideal slew
# on clk and on the data inputs. At the top the slice then met its input paths by up to 62 ps more
# than in flat timing. These tables are measured on the routed slice instead: the input checks with
# the SDC's derates, against the slew at clk and at the pin, and the output delays and the slews at
# the output pins without them, against the slew at clk and the load, because the top derates a
# view's delay arcs itself. Each load is set before the parasitics are read again, because OpenSTA
# times a load that is set after read_spef as if the load were unchanged: scan_out[8], behind an
# 18 fF wire inside the slice, read 419 ps at 23 fF that way and 468 ps with the parasitics read
# again, and its slew 31 ps in place of 181 ps. The early clock-to-output is up to 25 ps shorter
# than the late one, because the tree's pins load it less in the early analysis. Both are written;
# OpenSTA keeps one arc a pin pair, the late one, and the top derates it for the early analysis.
proc write_view_arcs {file spef clock_slews data_slews loads} {
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set clock_port [get_ports clk]
  set inputs {}
  foreach port [get_ports -filter "direction==input"] {
    if {[get_full_name $port] ni {clk VDD VSS}} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -filter "direction==output"]
  set measured_inputs [concat [list $clock_port] $inputs]

  # Time every port against the ideal edge at clk, with no uncertainty
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  # Keep the ports that a timed path starts or ends at. A port without one reads zero slack.
  set inputs [lmap port $inputs {expr {[has_path -from $port] ? $port : [continue]}}]
  set outputs [lmap port $outputs {expr {[has_path -to $port] ? $port : [continue]}}]

  set out [open $file w]
  puts $out "# pin kind edge clock_slew data_slew_or_load value"

  # Each input's capacitance, wire and pins, as the least and the most that the cells' ranges give
  # write_timing_model gives one figure, the most, where the early analysis of flat timing takes the
  # least: the top's driver of cfg_addr[3] then read 2.5 ps slower in the early analysis on the view.
  # A port's net carries the port's name.
  foreach port $measured_inputs {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_net -digits 4 $name
    set text [sta::redirect_string_end]
    if {![regexp -line {^ (\S+) input port} $text -> driver] || $driver ne $name} {
      error "net $name is not driven by port $name: $text"
    }
    # A net whose least and most agree is reported with one figure.
    if {![regexp -line {^ Total capacitance: ([0-9.]+)(?:-([0-9.]+))?$} $text -> least most]} {
      error "report_net gave no total capacitance for $name: $text"
    }
    if {$most eq ""} {
      set most $least
    }
    puts $out [format "%s capacitance least 0 0 %s" $name $least]
    puts $out [format "%s capacitance most 0 0 %s" $name $most]
    set section [lindex [regexp -inline {\nLoad pins\n((?: \S+[^\n]*\n?)*)} $text] 1]
    set loads_of($name) [lmap line [split [string trim $section \n] \n] {lindex $line 0}]
  }

  # Each input's slew limit: the slowest edge at the pin that leaves every cell pin on the net
  # inside its own limit. The top's sign-off and flow read the slice as its view and cannot see
  # the wire inside, where the top's edge into scan_in[0] of a north slice reached 450 ps against
  # a limit of 320 ps. The edge at every input rises in steps until a pin on the net goes over.
  set step 5
  set open {}
  foreach port $measured_inputs {
    set name [get_full_name $port]
    if {[llength $loads_of($name)]} {
      lappend open $name
    }
  }
  for {set slew $step} {[llength $open] && $slew <= 1000} {incr slew $step} {
    set_input_transition $slew $measured_inputs
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set over {}
    foreach line [split $text \n] {
      if {[string first VIOLATED $line] >= 0} {
        lappend over [lindex $line 0]
      }
    }
    set still {}
    foreach name $open {
      set hit 0
      foreach pin $loads_of($name) {
        if {$pin in $over} {
          set hit 1
          break
        }
      }
      if {$hit} {
        if {$slew == $step} {
          error "a pin on the net of $name is over its slew limit at the smallest edge"
        }
        puts $out [format "%s max_transition limit 0 0 %d" $name [expr {$slew - $step}]]
      } else {
        lappend still $name
      }
    }
    set open $still
  }
  if {[llength $open]} {
    error "[llength $open] inputs stay inside their slew limit at 1000 ps, first [lindex $open 0]"
  }

  # Measure the input checks with the derates
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach data_slew $data_slews {
      set_input_transition $data_slew $inputs
      foreach port $inputs {
        foreach edge {rise fall} {
          set setup [expr {$period - [get_property $port slack_max_$edge]}]
          set hold [expr {-[get_property $port slack_min_$edge]}]
          puts $out [format "%s setup %s %g %g %.3f" [get_full_name $port] $edge $clock_slew $data_slew $setup]
          puts $out [format "%s hold %s %g %g %.3f" [get_full_name $port] $edge $clock_slew $data_slew $hold]
        }
      }
    }
  }

  # Take the derates off, then measure the output delays
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -early 1.0 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.0 [get_lib_cells */fakeram_256x64]
  foreach load $loads {
    set_load $load $outputs
    read_spef $spef
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_port
      foreach port $outputs {
        foreach edge {rise fall} {
          set late [expr {$period - [get_property $port slack_max_$edge]}]
          set early [get_property $port slack_min_$edge]
          set name [get_full_name $port]
          puts $out [format "%s delay %s %g %g %.3f" $name $edge $clock_slew $load $late]
          puts $out [format "%s early %s %g %g %.3f" $name $edge $clock_slew $load $early]
          puts $out [format "%s slew %s %g %g %.3f" $name $edge $clock_slew $load [get_property $port slew_max_$edge]]
          puts $out [format "%s early_slew %s %g %g %.3f" $name $edge $clock_slew $load [get_property $port slew_min_$edge]]
        }
      }
    }
  }
  close $out
}

# Tell whether a timed path starts or ends at a port
proc has_path {side port} {
  return [expr {[llength [find_timing_paths $side $port -path_delay min_max -group_path_count 1]] > 0}]
}
