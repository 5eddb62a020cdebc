name,figure,value
srx_link,bench_link_pixels_per_lclk,4
srx_link,bench_pixels_per_pclk,4
srx_link,cell_area_um2,326423
srx_link,core_area_um2,1.68556e+06
srx_link,die_area_um2,1.70121e+06
srx_link,excepted_endpoints,200
srx_link,exceptions,18
srx_link,hold_slack_ns,0.06009
srx_link,max_delays_ns,10
srx_link,period_ns,10
srx_link,power_mw,8.09437
srx_link,setup_slack_ns,0.954503
srx_link,synth_cells,10352
srx_link,timed_endpoints,13939
srx_link,wire_length_um,1.22422e+06
srx_top,bench_link_pixels_per_lclk,4
srx_top,bench_pixels_per_pclk,4
srx_top,cell_area_um2,163557
srx_top,core_area_um2,8.01892e+06
srx_top,die_area_um2,8.08832e+06
srx_top,excepted_endpoints,90
srx_top,exceptions,10
srx_top,hold_slack_ns,0.088875
srx_top,max_delays_ns,10
srx_top,period_ns,10
srx_top,power_mw,37.2612
srx_top,setup_slack_ns,0.490328
srx_top,synth_cells,5221
srx_top,timed_endpoints,6703
srx_top,wire_length_um,1.86902e+06
