name,figure,value
elblag_vtx,bench_compressed_pixels_per_kcycle,1998
elblag_vtx,bench_encoders,4
elblag_vtx,bench_rate_loop_cycles,6
elblag_vtx,bench_raw_path_cycles,6
elblag_vtx,cell_area_um2,22859.8
elblag_vtx,core_area_um2,92359.3
elblag_vtx,die_area_um2,94238.5
elblag_vtx,excepted_endpoints,1854
elblag_vtx,exceptions,24
elblag_vtx,hold_slack_ns,0.004153
elblag_vtx,max_delays_ns,0.709
elblag_vtx,period_ns,0.709
elblag_vtx,pixels_per_encoder_kcycle,499.5
elblag_vtx,power_mw,225.904
elblag_vtx,setup_slack_ns,0.007182
elblag_vtx,synth_cells,109536
elblag_vtx,timed_endpoints,151719
elblag_vtx,wire_length_um,1.85941e+06
elblag_vtx_eco,bench_compressed_pixels_per_kcycle,1998
elblag_vtx_eco,bench_encoders,4
elblag_vtx_eco,bench_rate_loop_cycles,6
elblag_vtx_eco,bench_raw_path_cycles,6
elblag_vtx_eco,cell_area_um2,21618.9
elblag_vtx_eco,core_area_um2,92359.3
elblag_vtx_eco,die_area_um2,94238.5
elblag_vtx_eco,excepted_endpoints,1812
elblag_vtx_eco,exceptions,24
elblag_vtx_eco,hold_slack_ns,0.006698
elblag_vtx_eco,max_delays_ns,0.709
elblag_vtx_eco,period_ns,0.709
elblag_vtx_eco,pixels_per_encoder_kcycle,499.5
elblag_vtx_eco,power_mw,222.859
elblag_vtx_eco,setup_slack_ns,0.019033
elblag_vtx_eco,synth_cells,106767
elblag_vtx_eco,timed_endpoints,149138
elblag_vtx_eco,wire_length_um,1.75756e+06
