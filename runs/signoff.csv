name,figure,value
ammolite_fdr,bench_lowpower_from_ns,5313.6
ammolite_fdr,bench_lowpower_msps,613.8
ammolite_fdr,bench_settle_dumps_128,13
ammolite_fdr,bench_settle_dumps_64,13.25
ammolite_fdr,bench_switch_align_cycles,55
ammolite_fdr,bench_wide_from_ns,0
ammolite_fdr,bench_wide_msps,818.4
ammolite_fdr,cell_area_um2,13445.8
ammolite_fdr,core_area_um2,36279.7
ammolite_fdr,die_area_um2,37978
ammolite_fdr,excepted_endpoints,1192
ammolite_fdr,exceptions,18
ammolite_fdr,hold_slack_ns,0.002477
ammolite_fdr,max_delays_ns,2.56911
ammolite_fdr,period_ns,0.93992
ammolite_fdr,power_mw,57.7789
ammolite_fdr,setup_slack_ns,0.018947
ammolite_fdr,synth_cells,79631
ammolite_fdr,timed_endpoints,95244
ammolite_fdr,wire_length_um,633488
ammolite_fdr_eco,bench_lowpower_msps,613.8
ammolite_fdr_eco,bench_settle_dumps_128,12.75
ammolite_fdr_eco,bench_settle_dumps_64,13.12
ammolite_fdr_eco,bench_switch_align_cycles,55
ammolite_fdr_eco,bench_wide_msps,818.4
ammolite_fdr_eco,cell_area_um2,12455.2
ammolite_fdr_eco,core_area_um2,35030.9
ammolite_fdr_eco,die_area_um2,36700
ammolite_fdr_eco,excepted_endpoints,1192
ammolite_fdr_eco,exceptions,18
ammolite_fdr_eco,hold_slack_ns,0.002513
ammolite_fdr_eco,max_delays_ns,2.56911
ammolite_fdr_eco,period_ns,0.93992
ammolite_fdr_eco,power_mw,55.0082
ammolite_fdr_eco,setup_slack_ns,0.042221
ammolite_fdr_eco,synth_cells,74625
ammolite_fdr_eco,timed_endpoints,88152
ammolite_fdr_eco,wire_length_um,596219
