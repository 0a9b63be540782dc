# Top global placement

source $::env(FMT_FLOW)/common.tcl

open_stage 2_3_pdn.odb

# Drop the buffers that ABC sized without wires
remove_buffers

# Buffer the ports
buffer_all_ports

# Put the south input buffers in the south fence with the registers they feed
set block [ord::get_db_block]
set south [$block findGroup south_registers]
set added 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(in\d_|rst_n)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
      $south addInst $inst
      incr added
    }
  }
}
puts "south port buffers fenced: $added"

# Place the spine
place_cells
