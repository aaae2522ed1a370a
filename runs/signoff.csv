name,figure,value
haugesund_demod,bench_cycles,1.63834e+06
haugesund_demod,bench_revisit_cycles,4600
haugesund_demod,bench_spectrum_cycles,232
haugesund_demod,cell_area_um2,1.38032e+06
haugesund_demod,core_area_um2,6.20591e+06
haugesund_demod,die_area_um2,6.31754e+06
haugesund_demod,excepted_endpoints,8606
haugesund_demod,exceptions,11
haugesund_demod,hold_slack_ns,0.008205
haugesund_demod,max_delays_ns,8
haugesund_demod,period_ns,8.695
haugesund_demod,power_mw,60.0759
haugesund_demod,setup_slack_ns,0.234805
haugesund_demod,synth_cells,79543
haugesund_demod,timed_endpoints,63032
haugesund_demod,wire_length_um,4.44304e+06
haugesund_demod-125,bench_cycles,412319
haugesund_demod-125,bench_revisit_cycles,4600
haugesund_demod-125,bench_spectrum_cycles,232
haugesund_demod-125,cell_area_um2,1.28658e+06
haugesund_demod-125,core_area_um2,6.20591e+06
haugesund_demod-125,die_area_um2,6.31754e+06
haugesund_demod-125,excepted_endpoints,13278
haugesund_demod-125,exceptions,14
haugesund_demod-125,hold_slack_ns,0.04273
haugesund_demod-125,max_delays_ns,7
haugesund_demod-125,period_ns,8
haugesund_demod-125,power_mw,42.979
haugesund_demod-125,setup_slack_ns,0.270053
haugesund_demod-125,synth_cells,73219
haugesund_demod-125,timed_endpoints,86302
haugesund_demod-125,wire_length_um,4.29858e+06
haugesund_demod-eco1,bench_cycles,1.63834e+06
haugesund_demod-eco1,bench_revisit_cycles,4600
haugesund_demod-eco1,bench_spectrum_cycles,232
haugesund_demod-eco1,cell_area_um2,1.38042e+06
haugesund_demod-eco1,core_area_um2,6.20591e+06
haugesund_demod-eco1,die_area_um2,6.31754e+06
haugesund_demod-eco1,excepted_endpoints,8606
haugesund_demod-eco1,exceptions,11
haugesund_demod-eco1,hold_slack_ns,0.044978
haugesund_demod-eco1,max_delays_ns,8
haugesund_demod-eco1,period_ns,8.695
haugesund_demod-eco1,power_mw,60.0752
haugesund_demod-eco1,setup_slack_ns,0.225429
haugesund_demod-eco1,synth_cells,79543
haugesund_demod-eco1,timed_endpoints,63032
haugesund_demod-eco1,wire_length_um,4.44321e+06
haugesund_demod-lp,bench_cycles,1.63834e+06
haugesund_demod-lp,bench_revisit_cycles,4600
haugesund_demod-lp,bench_spectrum_cycles,232
haugesund_demod-lp,cell_area_um2,1.27991e+06
haugesund_demod-lp,core_area_um2,6.20591e+06
haugesund_demod-lp,die_area_um2,6.31754e+06
haugesund_demod-lp,excepted_endpoints,8610
haugesund_demod-lp,exceptions,11
haugesund_demod-lp,hold_slack_ns,0.042527
haugesund_demod-lp,max_delays_ns,8
haugesund_demod-lp,period_ns,8.695
haugesund_demod-lp,power_mw,32.0177
haugesund_demod-lp,setup_slack_ns,0.17808
haugesund_demod-lp,synth_cells,73672
haugesund_demod-lp,timed_endpoints,63430
haugesund_demod-lp,wire_length_um,4.29097e+06
