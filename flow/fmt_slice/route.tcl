# Slice detailed routing

source $::env(FMT_FLOW)/common.tcl

open_stage 5_1_grt.odb 1

# Route in detail
route_detailed
