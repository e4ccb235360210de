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
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -skip_pin_swap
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

  # Fill and connect
  filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
  global_connect
  check_placement -verbose

  # Save
  write_db $results/route.odb
  write_def $results/route.def
  write_verilog $results/route.v
}
