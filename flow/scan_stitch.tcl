# Scan chain stitching

source $::env(FMT_FLOW)/common.tcl

read_libraries
read_db $::env(RESULTS_DIR)/3_1_place.odb
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set count [llength $flops]
set chains $::env(SCAN_CHAINS)
set port_offset $::env(SCAN_PORT_OFFSET)
puts "scan flops: $count in $chains chains from scan_in\[$port_offset\]"

# Cut the core into horizontal stripes of equal flop count, one chain each
# Within a stripe the chain snakes through rows 2.7 um high, starting at the east side.
set row_height [expr {round(2.7 * $micron)}]
set flops [lsort -integer -index 1 $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set rows {}
  foreach flop [lrange $flops $first $last] {
    dict lappend rows [expr {[lindex $flop 1] / $row_height}] $flop
  }
  set order {}
  set westward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {$westward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set westward [expr {!$westward}]
  }

  # Find the nets at the chain ends
  set port [expr {$port_offset + $chain}]
  set scan_in [[$block findBTerm "scan_in\[$port\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$port\]"]

  # Link each flop's scan input to the one before it
  set previous $scan_in
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive scan_out from the last flop in place of the tie cell
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  lappend lengths [llength $order]
}
puts "chain lengths: $lengths"

# Check the chains against their limits
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > $::env(SCAN_CHAIN_LIMIT)} {
  error "a chain holds $longest flops, over $::env(SCAN_CHAIN_LIMIT)"
}
if {$longest - $shortest > 1} {
  error "chains are unbalanced: $shortest to $longest flops"
}

# Every endpoint must be constrained in both modes now that the chains are closed
check_constrained
write_stage 3_2_scan_stitch
check_mode_constrained $::env(RESULTS_DIR)/3_2_scan_stitch.odb $::env(SHIFT_SDC_FILE)
