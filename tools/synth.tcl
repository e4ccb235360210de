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

# Read the cell and macro views, so wire loads follow the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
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
# SYNTH_PARAMETERS sets top-level parameters for a trial build, such as NUM_ENCODERS=8.
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
link_design $top

# Keep the clock gates, tied-on ones too
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Read the constraints, which source the sign-off timing procedures
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Gate register enables of 16 bits or more
# Without it every held register costs a flop, an inverter and a multiplexer in this library.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 16

# Aim below the period
# Placed gates on this strip cost two to four times the estimate's delay, so a build that just
# meets 709 ps misses it by hundreds of ps once placed.
set_layout_estimate -figures {aim 0.75}

# Build and write the netlist
set_thread_count $::env(THREADS)
synthesize -stages $::env(STAGES_DIR)
report_results
report_cell_usage
write_netlist -flat $::env(NETLIST)
