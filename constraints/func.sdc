# Elblag-VTX functional mode

set clk_period 709
set pclk_period 10000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan is off in this mode, and shift has a constraint file of its own.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they carry twice the derate of the cells.
set sram_masters [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Video from the abutting scaler
set clk_edge [at_mean_arrival clk]
set video_in [get_ports {vid*_tdata[*] vid*_tuser[*] vid*_tvalid}]
set_input_delay {*}$clk_edge -max 320 $video_in
set_input_delay {*}$clk_edge -min 0 $video_in
set_output_delay {*}$clk_edge -max 320 [get_ports vid*_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports vid*_tready]

# MAC past the east edge
set mac_out [get_ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tvalid}]
set_output_delay {*}$clk_edge -max 280 $mac_out
set_output_delay {*}$clk_edge -min 0 $mac_out
set_input_delay {*}$clk_edge -max 280 [get_ports mac_tready]
set_input_delay {*}$clk_edge -min 0 [get_ports mac_tready]

# PTP time from the timer
set_input_delay {*}$clk_edge -max 390 [get_ports {ptp_time[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {ptp_time[*]}]

# APB and interrupt
set pclk_edge [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$pclk_edge -max 4000 $apb_in
set_input_delay {*}$pclk_edge -min 0 $apb_in
set_output_delay {*}$pclk_edge -max 4000 $apb_out
set_output_delay {*}$pclk_edge -min 0 $apb_out

# Crossings between clk and pclk
# The two clocks are asynchronous and every crossing goes through a two-flop synchronizer,
# so the path is bounded to one clk period for latency and left out of hold.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Scan ports
# scan_in and scan_out only carry data with scan_en high, so in this mode they get a bound
# of one clk period instead of a clocked budget.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency $clk_period -to [get_ports {scan_out[*]}]
# Static scan ports have no hold relation to either clock.
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n and prst_n only reach the reset synchronizers, which take either edge at any time,
# so they get a bound of one clk period instead of a clocked budget.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n prst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n prst_n}]
