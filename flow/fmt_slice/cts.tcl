# Slice clock tree

source $::env(FMT_FLOW)/common.tcl

open_stage 3_3_repair.odb
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]

# Buffer the scan enable
# Both modes hold scan_en constant, so placement repair left its 5,900 loads on the port buffer
# (42 ns of slew). The case is lifted while repair builds the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Buffer the scan outputs
# Stitching puts each scan_out port on its last flop's functional net, with no buffer of its own.
# The port is moved to a new net behind a buffer, so the functional load keeps its timing.
set micron [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {[string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block [$bterm getName]]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {[$box xMin] - 2 * $micron}] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "buffered [$bterm getName]"
}
global_connect
detailed_placement

# Take the banks off the clock net
# Left on it, the tree builder puts them on its macro tree, far ahead of the registers. They are hung
# on the register tree once it is built.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
    error "cannot tell the bank of [$inst getName]"
  }
  [$inst findITerm clk] disconnect
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
puts "bank clock pins taken off clk: [llength $banks]"

# Build the tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Collect the ungated nets of the tree, from the clock port through buffers only
set ungated {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend queue $output
    }
  }
}
puts "ungated clock nets: [llength $ungated]"

# Find the packer's mean clock arrival, late at SS
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_packer.* [get_full_name $pin]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set packer_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$packer_arrival - $::env(BANK_CLOCK_LEAD)}]
puts [format "packer clock arrival %.1f ps over %d registers, bank target %.1f ps" \
  $packer_arrival [llength $arrivals] $target]

# Hang each bank pair on its own buffer
# The buffer sits beside the pair's clock pins at the top of the channel, because driving the 45 um
# of M5 up the channel from below gave 170 ps of slew at SS. Its feed is the ungated tree net near
# the foot of the channel whose arrival plus the buffer's delay comes nearest the target. The delay
# changes with the feed, so the choice is made three times and the best measured one is kept. A
# tree net feeds one pair at most, since a second stub slows the first pair.
set clock_net [[$block findBTerm clk] getNet]
set reach 40.0
set taps {}
foreach pair {{0 1} {2 3}} {
  set pins {}
  foreach index $pair {
    set iterm [[lindex $banks $index 1] findITerm clk]
    $iterm connect $clock_net
    lappend pins [get_pins [[lindex $banks $index 1] getName]/clk]
  }
  set west [[lindex $banks [lindex $pair 0] 1] getBBox]
  set east [[lindex $banks [lindex $pair 1] 1] getBBox]
  set x [expr {([$west xMax] + [$east xMin]) / 2.0 / $micron}]
  set y [expr {[$west yMin] / double($micron)}]
  set pin_y [expr {[[[[lindex $banks [lindex $pair 0] 1] findITerm clk] getBBox] yMin] / double($micron)}]
  estimate_parasitics -placement
  set name bank_clock_buffer_[join $pair ""]
  set buffer [insert_buffer -buffer_cell $::env(BANK_CLOCK_BUFFER) -net [get_nets clk] -load_pins $pins \
    -location [list $x [expr {$pin_y - 2.0}]] -buffer_name $name -net_name bank_clock_[join $pair ""]]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  $buffer_inst rename $name
  [[$buffer_inst findITerm Y] getNet] rename bank_clock_[join $pair ""]
  set input [$buffer_inst findITerm A]
  estimate_parasitics -placement
  set delay [expr {[get_property [lindex $pins 0] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]

  set kept ""
  for {set round 1} {$round <= 3} {incr round} {
    set best ""
    foreach net $ungated {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $net in $taps} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      if {abs($driver_x / double($micron) - $x) + abs($driver_y / double($micron) - $y) > $reach} continue
      set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
      set miss [expr {abs($arrival + $delay - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net]
      }
    }
    if {$best eq ""} {
      error "no ungated clock net within $reach um of $name"
    }
    set net [lindex $best 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set bank_arrival [get_property [lindex $pins 0] arrival_max_rise]
    set delay [expr {$bank_arrival - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$kept eq "" || abs($bank_arrival - $target) < [lindex $kept 0]} {
      set kept [list [expr {abs($bank_arrival - $target)}] $net]
    }
  }
  set net [lindex $kept 1]
  lappend taps $net
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  puts [format "%s: banks %s, fed from %s, banks at %.1f ps" \
    $name $pair [$net getName] [get_property [lindex $pins 0] arrival_max_rise]]
}

# Legalize the bank clock buffers
detailed_placement

# Repair on the built tree
repair_after_tree detailed_placement

# Report the tree and the slack
estimate_parasitics -placement
report_clock_skew
report_clock_latency
set bank_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]
foreach pin $bank_pins {
  puts [format "bank clock %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts [format "worst clock pin slew, SS: %.1f ps" $slew]
report_stage 4_1_cts

write_stage 4_1_cts
