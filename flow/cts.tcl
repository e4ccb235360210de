# Elblag-VTX clock tree

set start_db $::env(RESULTS_DIR)/place.odb
source flow/setup.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would put the 41 SRAMs on a macro tree of their own, clocked well before
# their flops, and hold repair would then pave the pin channels with buffers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off"

# Build the clk and pclk trees
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -balance_levels

# Hang each SRAM on the leaf net of the flops at its own pins
# The flops that drive an SRAM's address sit beside its pins, so the SRAM clock arrives with theirs.
foreach entry $sram_clocks {
  lassign $entry inst root_net
  set leaf ""
  set net [[$inst findITerm {addr_in[0]}] getNet]
  for {set depth 0} {$depth < 4 && $leaf eq "" && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set leaf [$clock_pin getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$leaf eq "" || $leaf eq "NULL"} {
    set leaf $root_net
    puts "cts: [$inst getName] left on its root net"
  }
  [$inst findITerm clk] connect $leaf
}

# Read the constraints again
# With the tree built, the port budgets move to the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair after the tree
# Hold is repaired 5 ps over the uncertainty to cover the estimate before routing.
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Save
write_db $results/cts.odb
write_def $results/cts.def
