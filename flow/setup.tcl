# Elblag-VTX design set-up

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Read the libraries, SS for setup and FF for hold
# The SRAMs have a typical view only, which stands in at both corners. A caller that sets
# corners to one of them gets that corner's libraries alone.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
foreach {corner kit} {slow SS fast FF} {
  if {$corner ni $corners} {
    continue
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
  }
  foreach macro $sram_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Load the netlist or the previous stage
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# Read the constraints
read_sdc $::env(SDC_FILE)

# Set wire parasitics
# Clock nets are estimated on M5, which the tree is routed on, instead of the platform's blend.
# With the extraction rules read, estimates follow what extraction will find.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules

# Limit routing to M7
# A fresh netlist has no tracks yet, so the floorplan sets its layers after making them.
if {[info exists start_db]} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# Keep cells out of the layout
# The platform bars the fractional-drive cells for pin access, and DFFHQx4 has no scan twin.
# SLVT flops stay out so that the SLVT share goes to logic.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
