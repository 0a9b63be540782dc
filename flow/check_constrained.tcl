# Endpoint check of one mode

source $::env(FMT_FLOW)/common.tcl

read_libraries
read_db $::env(CHECK_DB)
read_constraints $::env(CHECK_SDC)
check_constrained
puts "every endpoint is constrained by $::env(CHECK_SDC)"
