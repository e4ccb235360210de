# Elblag-VTX worst paths of a sign-off run

set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SIGNOFF_OUT)/parasitics/$corner.spef
if {![file exists $spef]} {
  error "worst_paths: no extraction $spef, so this sign-off run cannot be read"
}

# Read one corner's libraries
# Sign-off times each corner in a session of its own, so this one does too.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  # Sign-off reads its own copy of the sequential cells where it keeps one, and so does this.
  set seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {[file exists $::env(SIGNOFF_OUT)/liberty$seq_lib]} {
    set seq_lib $::env(SIGNOFF_OUT)/liberty$seq_lib
  }
  read_liberty $seq_lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Read the routed block that sign-off read, and its extraction
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
read_spef $spef

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Report the paths
# Each group gives its worst endpoints, one path each, with every pin so that wire and cell delays
# can be told apart. The markers let the table's writer find each part in this session's output.
puts "@@ mode $mode corner $corner"
foreach {kind count} {max 10 min 5} {
  puts "@@ paths $kind"
  report_checks -path_delay $kind -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin} -digits 4
}
puts "@@ end"
