name,figure,value
mfe,bench_first_fill_cycles,7
mfe,bench_sweep_fills_per_cycle,16
mfe,cell_area_um2,10173.7
mfe,core_area_um2,39190.5
mfe,die_area_um2,40956.4
mfe,excepted_endpoints,456
mfe,exceptions,12
mfe,hold_slack_ns,0.00779
mfe,max_delays_ns,13.676
mfe,period_ns,1.176
mfe,power_mw,77.1402
mfe,setup_slack_ns,0.063152
mfe,synth_cells,54702
mfe,timed_endpoints,56994
mfe,wire_length_um,873644
mfe_950,bench_first_fill_cycles,7
mfe_950,bench_sweep_fills_per_cycle,16
mfe_950,cell_area_um2,10406.3
mfe_950,core_area_um2,39190.5
mfe_950,die_area_um2,40956.4
mfe_950,excepted_endpoints,464
mfe_950,exceptions,12
mfe_950,hold_slack_ns,0.008293
mfe_950,max_delays_ns,13.552
mfe_950,period_ns,1.052
mfe_950,power_mw,85.4708
mfe_950,setup_slack_ns,0.042907
mfe_950,sweep_fills_per_ns,15.2091
mfe_950,synth_cells,54671
mfe_950,timed_endpoints,57010
mfe_950,wire_length_um,869992
mfe_revb,bench_first_fill_cycles,7
mfe_revb,bench_sweep_fills_per_cycle,16
mfe_revb,cell_area_um2,10189.3
mfe_revb,core_area_um2,39190.5
mfe_revb,die_area_um2,40956.4
mfe_revb,excepted_endpoints,460
mfe_revb,exceptions,12
mfe_revb,hold_slack_ns,0.007098
mfe_revb,max_delays_ns,13.676
mfe_revb,period_ns,1.176
mfe_revb,power_mw,77.1709
mfe_revb,setup_slack_ns,0.062823
mfe_revb,synth_cells,54870
mfe_revb,timed_endpoints,57006
mfe_revb,wire_length_um,878866
mfe_revb1,bench_first_fill_cycles,7
mfe_revb1,bench_sweep_fills_per_cycle,16
mfe_revb1,cell_area_um2,10189.3
mfe_revb1,core_area_um2,39190.5
mfe_revb1,die_area_um2,40956.4
mfe_revb1,excepted_endpoints,464
mfe_revb1,exceptions,12
mfe_revb1,hold_slack_ns,0.007018
mfe_revb1,max_delays_ns,13.676
mfe_revb1,period_ns,1.176
mfe_revb1,power_mw,77.1812
mfe_revb1,setup_slack_ns,0.058417
mfe_revb1,synth_cells,56254
mfe_revb1,timed_endpoints,57010
mfe_revb1,wire_length_um,880873
