name,figure,value
attn_engine,bench_cycles_per_group_2bit,127.67
attn_engine,bench_cycles_per_group_4bit,148
attn_engine,cell_area_um2,20520.7
attn_engine,core_area_um2,43926.2
attn_engine,die_area_um2,45792.9
attn_engine,excepted_endpoints,188
attn_engine,exceptions,15
attn_engine,hold_slack_ns,0.005999
attn_engine,max_delays_ns,9.909
attn_engine,period_ns,0.909
attn_engine,power_mw,83.8858
attn_engine,setup_slack_ns,-0.022121
attn_engine,synth_cells,141253
attn_engine,timed_endpoints,93036
attn_engine,wire_length_um,1.0944e+06
