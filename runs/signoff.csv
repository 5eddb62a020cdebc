name,figure,value
srx_link,bench_link_pixels_per_lclk,4
srx_link,bench_pixels_per_pclk,4
srx_link,cell_area_um2,329615
srx_link,core_area_um2,1.68556e+06
srx_link,die_area_um2,1.70121e+06
srx_link,excepted_endpoints,200
srx_link,exceptions,18
srx_link,hold_slack_ns,0.02464
srx_link,max_delays_ns,10
srx_link,period_ns,10
srx_link,power_mw,8.12162
srx_link,setup_slack_ns,0.898476
srx_link,synth_cells,10594
srx_link,timed_endpoints,13939
srx_link,wire_length_um,1.21645e+06
