# Slice constraints, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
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
# Hold every scan flop's SE pin high, because every flop takes its scan input while shifting.
# scan_en itself stays free: OpenSTA passes no clock edge through a clock gate whose test
# enable is held at 1, so a case on the port would leave every gated register unclocked. A
# netlist from synthesis has no scan flop yet, and then nothing is held.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
}

# Port environment
# The timing views are written without the driver, because write_timing_model adds its delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets, 40% of the shift period
# The views measure every port against the ideal clock edge, so they are written without budgets.
if {![info exists ::timing_views]} {
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}
