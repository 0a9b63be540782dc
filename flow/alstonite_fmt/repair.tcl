# Top repair and placed timing of the spine

source $::env(FMT_FLOW)/common.tcl

open_stage 3_2_scan_stitch.odb
check_constrained

repair_placed

# Report the worst slack into each spine register group
group_slack "input pipes" *u_input_pipe.*
group_slack "configuration decoders" *u_cfg_decoder.*
group_slack "merger" u_merger.*
group_slack "output stage" u_output_stage.*
group_slack "reset pipeline" *u_reset*

# Report the arrival at each slice's in_ pins, which its input budget of 300 ps must cover
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  report_checks -to [get_pins $slice/in_*] -path_delay max -corner ss -format end -digits 1
}

# Report area and threshold voltages
report_design_area
report_flavours

write_stage 3_3_repair
