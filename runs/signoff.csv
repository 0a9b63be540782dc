name,figure,value
alstonite_fmt,bench_crossing_cycles,25
alstonite_fmt,bench_overflow_regions,0
alstonite_fmt,cell_area_um2,3543.42
alstonite_fmt,core_area_um2,71539
alstonite_fmt,die_area_um2,72771.9
alstonite_fmt,excepted_endpoints,46
alstonite_fmt,exceptions,3
alstonite_fmt,hold_slack_ns,0.008423
alstonite_fmt,period_ns,0.998
alstonite_fmt,power_mw,131.89
alstonite_fmt,setup_slack_ns,0.066591
alstonite_fmt,synth_cells,20097
alstonite_fmt,timed_endpoints,21698
alstonite_fmt,wire_length_um,290802
alstonite_fmt_eco,bench_crossing_cycles,25
alstonite_fmt_eco,bench_overflow_regions,0
alstonite_fmt_eco,cell_area_um2,3543.42
alstonite_fmt_eco,core_area_um2,71539
alstonite_fmt_eco,die_area_um2,72771.9
alstonite_fmt_eco,excepted_endpoints,46
alstonite_fmt_eco,exceptions,3
alstonite_fmt_eco,hold_slack_ns,0.008423
alstonite_fmt_eco,period_ns,0.998
alstonite_fmt_eco,power_mw,133.829
alstonite_fmt_eco,setup_slack_ns,0.067699
alstonite_fmt_eco,synth_cells,20097
alstonite_fmt_eco,timed_endpoints,21698
alstonite_fmt_eco,wire_length_um,290802
fmt_slice,bench_crossing_cycles,25
fmt_slice,bench_overflow_regions,0
fmt_slice,cell_area_um2,4645.79
fmt_slice,core_area_um2,12499.1
fmt_slice,die_area_um2,12989
fmt_slice,excepted_endpoints,0
fmt_slice,exceptions,2
fmt_slice,hold_slack_ns,0.014339
fmt_slice,period_ns,0.998
fmt_slice,power_mw,28.3154
fmt_slice,setup_slack_ns,0.012579
fmt_slice,synth_cells,24381
fmt_slice,timed_endpoints,24367
fmt_slice,wire_length_um,170091
fmt_slice_eco,bench_crossing_cycles,25
fmt_slice_eco,bench_overflow_regions,0
fmt_slice_eco,cell_area_um2,5079.6
fmt_slice_eco,core_area_um2,12499.1
fmt_slice_eco,die_area_um2,12989
fmt_slice_eco,excepted_endpoints,0
fmt_slice_eco,exceptions,2
fmt_slice_eco,hold_slack_ns,0.01538
fmt_slice_eco,period_ns,0.998
fmt_slice_eco,power_mw,28.8877
fmt_slice_eco,setup_slack_ns,0.012167
fmt_slice_eco,synth_cells,27809
fmt_slice_eco,timed_endpoints,25785
fmt_slice_eco,wire_length_um,206025
