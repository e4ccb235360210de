name,figure,value
elblag_vtx,bench_compressed_pixels_per_kcycle,1998
elblag_vtx,bench_encoders,4
elblag_vtx,bench_rate_loop_cycles,6
elblag_vtx,bench_raw_path_cycles,6
elblag_vtx,cell_area_um2,21576.3
elblag_vtx,core_area_um2,92359.3
elblag_vtx,die_area_um2,94238.5
elblag_vtx,excepted_endpoints,1832
elblag_vtx,exceptions,24
elblag_vtx,hold_slack_ns,0.005497
elblag_vtx,max_delays_ns,0.709
elblag_vtx,period_ns,0.709
elblag_vtx,pixels_per_encoder_kcycle,499.5
elblag_vtx,power_mw,227.026
elblag_vtx,setup_slack_ns,0.01188
elblag_vtx,synth_cells,106058
elblag_vtx,timed_endpoints,148384
elblag_vtx,wire_length_um,1.71309e+06
