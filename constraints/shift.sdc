# Elblag-VTX scan shift mode

set clk_period 10000
set pclk_period 10000
set crossing_bound 709

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed so that the tester owns the resets.
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains 0 to 14 on clk
set clk_edge [at_mean_arrival clk]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_edge -max 4000 $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_output_delay {*}$clk_edge -max 4000 $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out

# Scan chain 15 on pclk
set pclk_edge [at_mean_arrival pclk]
set_input_delay {*}$pclk_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[15]}]

# Functional ports
# The tester holds the functional ports still while it shifts, so they get a bound of one
# functional period instead of a clocked budget.
set functional_in [get_ports {vid*_tdata[*] vid*_tuser[*] vid*_tvalid mac_tready ptp_time[*]
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_out [get_ports {vid*_tready mac_tdata[*] mac_tkeep[*] mac_tlast mac_tvalid
  apb_prdata[*] apb_pready apb_pslverr irq}]
set_max_delay -ignore_clock_latency $crossing_bound -from $functional_in
set_max_delay -ignore_clock_latency $crossing_bound -to $functional_out
# Ports held still have no hold relation to either clock.
set_false_path -hold -from $functional_in
set_false_path -hold -to $functional_out

# Crossings between clk and pclk
# The two shift clocks come from separate tester pins with no fixed phase, and the functional
# crossings still pass two-flop synchronizers, so they keep the functional bound.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# With test_mode high the resets pass the synchronizers and reach the registers directly.
# They are static during shift, so they are bounded to the functional period and left out of hold.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n prst_n}]
# A static reset pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n prst_n}]
