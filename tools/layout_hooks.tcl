# Elblag-VTX steps of the layout tool's own

# Open a session of edits on the routed design
proc eco_open_edits {} {
  follow_edits
}

# Take on a new netlist
# The tool keeps every cell whose signal still serves, proves equal nets by its solver and adds
# gates only where the new netlist needs other logic. It returns the number of nets that changed.
proc eco_take_netlist {netlist} {
  return [update_netlist $netlist]
}

# Place and route the cells and nets that changed, in detail, and extract
proc eco_follow_edits {platform} {
  return [follow_edits -detailed -extract_args "-ext_model_file $platform/rcx_patterns.rules"]
}

# Repair setup and hold on extracted wires, routing each round
proc routed_repair {platform setup_margin hold_margin} {
  repair_routed_timing -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
    -setup_margin $setup_margin -hold_margin $hold_margin
}

proc eco_repair {platform setup_margin hold_margin} {
  routed_repair $platform $setup_margin $hold_margin
}
