name,figure,value
cacao_fec,bench_frame_cycles,1460
cacao_fec,bench_lanes,64
cacao_fec,cell_area_um2,7559.29
cacao_fec,core_area_um2,33760.7
cacao_fec,die_area_um2,35027.5
cacao_fec,excepted_endpoints,0
cacao_fec,exceptions,1
cacao_fec,frame_cycles_at_64_lanes,1460
cacao_fec,hold_slack_ns,0.008433
cacao_fec,period_ns,0.8
cacao_fec,power_mw,82.8433
cacao_fec,setup_slack_ns,0.056039
cacao_fec,synth_cells,39008
cacao_fec,timed_endpoints,61161
cacao_fec,wire_length_um,424106
cacao_fec_eco1,bench_frame_cycles,1460
cacao_fec_eco1,bench_lanes,64
cacao_fec_eco1,cell_area_um2,7551.62
cacao_fec_eco1,core_area_um2,33760.7
cacao_fec_eco1,die_area_um2,35027.5
cacao_fec_eco1,excepted_endpoints,0
cacao_fec_eco1,exceptions,1
cacao_fec_eco1,frame_cycles_at_64_lanes,1460
cacao_fec_eco1,hold_slack_ns,0.008398
cacao_fec_eco1,period_ns,0.888888
cacao_fec_eco1,power_mw,89.4956
cacao_fec_eco1,setup_slack_ns,0.061474
cacao_fec_eco1,synth_cells,39932
cacao_fec_eco1,timed_endpoints,61076
cacao_fec_eco1,wire_length_um,422437
cacao_fec_sq,bench_frame_cycles,1460
cacao_fec_sq,bench_lanes,64
cacao_fec_sq,cell_area_um2,7525.85
cacao_fec_sq,core_area_um2,33709
cacao_fec_sq,die_area_um2,34506.8
cacao_fec_sq,die_aspect,1
cacao_fec_sq,excepted_endpoints,0
cacao_fec_sq,exceptions,1
cacao_fec_sq,frame_cycles_at_64_lanes,1460
cacao_fec_sq,hold_slack_ns,0.007815
cacao_fec_sq,period_ns,0.8
cacao_fec_sq,power_mw,80.4956
cacao_fec_sq,setup_slack_ns,0.044869
cacao_fec_sq,synth_cells,39008
cacao_fec_sq,timed_endpoints,61161
cacao_fec_sq,wire_length_um,371891
