# Top clock tree

source $::env(FMT_FLOW)/common.tcl
source $::env(FMT_FLOW)/alstonite_fmt/legalize.tcl

open_stage 3_3_repair.odb

# Give the rising clock arrival at a pin at one corner, midway between early and late, in ps
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner .* \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "no clock reaches [get_full_name $pin] at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Read the slice's clock insertion delay from each corner's view
# A view written before the slice had its tree gives no least delay, and as greatest the delay of
# one unbuffered net, so the top must not be balanced to it.
set insertion {}
foreach corner $::env(CORNERS) {
  set view [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) */fmt_slice_*.lib]
  set file [open $view]
  set text [read $file]
  close $file
  set delays {}
  foreach side {min max} {
    set pattern {pin\("clk"\).*?SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"}
    if {![regexp [string map [list SIDE $side] $pattern] $text -> rise fall]} {
      error "$view gives no $side clock insertion delay on clk"
    }
    lappend delays $rise $fall
  }
  lassign $delays min_rise min_fall max_rise max_fall
  puts [format "slice clock insertion delay, %s: rising %.1f to %.1f ps, falling %.1f to %.1f ps" \
    $corner $min_rise $max_rise $min_fall $max_fall]
  if {$min_rise <= 0 || $max_rise <= 0} {
    error "$view comes from a slice without a clock tree"
  }
  dict set insertion $corner [list $min_rise $max_rise]
}

# Move the spine's cells out of the channels around the slices
# Global placement spilled about 400 cells from the crowded south end into the channels beside the
# spine. The nearest free rows lie above the fences, beyond the legalizer's usual reach of 27 um.
legalize -max_displacement {80 80}

# Buffer the outputs that stitching left on a flop's own net
# The last flop of a chain drives its scan_out port directly, and the port wants a buffer of its own.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set name [regsub -all {\W+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer ${name}output_buffer]
  set output [odb::dbNet_create $block ${name}output]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $bterm disconnect
  $bterm connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], [$box yMin]))}]
  $buffer setPlacementStatus PLACED
  puts "buffered [$bterm getName]"
}

# Buffer the scan enable
# Both modes hold scan_en by case analysis, so the timer gives its net no slew and no repair has seen
# the load of every flop. It is released for this one repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
legalize
read_constraints
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Build the tree
# Every sink is inside the spine, so the tree grows from the south clock pin up the spine. The slices'
# clock pins go on their own branch, and the register branch is delayed to match their insertion delay.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -repair_clock_nets
set_propagated_clock [all_clocks]

# Legalize the clock buffers
legalize
estimate_parasitics -placement

# Compare the spine's registers with the slices' registers at each corner
# A slice clocks its registers between its pin arrival plus the least and the greatest insertion
# delay of its view. The spine's mean arrival must fall inside that range.
set slices [get_cells -filter "ref_name == fmt_slice" *]
set unbalanced 0
foreach corner $::env(CORNERS) {
  set spine [mean_clock_arrival clk $corner]
  lassign [dict get $insertion $corner] least greatest
  foreach slice $slices {
    set arrival [clock_arrival [get_pins [get_full_name $slice]/clk] $corner]
    set earliest [expr {$arrival + $least}]
    set latest [expr {$arrival + $greatest}]
    puts [format "%s %s: pin %.1f ps, registers %.1f to %.1f ps, spine registers %.1f ps" \
      $corner [get_full_name $slice] $arrival $earliest $latest $spine]
    if {$spine < $earliest || $spine > $latest} {
      incr unbalanced
    }
  }
}
if {$unbalanced > 0} {
  error "the spine's registers lie outside the slices' register arrivals $unbalanced times"
}

# Repair on the built tree
repair_after_tree legalize

# Report the tree
estimate_parasitics -placement
report_clock_skew
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner
}

# Find the registers on port paths
# The scan enable is held by case analysis in both modes, so it starts no path.
set ports {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend ports $port
  }
}
set port_registers [concat [get_fanout -from $ports -flat -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]]
set clock_pins {}
foreach cell $port_registers {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin ne ""} {
    lappend clock_pins $pin
  }
}
set clock_pins [lsort -unique $clock_pins]
puts "port registers: [llength $clock_pins]"

# Hold the port registers to the window around the mean arrival at each corner
set window $::env(PORT_REGISTER_WINDOW)
set outside 0
foreach corner $::env(CORNERS) {
  set mean [mean_clock_arrival clk $corner]
  set worst 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set off [expr {abs([clock_arrival $pin $corner] - $mean)}]
    if {$off > $worst} {
      set worst $off
      set worst_pin [get_full_name $pin]
    }
    if {$off > $window} {
      incr outside
    }
  }
  puts [format "port registers %s: mean %.1f ps, worst %.1f ps off at %s" $corner $mean $worst $worst_pin]
}

# Measure the register clock pins' slew at the typical corner
set typical [sta::find_scenes tt]
set worst 0.0
set worst_pin ""
set over 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fmt_slice"} continue
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [$vertex slew_scenes_string $edge $typical max 0 3])}]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $::env(CLOCK_SLEW_LIMIT)} {
    incr over
  }
}
puts [format "worst register clock slew, TT: %.1f ps at %s" $worst $worst_pin]

# Report the slack
report_stage 4_1_cts

# Write the database, then stop on a tree outside its limits
write_stage 4_1_cts
if {$outside > 0} {
  error "$outside port register arrivals lie over $window ps from the mean"
}
if {$over > 0} {
  error "$over register clock pins are over $::env(CLOCK_SLEW_LIMIT) ps at TT"
}
