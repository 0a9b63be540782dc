# Slice global placement

source $::env(FMT_FLOW)/common.tcl

open_stage 2_3_pdn.odb

# Drop the buffers that ABC sized without wires
remove_buffers

# Buffer the ports
buffer_all_ports

# Place
place_cells
