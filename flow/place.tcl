# Elblag-VTX placement

set start_db $::env(RESULTS_DIR)/floorplan.odb
source flow/setup.tcl

# Pick the placement density
# Aim 10 points over what the cells already take, and no lower than 0.85.
set block [ord::get_db_block]
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.95, max(0.85, $cell_area / $free_area + 0.10))}]
puts [format "place: cells fill %.1f%% of the room beside the macros, density %.2f" [expr {100 * $cell_area / $free_area}] $density]

# Place once to find where each flop lands
global_placement -density $density -pad_left 1 -pad_right 1

# Stitch the scan chains
source flow/scan.tcl
stitch_scan_chains

# Place again, timing driven
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven -routability_driven -incremental

# Buffer the ports
# Every signal port then meets one buffer at its pin, not the logic behind it.
buffer_ports -inputs -outputs

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_R/H

# Legalize
detailed_placement

# Repair setup on the legal cells
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}

# Save
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
