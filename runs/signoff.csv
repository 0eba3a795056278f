name,figure,value
keatite_vcat,bench_output_window_cycles,10000
keatite_vcat,bench_output_words,9952
keatite_vcat,cell_area_um2,3.14719e+06
keatite_vcat,core_area_um2,1.18012e+07
keatite_vcat,die_area_um2,1.71891e+07
keatite_vcat,excepted_endpoints,25158
keatite_vcat,exceptions,34
keatite_vcat,hold_slack_ns,-0.135774
keatite_vcat,max_delays_ns,112.856
keatite_vcat,output_word_margin,9712
keatite_vcat,period_ns,11.428
keatite_vcat,power_mw,125.974
keatite_vcat,setup_slack_ns,-2.67906
keatite_vcat,synth_cells,108109
keatite_vcat,timed_endpoints,117494
keatite_vcat,wire_length_um,1.50315e+07
