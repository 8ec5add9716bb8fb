name,figure,value
takahe_mtt,bench_csplit_long_rxgap_cycles,22
takahe_mtt,bench_csplit_response_cycles,13
takahe_mtt,bench_upstream_accept_pct,100
takahe_mtt,cell_area_um2,924709
takahe_mtt,core_area_um2,3.83833e+06
takahe_mtt,die_area_um2,3.86998e+06
takahe_mtt,excepted_endpoints,33086
takahe_mtt,exceptions,9
takahe_mtt,hold_slack_ns,0.085068
takahe_mtt,max_delays_ns,48.333
takahe_mtt,period_ns,8.333
takahe_mtt,power_mw,23.844
takahe_mtt,setup_slack_ns,0.952991
takahe_mtt,synth_cells,40015
takahe_mtt,timed_endpoints,58957
takahe_mtt,wire_length_um,3.58399e+06
