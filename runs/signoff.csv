name,figure,value
mfe,bench_first_fill_cycles,7
mfe,bench_sweep_fills_per_cycle,16
mfe,cell_area_um2,9932.8
mfe,core_area_um2,39190.5
mfe,die_area_um2,40956.4
mfe,excepted_endpoints,538
mfe,exceptions,14
mfe,hold_slack_ns,0.007659
mfe,max_delays_ns,13.676
mfe,period_ns,1.176
mfe,power_mw,76.4449
mfe,setup_slack_ns,0.085276
mfe,synth_cells,54881
mfe,timed_endpoints,57018
mfe,wire_length_um,877489
mfe_950,bench_first_fill_cycles,7
mfe_950,bench_sweep_fills_per_cycle,16
mfe_950,cell_area_um2,10419.1
mfe_950,core_area_um2,39190.5
mfe_950,die_area_um2,40956.4
mfe_950,excepted_endpoints,546
mfe_950,exceptions,14
mfe_950,hold_slack_ns,0.008702
mfe_950,max_delays_ns,13.552
mfe_950,period_ns,1.052
mfe_950,power_mw,85.6839
mfe_950,setup_slack_ns,0.045304
mfe_950,sweep_fills_per_ns,15.2091
mfe_950,synth_cells,54961
mfe_950,timed_endpoints,57034
mfe_950,wire_length_um,843286
mfe_revb,bench_first_fill_cycles,7
mfe_revb,bench_sweep_fills_per_cycle,16
mfe_revb,cell_area_um2,9951.51
mfe_revb,core_area_um2,39190.5
mfe_revb,die_area_um2,40956.4
mfe_revb,excepted_endpoints,542
mfe_revb,exceptions,14
mfe_revb,hold_slack_ns,0.007674
mfe_revb,max_delays_ns,13.676
mfe_revb,period_ns,1.176
mfe_revb,power_mw,76.488
mfe_revb,setup_slack_ns,0.085235
mfe_revb,synth_cells,55310
mfe_revb,timed_endpoints,57030
mfe_revb,wire_length_um,882883
mfe_revb1,bench_first_fill_cycles,7
mfe_revb1,bench_sweep_fills_per_cycle,16
mfe_revb1,cell_area_um2,9957.47
mfe_revb1,core_area_um2,39190.5
mfe_revb1,die_area_um2,40956.4
mfe_revb1,excepted_endpoints,546
mfe_revb1,exceptions,14
mfe_revb1,hold_slack_ns,0.007674
mfe_revb1,max_delays_ns,13.676
mfe_revb1,period_ns,1.176
mfe_revb1,power_mw,76.4969
mfe_revb1,setup_slack_ns,0.043194
mfe_revb1,synth_cells,54291
mfe_revb1,timed_endpoints,57034
mfe_revb1,wire_length_um,884019
