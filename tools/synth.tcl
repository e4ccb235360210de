# Elblag-VTX synthesis

set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the SS libraries, all three thresholds, macros last
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Keep cells out
# DFFHQx4 has no scan twin, and SLVT flops would spend the SLVT share on registers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* *DFF*_ASAP7_75t_SL}

# Keep registers as written
# Constant or equal registers would otherwise go, which the RTL check of sign-off cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# Keep the clock gates, tied-on ones too
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Read the constraints, which source the sign-off timing procedures
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Gate register enables of 16 bits or more
# Without it every held register costs a flop, an inverter and a multiplexer in this library.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 16

# Build and write the netlist
set_thread_count $::env(THREADS)
synthesize -stages $::env(STAGES_DIR)
report_results
report_cell_usage
write_netlist -flat $::env(NETLIST)
