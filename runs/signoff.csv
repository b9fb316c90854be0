name,figure,value
cocoara_dsi,bench_cycles,78574
cocoara_dsi,bench_ppi_word_rate_pct,100
cocoara_dsi,cell_area_um2,7991.62
cocoara_dsi,core_area_um2,35321.6
cocoara_dsi,die_area_um2,37062.8
cocoara_dsi,excepted_endpoints,6306
cocoara_dsi,exceptions,29
cocoara_dsi,hold_slack_ns,0.005124
cocoara_dsi,max_delays_ns,1.111
cocoara_dsi,period_ns,1.111
cocoara_dsi,power_mw,95.1712
cocoara_dsi,setup_slack_ns,0.042001
cocoara_dsi,synth_cells,43061
cocoara_dsi,timed_endpoints,48076
cocoara_dsi,wire_length_um,623148
cocoara_dsi_te_edge,bench_cycles,78574
cocoara_dsi_te_edge,bench_ppi_word_rate_pct,100
cocoara_dsi_te_edge,cell_area_um2,7994.86
cocoara_dsi_te_edge,core_area_um2,35321.6
cocoara_dsi_te_edge,die_area_um2,37062.8
cocoara_dsi_te_edge,excepted_endpoints,6310
cocoara_dsi_te_edge,exceptions,29
cocoara_dsi_te_edge,hold_slack_ns,0.004903
cocoara_dsi_te_edge,max_delays_ns,1.111
cocoara_dsi_te_edge,period_ns,1.111
cocoara_dsi_te_edge,power_mw,95.1726
cocoara_dsi_te_edge,setup_slack_ns,0.038673
cocoara_dsi_te_edge,synth_cells,43087
cocoara_dsi_te_edge,timed_endpoints,48084
cocoara_dsi_te_edge,wire_length_um,624204
cocoara_dsi_1ghz,bench_cycles,87296
cocoara_dsi_1ghz,bench_ppi_word_rate_pct,100
cocoara_dsi_1ghz,cell_area_um2,8157.12
cocoara_dsi_1ghz,core_area_um2,35321.6
cocoara_dsi_1ghz,die_area_um2,37062.8
cocoara_dsi_1ghz,excepted_endpoints,6310
cocoara_dsi_1ghz,exceptions,29
cocoara_dsi_1ghz,hold_slack_ns,0.001124
cocoara_dsi_1ghz,max_delays_ns,1
cocoara_dsi_1ghz,period_ns,1
cocoara_dsi_1ghz,power_mw,105.44
cocoara_dsi_1ghz,setup_slack_ns,0.027813
cocoara_dsi_1ghz,synth_cells,44830
cocoara_dsi_1ghz,timed_endpoints,48084
cocoara_dsi_1ghz,wire_length_um,630667
cocoara_dsi_1ghz_update_done,bench_cycles,87296
cocoara_dsi_1ghz_update_done,bench_ppi_word_rate_pct,100
cocoara_dsi_1ghz_update_done,cell_area_um2,8072.61
cocoara_dsi_1ghz_update_done,core_area_um2,35321.6
cocoara_dsi_1ghz_update_done,die_area_um2,37062.8
cocoara_dsi_1ghz_update_done,excepted_endpoints,6324
cocoara_dsi_1ghz_update_done,exceptions,29
cocoara_dsi_1ghz_update_done,hold_slack_ns,0.0051
cocoara_dsi_1ghz_update_done,max_delays_ns,1
cocoara_dsi_1ghz_update_done,period_ns,1
cocoara_dsi_1ghz_update_done,power_mw,105.433
cocoara_dsi_1ghz_update_done,setup_slack_ns,0.03323
cocoara_dsi_1ghz_update_done,synth_cells,41977
cocoara_dsi_1ghz_update_done,timed_endpoints,48109
cocoara_dsi_1ghz_update_done,wire_length_um,640718
cocoara_dsi_compact,bench_cycles,78574
cocoara_dsi_compact,bench_ppi_word_rate_pct,100
cocoara_dsi_compact,cell_area_um2,8152.9
cocoara_dsi_compact,core_area_um2,29028
cocoara_dsi_compact,die_area_um2,30608.2
cocoara_dsi_compact,excepted_endpoints,6322
cocoara_dsi_compact,exceptions,29
cocoara_dsi_compact,hold_slack_ns,0.004136
cocoara_dsi_compact,max_delays_ns,1.111
cocoara_dsi_compact,period_ns,1.111
cocoara_dsi_compact,power_mw,95.6806
cocoara_dsi_compact,setup_slack_ns,0.046775
cocoara_dsi_compact,synth_cells,41775
cocoara_dsi_compact,timed_endpoints,48108
cocoara_dsi_compact,wire_length_um,734603
cocoara_dsi_compact_lp,bench_cycles,78574
cocoara_dsi_compact_lp,bench_ppi_word_rate_pct,100
cocoara_dsi_compact_lp,cell_area_um2,8245.63
cocoara_dsi_compact_lp,core_area_um2,29028
cocoara_dsi_compact_lp,die_area_um2,30608.2
cocoara_dsi_compact_lp,excepted_endpoints,6402
cocoara_dsi_compact_lp,exceptions,29
cocoara_dsi_compact_lp,hold_slack_ns,0.00594
cocoara_dsi_compact_lp,max_delays_ns,1.111
cocoara_dsi_compact_lp,period_ns,1.111
cocoara_dsi_compact_lp,power_mw,92.7802
cocoara_dsi_compact_lp,setup_slack_ns,0.042725
cocoara_dsi_compact_lp,stdcell_power_mw,10.3567
cocoara_dsi_compact_lp,synth_cells,43471
cocoara_dsi_compact_lp,timed_endpoints,48202
cocoara_dsi_compact_lp,wire_length_um,710164
