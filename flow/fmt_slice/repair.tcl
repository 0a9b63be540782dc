# Slice repair and placed timing

source $::env(FMT_FLOW)/common.tcl

open_stage 3_2_scan_stitch.odb
check_constrained

repair_placed

# Report the worst slack into each pipeline register group
group_slack "compress" u_compress.*
set stage 1
while {[group_slack "sorter stage $stage" u_sorter.g_stage?[expr {$stage - 1}]?.*]} {
  incr stage
}
group_slack "sorter stage $stage" u_sorter.sort_out_*
group_slack "select" u_select.*
group_slack "packer" u_packer.*
group_slack "event builder" u_event_builder.*

# Report area, utilization and threshold voltages
report_design_area
report_flavours

write_stage 3_3_repair
