name,figure,value
ldec_group,bench_link_mbytes_per_s,2820
ldec_group,cell_area_um2,681570
ldec_group,core_area_um2,1.46345e+06
ldec_group,die_area_um2,1.53807e+06
ldec_group,excepted_endpoints,242
ldec_group,exceptions,8
ldec_group,hold_slack_ns,0.060486
ldec_group,max_delays_ns,8.5
ldec_group,period_ns,8.51
ldec_group,power_mw,22.2276
ldec_group,setup_slack_ns,0.567256
ldec_group,synth_cells,24872
ldec_group,timed_endpoints,34195
ldec_group,wire_length_um,2.04102e+06
ldec_top,bench_link_mbytes_per_s,2820
ldec_top,cell_area_um2,720418
ldec_top,core_area_um2,9.50804e+06
ldec_top,die_area_um2,9.70497e+06
ldec_top,excepted_endpoints,242
ldec_top,exceptions,8
ldec_top,hold_slack_ns,0.048747
ldec_top,max_delays_ns,8.5
ldec_top,period_ns,8.51
ldec_top,power_mw,130.401
ldec_top,setup_slack_ns,0.085461
ldec_top,synth_cells,16008
ldec_top,timed_endpoints,34595
ldec_top,wire_length_um,3.50908e+06
ldec_top-eco1,bench_link_mbytes_per_s,2820
ldec_top-eco1,cell_area_um2,724581
ldec_top-eco1,core_area_um2,9.50804e+06
ldec_top-eco1,die_area_um2,9.70497e+06
ldec_top-eco1,excepted_endpoints,242
ldec_top-eco1,exceptions,8
ldec_top-eco1,hold_slack_ns,0.049691
ldec_top-eco1,max_delays_ns,8.5
ldec_top-eco1,period_ns,8.51
ldec_top-eco1,power_mw,130.397
ldec_top-eco1,setup_slack_ns,0.114826
ldec_top-eco1,synth_cells,16063
ldec_top-eco1,timed_endpoints,34622
ldec_top-eco1,wire_length_um,3.52938e+06
