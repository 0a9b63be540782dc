# Slice constraints, functional mode

# Core clock
create_clock -name clk -period 998 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM model has a typical view only, so its arcs take a 10% derate in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Mode
# Hold scan_en low, because capture never shifts. The chains are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port environment
# The timing views are written without the driver, because write_timing_model adds its delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival
# The views measure every port against the ideal clock edge, so they are written without budgets.
if {![info exists ::timing_views]} {
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival clk]

  # Beats, configuration writes and reset from the spine
  set spine_inputs [get_ports {in_* cfg_* rst_n}]
  set_input_delay {*}$outside -max 300 $spine_inputs
  set_input_delay {*}$outside -min 0 $spine_inputs

  # Event port to the merger
  set_input_delay {*}$outside -max 300 [get_ports ev_ready]
  set_input_delay {*}$outside -min 0 [get_ports ev_ready]
  set_output_delay {*}$outside -max 300 [get_ports {ev_data* ev_last}]
  set_output_delay {*}$outside -min 0 [get_ports {ev_data* ev_last}]

  # The merger's handshake logic lies between ev_valid and its first register.
  set_output_delay {*}$outside -max 700 [get_ports ev_valid]
  set_output_delay {*}$outside -min 0 [get_ports ev_valid]

  # Scan ports
  set_input_delay {*}$outside -max 300 [get_ports {scan_in* scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]

  # The chains leave the slice for the top's scan_out ports and their own 400 ps budget.
  set_output_delay {*}$outside -max 690 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}
