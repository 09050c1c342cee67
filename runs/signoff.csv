name,figure,value
pct_engine,batch_cycle_ratio,1.02492
pct_engine,bench_batch_cycles,2673
pct_engine,bench_batch_rows,2048
pct_engine,cell_area_um2,5546.33
pct_engine,core_area_um2,125273
pct_engine,die_area_um2,126975
pct_engine,excepted_endpoints,72
pct_engine,exceptions,4
pct_engine,hold_slack_ns,0.006503
pct_engine,multicycles,19
pct_engine,period_ns,1
pct_engine,power_mw,533.282
pct_engine,setup_slack_ns,0.002765
pct_engine,synth_cells,32000
pct_engine,timed_endpoints,28312
pct_engine,wire_length_um,385476
pct_slice,bench_batch_cycles,2673
pct_slice,bench_batch_rows,2048
pct_slice,cell_area_um2,4448.62
pct_slice,core_area_um2,11781.5
pct_slice,die_area_um2,12266
pct_slice,excepted_endpoints,8
pct_slice,exceptions,4
pct_slice,hold_slack_ns,0.004563
pct_slice,multicycles,19
pct_slice,period_ns,1
pct_slice,power_mw,64.8414
pct_slice,setup_slack_ns,0.01166
pct_slice,synth_cells,25924
pct_slice,timed_endpoints,19398
pct_slice,wire_length_um,150829
