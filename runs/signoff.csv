name,figure,value
cocoara_dsi,bench_cycles,78574
cocoara_dsi,bench_ppi_word_rate_pct,100
cocoara_dsi,cell_area_um2,7822
cocoara_dsi,core_area_um2,35321.6
cocoara_dsi,die_area_um2,37062.8
cocoara_dsi,excepted_endpoints,6186
cocoara_dsi,exceptions,29
cocoara_dsi,hold_slack_ns,0.006034
cocoara_dsi,max_delays_ns,1.111
cocoara_dsi,period_ns,1.111
cocoara_dsi,power_mw,95.1125
cocoara_dsi,setup_slack_ns,0.043803
cocoara_dsi,synth_cells,41509
cocoara_dsi,timed_endpoints,47440
cocoara_dsi,wire_length_um,618309
cocoara_dsi_1ghz,bench_cycles,87296
cocoara_dsi_1ghz,bench_ppi_word_rate_pct,100
cocoara_dsi_1ghz,cell_area_um2,7814.41
cocoara_dsi_1ghz,core_area_um2,35321.6
cocoara_dsi_1ghz,die_area_um2,37062.8
cocoara_dsi_1ghz,excepted_endpoints,6190
cocoara_dsi_1ghz,exceptions,29
cocoara_dsi_1ghz,hold_slack_ns,0.005087
cocoara_dsi_1ghz,max_delays_ns,1
cocoara_dsi_1ghz,period_ns,1
cocoara_dsi_1ghz,power_mw,105.182
cocoara_dsi_1ghz,setup_slack_ns,0.036648
cocoara_dsi_1ghz,synth_cells,40541
cocoara_dsi_1ghz,timed_endpoints,47448
cocoara_dsi_1ghz,wire_length_um,610169
cocoara_dsi_1ghz_update_done,bench_cycles,87296
cocoara_dsi_1ghz_update_done,bench_ppi_word_rate_pct,100
cocoara_dsi_1ghz_update_done,cell_area_um2,7814.41
cocoara_dsi_1ghz_update_done,core_area_um2,35321.6
cocoara_dsi_1ghz_update_done,die_area_um2,37062.8
cocoara_dsi_1ghz_update_done,excepted_endpoints,6202
cocoara_dsi_1ghz_update_done,exceptions,29
cocoara_dsi_1ghz_update_done,hold_slack_ns,0.005061
cocoara_dsi_1ghz_update_done,max_delays_ns,1
cocoara_dsi_1ghz_update_done,period_ns,1
cocoara_dsi_1ghz_update_done,power_mw,105.187
cocoara_dsi_1ghz_update_done,setup_slack_ns,0.036675
cocoara_dsi_1ghz_update_done,synth_cells,40353
cocoara_dsi_1ghz_update_done,timed_endpoints,47472
cocoara_dsi_1ghz_update_done,wire_length_um,612460
cocoara_dsi_compact,bench_cycles,78574
cocoara_dsi_compact,bench_ppi_word_rate_pct,100
cocoara_dsi_compact,cell_area_um2,7918.08
cocoara_dsi_compact,core_area_um2,29028
cocoara_dsi_compact,die_area_um2,30608.2
cocoara_dsi_compact,excepted_endpoints,6202
cocoara_dsi_compact,exceptions,29
cocoara_dsi_compact,hold_slack_ns,0.004818
cocoara_dsi_compact,max_delays_ns,1.111
cocoara_dsi_compact,period_ns,1.111
cocoara_dsi_compact,power_mw,95.1702
cocoara_dsi_compact,setup_slack_ns,0.077144
cocoara_dsi_compact,synth_cells,41594
cocoara_dsi_compact,timed_endpoints,47472
cocoara_dsi_compact,wire_length_um,673920
cocoara_dsi_compact_lp,bench_cycles,78574
cocoara_dsi_compact_lp,bench_ppi_word_rate_pct,100
cocoara_dsi_compact_lp,cell_area_um2,7983.12
cocoara_dsi_compact_lp,core_area_um2,29028
cocoara_dsi_compact_lp,die_area_um2,30608.2
cocoara_dsi_compact_lp,excepted_endpoints,6282
cocoara_dsi_compact_lp,exceptions,29
cocoara_dsi_compact_lp,hold_slack_ns,0.000789
cocoara_dsi_compact_lp,max_delays_ns,1.111
cocoara_dsi_compact_lp,period_ns,1.111
cocoara_dsi_compact_lp,power_mw,92.8122
cocoara_dsi_compact_lp,setup_slack_ns,0.048253
cocoara_dsi_compact_lp,stdcell_power_mw,10.3871
cocoara_dsi_compact_lp,synth_cells,41623
cocoara_dsi_compact_lp,timed_endpoints,47566
cocoara_dsi_compact_lp,wire_length_um,697461
cocoara_dsi_te_edge,bench_cycles,78574
cocoara_dsi_te_edge,bench_ppi_word_rate_pct,100
cocoara_dsi_te_edge,cell_area_um2,7824.97
cocoara_dsi_te_edge,core_area_um2,35321.6
cocoara_dsi_te_edge,die_area_um2,37062.8
cocoara_dsi_te_edge,excepted_endpoints,6190
cocoara_dsi_te_edge,exceptions,29
cocoara_dsi_te_edge,hold_slack_ns,0.006028
cocoara_dsi_te_edge,max_delays_ns,1.111
cocoara_dsi_te_edge,period_ns,1.111
cocoara_dsi_te_edge,power_mw,95.1202
cocoara_dsi_te_edge,setup_slack_ns,0.042354
cocoara_dsi_te_edge,synth_cells,41541
cocoara_dsi_te_edge,timed_endpoints,47448
cocoara_dsi_te_edge,wire_length_um,620192
