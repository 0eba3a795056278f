name,figure,value
keatite_vcat,bench_output_window_cycles,10000
keatite_vcat,bench_output_words,9952
keatite_vcat,cell_area_um2,2.76476e+06
keatite_vcat,core_area_um2,1.18012e+07
keatite_vcat,die_area_um2,1.71891e+07
keatite_vcat,excepted_endpoints,23288
keatite_vcat,exceptions,32
keatite_vcat,hold_slack_ns,-2.85598
keatite_vcat,max_delays_ns,112.856
keatite_vcat,output_word_margin,9712
keatite_vcat,period_ns,11.428
keatite_vcat,power_mw,129.349
keatite_vcat,setup_slack_ns,-7.93458
keatite_vcat,synth_cells,103117
keatite_vcat,timed_endpoints,112018
keatite_vcat,wire_length_um,1.36156e+07
