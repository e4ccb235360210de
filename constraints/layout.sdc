# Elblag-VTX layout constraints

# The layout is built in the func mode with the shift mode's scan paths added, so that one set of
# repairs serves both modes. Sign-off still times each mode from its own file.
source [file join [file dirname [info script]] func.sdc]

# Leave scan_en free
# Its net then gets a buffer tree for slew and load, and the shift paths through the flops' scan
# inputs are timed for hold beside the functional ones.
unset_case_analysis [get_ports scan_en]

# Time scan_in for hold as the shift mode does
# The chain heads sit next to their scan_in pins, so without this the shift mode's hold at those
# flops would go unrepaired.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[15]}]

# Time the reset bypass as the shift mode does
# With test_mode free, the paths from rst_n and prst_n through the synchronizers' test_mode bypass
# get the one-period bound of func.sdc here as well. The shift mode times them against that bound,
# and the func mode's case analysis would otherwise leave them out of every repair.
unset_case_analysis [get_ports test_mode]
