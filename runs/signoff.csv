name,figure,value
ammolite_fdr,bench_lowpower_msps,613.8
ammolite_fdr,bench_settle_dumps_128,12.75
ammolite_fdr,bench_settle_dumps_64,13.12
ammolite_fdr,bench_switch_align_cycles,55
ammolite_fdr,bench_wide_msps,818.4
ammolite_fdr,cell_area_um2,13037.2
ammolite_fdr,core_area_um2,35030.9
ammolite_fdr,die_area_um2,36700
ammolite_fdr,excepted_endpoints,1076
ammolite_fdr,exceptions,18
ammolite_fdr,hold_slack_ns,0.002273
ammolite_fdr,max_delays_ns,2.56911
ammolite_fdr,period_ns,0.93992
ammolite_fdr,power_mw,63.8593
ammolite_fdr,setup_slack_ns,0.021649
ammolite_fdr,synth_cells,80348
ammolite_fdr,timed_endpoints,87258
ammolite_fdr,wire_length_um,529192
