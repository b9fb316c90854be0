name,figure,value
cocoara_dsi,bench_cycles,78574
cocoara_dsi,bench_ppi_word_rate_pct,100
cocoara_dsi,cell_area_um2,7994.39
cocoara_dsi,core_area_um2,35321.6
cocoara_dsi,die_area_um2,37062.8
cocoara_dsi,excepted_endpoints,6262
cocoara_dsi,exceptions,29
cocoara_dsi,hold_slack_ns,0.005214
cocoara_dsi,max_delays_ns,1.111
cocoara_dsi,period_ns,1.111
cocoara_dsi,power_mw,95.1751
cocoara_dsi,setup_slack_ns,0.094815
cocoara_dsi,synth_cells,43312
cocoara_dsi,timed_endpoints,47988
cocoara_dsi,wire_length_um,626137
cocoara_dsi_1ghz,bench_cycles,87296
cocoara_dsi_1ghz,bench_ppi_word_rate_pct,100
cocoara_dsi_1ghz,cell_area_um2,8064.05
cocoara_dsi_1ghz,core_area_um2,35321.6
cocoara_dsi_1ghz,die_area_um2,37062.8
cocoara_dsi_1ghz,excepted_endpoints,6268
cocoara_dsi_1ghz,exceptions,29
cocoara_dsi_1ghz,hold_slack_ns,0.005841
cocoara_dsi_1ghz,max_delays_ns,1
cocoara_dsi_1ghz,period_ns,1
cocoara_dsi_1ghz,power_mw,105.242
cocoara_dsi_1ghz,setup_slack_ns,0.021686
cocoara_dsi_1ghz,synth_cells,43404
cocoara_dsi_1ghz,timed_endpoints,47997
cocoara_dsi_1ghz,wire_length_um,642450
cocoara_dsi_1ghz_update_done,bench_cycles,87296
cocoara_dsi_1ghz_update_done,bench_ppi_word_rate_pct,100
cocoara_dsi_1ghz_update_done,cell_area_um2,8043.28
cocoara_dsi_1ghz_update_done,core_area_um2,35321.6
cocoara_dsi_1ghz_update_done,die_area_um2,37062.8
cocoara_dsi_1ghz_update_done,excepted_endpoints,6278
cocoara_dsi_1ghz_update_done,exceptions,29
cocoara_dsi_1ghz_update_done,hold_slack_ns,0.005731
cocoara_dsi_1ghz_update_done,max_delays_ns,1
cocoara_dsi_1ghz_update_done,period_ns,1
cocoara_dsi_1ghz_update_done,power_mw,105.649
cocoara_dsi_1ghz_update_done,setup_slack_ns,0.029175
cocoara_dsi_1ghz_update_done,synth_cells,41469
cocoara_dsi_1ghz_update_done,timed_endpoints,48020
cocoara_dsi_1ghz_update_done,wire_length_um,650882
cocoara_dsi_compact,bench_cycles,78574
cocoara_dsi_compact,bench_ppi_word_rate_pct,100
cocoara_dsi_compact,cell_area_um2,8142.67
cocoara_dsi_compact,core_area_um2,29028
cocoara_dsi_compact,die_area_um2,30608.2
cocoara_dsi_compact,excepted_endpoints,6278
cocoara_dsi_compact,exceptions,29
cocoara_dsi_compact,hold_slack_ns,0.005086
cocoara_dsi_compact,max_delays_ns,1.111
cocoara_dsi_compact,period_ns,1.111
cocoara_dsi_compact,power_mw,95.5466
cocoara_dsi_compact,setup_slack_ns,0.048861
cocoara_dsi_compact,synth_cells,42909
cocoara_dsi_compact,timed_endpoints,48020
cocoara_dsi_compact,wire_length_um,700589
cocoara_dsi_compact_lp,bench_cycles,78574
cocoara_dsi_compact_lp,bench_ppi_word_rate_pct,100
cocoara_dsi_compact_lp,cell_area_um2,8214.96
cocoara_dsi_compact_lp,core_area_um2,29028
cocoara_dsi_compact_lp,die_area_um2,30608.2
cocoara_dsi_compact_lp,excepted_endpoints,6358
cocoara_dsi_compact_lp,exceptions,29
cocoara_dsi_compact_lp,hold_slack_ns,0.004586
cocoara_dsi_compact_lp,max_delays_ns,1.111
cocoara_dsi_compact_lp,period_ns,1.111
cocoara_dsi_compact_lp,power_mw,92.7348
cocoara_dsi_compact_lp,setup_slack_ns,0.068653
cocoara_dsi_compact_lp,stdcell_power_mw,10.3144
cocoara_dsi_compact_lp,synth_cells,42940
cocoara_dsi_compact_lp,timed_endpoints,48114
cocoara_dsi_compact_lp,wire_length_um,697684
cocoara_dsi_te_edge,bench_cycles,78574
cocoara_dsi_te_edge,bench_ppi_word_rate_pct,100
cocoara_dsi_te_edge,cell_area_um2,7996.75
cocoara_dsi_te_edge,core_area_um2,35321.6
cocoara_dsi_te_edge,die_area_um2,37062.8
cocoara_dsi_te_edge,excepted_endpoints,6266
cocoara_dsi_te_edge,exceptions,29
cocoara_dsi_te_edge,hold_slack_ns,0.005211
cocoara_dsi_te_edge,max_delays_ns,1.111
cocoara_dsi_te_edge,period_ns,1.111
cocoara_dsi_te_edge,power_mw,95.1795
cocoara_dsi_te_edge,setup_slack_ns,0.029049
cocoara_dsi_te_edge,synth_cells,42804
cocoara_dsi_te_edge,timed_endpoints,47996
cocoara_dsi_te_edge,wire_length_um,628156
