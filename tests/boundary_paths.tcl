# Worst boundary paths of each slice, by port group

# Read the top's constraints of a mode
# At the routed stage the port budgets take the reference register that the top's sign-off chose
# (its effective constraints), because at_mean_arrival on a flat netlist would average over the
# slices' registers too and move every top port path by 10 to 20 ps.
proc read_top_constraints {mode corner effective} {
  set file constraints/alstonite_fmt_$mode.sdc
  if {$effective ne ""} {
    if {![file readable $effective]} {
      error "missing $effective"
    }
    set channel [open $effective]
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
    close $channel
    if {[llength $references] != 1} {
      error "$effective names [llength $references] reference pins, not one"
    }
    regexp {\{([^\}]+)\}} [lindex $references 0] -> pin
    set channel [open $file]
    set text [read $channel]
    close $channel
    set call "source /opt/signoff/sdc.tcl\nset outside \[at_mean_arrival clk\]"
    set resolved "set outside \[list -clock clk -reference_pin \[get_pins {$pin}\]\]"
    set count [expr {([string length $text] - [string length [string map [list $call ""] $text]]) / [string length $call]}]
    if {$count != 1} {
      error "$file holds the reference call $count times, not once"
    }
    set text [string map [list $call $resolved] $text]
    set file $::reports/alstonite_fmt_$mode.$corner.[pid].sdc
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    puts "port budgets against $pin, from $effective"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "reading $file: $message"
  }
  check_messages constraints $text
  puts "read $file, clocks [get_full_name [all_clocks]]"
}

# Stop on any message that says a file, cell or name was not read as given
proc check_messages {step text} {
  puts -nonewline $text
  set lines [regexp -all -inline -line {^.*(?:not found|[Ee]rror|black box|unknown|unsupported).*$} $text]
  if {[llength $lines]} {
    error "$step: [llength $lines] messages, first: [lindex $lines 0]"
  }
}

# Port groups of the slice, each with the pins' direction
set boundary_groups {
  in_      input  {in_valid in_first in_data*}
  cfg_     input  {cfg_valid cfg_addr* cfg_data*}
  rst_n    input  {rst_n}
  ev_ready input  {ev_ready}
  ev_      output {ev_valid ev_data* ev_last}
  scan_in  input  {scan_in*}
  scan_en  input  {scan_en}
  scan_out output {scan_out*}
}

# Print one line a slice, group and check: the worst slack, or none where no path is timed.
# A slice held as a timing view ends an input path at its pin, so that path is found with -to.
proc report_boundary {mode corner slices view} {
  set lines 0
  foreach slice $slices {
    foreach {group direction patterns} $::boundary_groups {
      set pins {}
      foreach pattern $patterns {
        set found [get_pins -quiet $slice/$pattern]
        if {![llength $found]} {
          error "no pin $slice/$pattern"
        }
        lappend pins {*}$found
      }
      if {$view && $direction eq "input"} {
        set through [list -to $pins]
      } else {
        set through [list -through $pins]
      }
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths {*}$through -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $ends]} {
          set end [lindex $ends 0]
          set slack [format %.1f [get_property $end slack]]
          set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        } else {
          set slack none
          set path "no timed path"
        }
        puts [format "boundary %-5s %-5s %s %s %-8s %8s ps  %s" $check $mode $corner $slice $group $slack $path]
        incr lines
      }
    }
  }
  return $lines
}
