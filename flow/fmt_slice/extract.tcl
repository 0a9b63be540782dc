# Extraction of the routed slice in a session of its own

# extract_parasitics drops the routing's patch wires from the database it runs on, so it runs here
# on a copy that is never written back. EXTRACT_STAGE names the routed stage (the slice's routing
# unless set).
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_2_route"}]
read_db $::env(RESULTS_DIR)/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
puts "wrote $::env(RESULTS_DIR)/$stage.spef"
