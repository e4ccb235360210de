# Elblag-VTX routing

# Pick the step
set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  set start_db $::env(RESULTS_DIR)/cts.odb
} else {
  set start_db $::env(RESULTS_DIR)/groute.odb
}
source flow/setup.tcl

# Read the constraints for a built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {$step eq "global"} {

  # Leave room on the lower layers
  # M2 and M3 carry the pin access of the cells, so global routing sees less of them.
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.15

  # Route globally
  global_route -guide_file $results/route.guide -congestion_report_file $results/congestion.rpt -congestion_iterations 50

  # Repair with global-route parasitics, then route the changes
  # The constraints are read again on these parasitics, so that the port budgets count from the
  # register that is at the mean clock arrival now.
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin 5
  detailed_placement
  check_placement -verbose
  global_route -guide_file $results/route.guide -congestion_report_file $results/congestion.rpt -congestion_iterations 50

  # Report timing
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area

  # Save
  write_db $results/groute.odb
  write_def $results/groute.def

} else {

  # Route in detail
  read_guides $results/route.guide
  detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64

  # Read the constraints again on extracted wires
  # Port budgets count from the register nearest the mean clock arrival. Read before extraction,
  # the constraints picked a register that sign-off, reading them on its extraction, did not.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # Repair on extracted wires
  # Sign-off read run r9 10.6 ps worse in setup than this stage did, all of it on port paths, whose
  # budgets count from a register's clock arrival. Reading the constraints before extraction took
  # 3.6 ps of that, sign-off's own extraction 3.6 ps and its picking that register with one corner
  # loaded 3.4 ps. With the constraints read again above, the gap was 5.3 ps on trial t4, and the
  # setup margin aims about 20 ps above it.
  # Pad the video inputs for hold as sign-off times them
  # Sign-off times each corner alone, picks the register nearest that corner's mean clock arrival
  # as the reference of the port budgets and derates it early, while the ingest registers at the
  # west pins are derated late. At FF it read the video inputs' hold up to 7.5 ps worse than this
  # session does (layout r12: -1.0 ps at sign-off, +6.5 ps here), so their repair aims 12 ps higher.
  # The inputs have over 200 ps of setup in hand.
  set_input_delay {*}$clk_edge -min -12 $video_in
  source $::env(LAYOUT_HOOKS)
  routed_repair $platform 26 5

  # Fill and connect
  # Each row takes the fill of its own threshold implant.
  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
    foreach size {1 2 4 6 10} {
      lappend fillers DECAPx${size}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose

  # Report timing on extracted wires
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -fields {slew cap fanout}
  report_checks -path_delay min -fields {slew cap fanout}

  # Save
  write_db $results/route.odb
  write_def $results/route.def
  write_verilog $results/route.v
}
