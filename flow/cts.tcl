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

# Read the constraints again
# With the tree built, the port budgets move to the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM early on its own clock's tree
# Every SRAM goes back on the tree of the clock net it had, through a buffer of its own beside its
# clock pin, from the inner net (one that feeds further tree buffers) nearest the pin among those
# that arrive between sram_lead and sram_lead_max before the flop that drives its address, at
# the fast corner. That pays the SRAM's 50 ps input hold with few hold buffers, and the read path
# gains the same time, while the write side has most of the period to spare because its flops
# sit beside the pins. A lead beyond the 218 ps read access would break hold at the read flops.
# The buffer keeps the 25 fF clock pin off the tree's inner net. A leaf net of a flop would be
# wrong: behind an inferred gate the SRAM would miss the cycles in which that gate is closed.
set sram_lead 60
set sram_lead_max 120
set sram_clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
proc tree_inner_nets {root} {
  set inner {}
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set children {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend children [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $children]} {
      lappend inner $net
      lappend todo {*}$children
    }
  }
  return $inner
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc address_flop_clock {inst} {
  set net [[$inst findITerm {addr_in[0]}] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set clock_pin [[$driver getInst] findITerm CLK]
    if {$clock_pin ne "NULL"} { return $clock_pin }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach entry $sram_clocks {
  lassign $entry inst root_net
  lassign [$inst getLocation] sram_x sram_y
  set flop_clock [address_flop_clock $inst]
  if {$flop_clock eq ""} {
    error "cts: no address flop found for [$inst getName]"
  }
  set flop_arrival [get_property [get_pins [pin_name $flop_clock]] arrival_min_rise]
  set tap $root_net
  set tap_arrival ""
  set best ""
  foreach net [tree_inner_nets $root_net] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set lead [expr {$flop_arrival - [get_property [get_pins [pin_name $driver]] arrival_min_rise]}]
    if {$lead < $sram_lead || $lead > $sram_lead_max} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set tap $net
      set tap_arrival $lead
    }
  }
  if {$best eq ""} {
    puts "cts: [$inst getName] has no tree net within the lead window and goes on its root net"
  }
  set index [lsearch -exact $sram_clocks $entry]
  set buffer [odb::dbInst_create $block $sram_clock_buffer sram_clkbuf_$index]
  set leaf [odb::dbNet_create $block sram_clknet_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $leaf
  [$inst findITerm clk] connect $leaf
  set pin_box [[$inst findITerm clk] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] on [$tap getName] through [$buffer getName], lead $tap_arrival ps"
}

# Repair after the tree
# Hold is repaired 5 ps over the uncertainty to cover the estimate before routing.
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup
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
