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

# Split the packers' and encoders' clock gates by place
# A pgroup packer's registers reach from the video bus in the west to its banks in the east, over
# 300 um of the strip. The tree under one gate was then four levels deep and clocked the gate
# about 330 ps ahead of its registers, which left the gate's enable, coming from the ingest at the
# west edge, too little of the period (layout r23: -88 ps). Each stretch of at most
# gate_part_span along the strip gets its own copy of the gate, on the same clock, enable and test
# pin, placed among the registers it clocks, so every subtree stays short.
set gate_part_span 120
set dbu [$block getDbUnitsPerMicron]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match "*.u_cg_*.u_icg" [$gate getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set west [lindex $sinks 0 0]
  set span [expr {([lindex $sinks end 0] - $west) / double($dbu)}]
  if {$span <= $gate_part_span} continue
  set parts [expr {int(ceil($span / $gate_part_span))}]
  set part_width [expr {($span / $parts) * $dbu}]
  set members [lrepeat $parts {}]
  foreach sink $sinks {
    set part [expr {min($parts - 1, int(([lindex $sink 0] - $west) / $part_width))}]
    lset members $part [concat [lindex $members $part] [list $sink]]
  }
  set base [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  for {set part 1} {$part < $parts} {incr part} {
    set part_sinks [lindex $members $part]
    if {![llength $part_sinks]} continue
    set copy [odb::dbInst_create $block [$gate getMaster] ${base}_part$part]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${base}_part${part}_gclk]
    $net setSigType [$gated_net getSigType]
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $part_sinks {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $part_sinks]}] [expr {$sum_y / [llength $part_sinks]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  puts [format "cts: %s clocks %d registers over %.0f um, split in %d parts" [$gate getName] [llength $sinks] $span $parts]
}
puts "cts: $gate_copies clock gate copies placed"
detailed_placement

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

# Mend long clock wires
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Bring the port registers to the mean clock arrival
# Port budgets count from the mean arrival over all clk registers, so every register on a port
# path must lie within 5% of the period (35.45 ps) of that mean at every corner. The tree leaves
# them up to 70 ps off it. Each cluster of port registers is therefore moved to a leaf buffer of its
# own, fed by a head buffer that sits on the tree net whose arrival brings the cluster to the mean
# at both the slow and the fast corner. A tap is only taken from the branch that the cluster was on,
# so a register behind a clock gate stays behind it. A gate that clocks port registers alone gets
# the head itself.
set port_leaf_cell [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set port_head_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set port_group_size 16
set port_group_span 20000
set port_tap_reach 200000
set port_wire_delay 0.0002
set port_wire_weight 0.00005
set port_stage_delay {16.0 8.0}
set port_bare_reach 30000
set port_trials 8
set port_settled 5.0
set port_passes 6

proc clock_arrivals {pins scene} {
  sta::redirect_string_begin
  foreach pin $pins {
    puts "@[get_full_name $pin]"
    report_arrival -scene $scene -digits 3 $pin
  }
  set text [sta::redirect_string_end]
  set arrivals {}
  foreach line [split $text \n] {
    if {[string index $line 0] eq "@"} {
      set name [string range $line 1 end]
    } elseif {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      dict set arrivals $name [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc pin_arrivals {iterm} {
  set pin [get_pins [pin_name $iterm]]
  set times {}
  foreach scene {slow fast} {
    lappend times [dict get [clock_arrivals [list $pin] $scene] [get_full_name $pin]]
  }
  return $times
}

proc mean_of {arrivals} {
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

# The registers that the clk interfaces of the constraints (video, MAC and PTP) reach through
# buffers or logic alone. Clock gates and SRAMs are no sinks of the mean.
proc port_registers {} {
  set registers {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} continue
    dict set registers [get_full_name $inst] $pin
  }
  set ports [get_ports {vid*_tdata[*] vid*_tuser[*] vid*_tvalid vid*_tready mac_t* ptp_time[*]}]
  set found {}
  foreach cell [concat [get_fanout -from $ports -endpoints_only -only_cells] \
                  [get_fanin -to $ports -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      dict set found $name [dict get $registers $name]
    }
  }
  return [list [dict values $registers] [dict values $found]]
}

proc port_clock_report {label} {
  lassign [port_registers] register_pins port_pins
  foreach scene {slow fast} {
    set arrivals [clock_arrivals $register_pins $scene]
    set mean [mean_of $arrivals]
    set worst 0.0
    set worst_name ""
    set over 0
    set times {}
    foreach pin $port_pins {
      set name [get_full_name $pin]
      set off [expr {[dict get $arrivals $name] - $mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_name $name
      }
      if {abs($off) > 35.45} { incr over }
      lappend times [dict get $arrivals $name]
    }
    set times [lsort -real $times]
    puts [format "port_clock: %s, %s: mean %.1f ps over %d registers, %d port registers at %.1f to %.1f ps, worst %+.1f ps at %s, %d over 35.45 ps" \
      $label $scene $mean [dict size $arrivals] [llength $port_pins] [lindex $times 0] [lindex $times end] \
      $worst $worst_name $over]
  }
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc tree_nets {root} {
  set nets {}
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend todo [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc tree_sinks {root} {
  set sinks {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} { lappend sinks $iterm }
    }
  }
  return $sinks
}

proc remove_idle_buffers {} {
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$::block getInsts] {
      if {![is_buffer $inst]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1
          && [llength [$net getBTerms]] == 0} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} { return $removed }
    foreach inst $idle {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# Find the port registers
lassign [port_registers] register_pins port_pins
set port_iterms {}
set port_sta_pins {}
foreach pin $port_pins {
  dict set port_iterms [sta::sta_to_db_pin $pin] [get_full_name $pin]
  dict set port_sta_pins [sta::sta_to_db_pin $pin] $pin
}
port_clock_report "tree"

# Group them by branch and place
set groups {}
set loose {}
dict for {iterm name} $port_iterms {
  set root [tree_root [$iterm getNet]]
  set driver [net_driver $root]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set alone 1
    foreach sink [tree_sinks $root] {
      if {![dict exists $port_iterms $sink]} { set alone 0 }
    }
    if {$alone} {
      dict set groups [$driver getInst] [$driver getInst]
      continue
    }
  }
  dict lappend loose $root $iterm
}
set gate_count [dict size $groups]
set leaf_count 0
dict for {root iterms} $loose {
  set left [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $iterms]
  while {[llength $left]} {
    lassign [[[lindex $left 0] getInst] getLocation] seed_x seed_y
    set members {}
    set rest {}
    foreach iterm $left {
      lassign [[$iterm getInst] getLocation] x y
      if {[llength $members] < $port_group_size && $x - $seed_x <= $port_group_span
          && abs($y - $seed_y) <= $port_group_span} {
        lappend members $iterm
      } else {
        lappend rest $iterm
      }
    }
    set left $rest
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set leaf [odb::dbInst_create $block $port_leaf_cell port_clkleaf_$leaf_count]
    # A Verilog reader refuses a net that shares its name with a cell, so the net gets its own.
    set net [odb::dbNet_create $block port_clknet_$leaf_count]
    $net setSigType CLOCK
    [$leaf findITerm A] connect [[lindex $members 0] getNet]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    [$leaf findITerm Y] connect $net
    $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $leaf setPlacementStatus PLACED
    dict set groups $leaf $leaf
    incr leaf_count
  }
}

# Feed each group through a head buffer
# The head sits beside its tap and drives the wire to the group, so that a tap takes one more
# input only and the group's delay does not hang on the tree buffer that drives the tap.
set head_count 0
dict for {element unused} $groups {
  set input [$element findITerm [expr {[is_buffer $element] ? "A" : "CLK"}]]
  set head [odb::dbInst_create $block $port_head_cell port_clkhead_$head_count]
  set feed [odb::dbNet_create $block port_clkfeed_$head_count]
  $feed setSigType CLOCK
  [$head findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $feed
  [$head findITerm Y] connect $feed
  $head setLocation {*}[$element getLocation]
  $head setPlacementStatus PLACED
  dict set groups $element [list $head]
  incr head_count
}
puts "port_clock: $leaf_count leaf buffers and $head_count heads added, $gate_count of them for gates,\
  [remove_idle_buffers] idle tree buffers removed"

proc group_input {element} {
  return [$element findITerm [expr {[is_buffer $element] ? "A" : "CLK"}]]
}

# Measure a group against the mean: its delay from its first input at each corner, and its error
proc group_state {element heads} {
  upvar #0 arrivals arrivals mean mean port_iterms port_iterms
  set first [expr {[llength $heads] ? [[lindex $heads 0] findITerm A] : [group_input $element]}]
  set sinks [tree_sinks [[$element findITerm [expr {[is_buffer $element] ? "Y" : "GCLK"}]] getNet]]
  set own {}
  set error 0.0
  foreach scene {slow fast} input_time [pin_arrivals $first] {
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [dict get $arrivals($scene) [dict get $port_iterms $sink]]}]
    }
    set group_time [expr {$sum / [llength $sinks]}]
    lappend own [expr {$group_time - $input_time}]
    set error [expr {max($error, abs($group_time - $mean($scene)))}]
  }
  return [list $first $own $error]
}

# Hang a group on a net through a given number of heads placed at the tap
proc set_tap {element heads net stages place} {
  global block port_leaf_cell port_head_cell head_count
  set input [group_input $element]
  while {[llength $heads] > $stages} {
    set link [[[lindex $heads 0] findITerm Y] getNet]
    odb::dbInst_destroy [lindex $heads 0]
    odb::dbNet_destroy $link
    set heads [lrange $heads 1 end]
  }
  while {[llength $heads] < $stages} {
    set cell [expr {[llength $heads] ? $port_leaf_cell : $port_head_cell}]
    set head [odb::dbInst_create $block $cell port_clkhead_$head_count]
    set link [odb::dbNet_create $block port_clkfeed_$head_count]
    $link setSigType CLOCK
    [$head findITerm Y] connect $link
    set next [expr {[llength $heads] ? [[lindex $heads 0] findITerm A] : $input}]
    $next disconnect
    $next connect $link
    $head setPlacementStatus PLACED
    set heads [linsert $heads 0 $head]
    incr head_count
  }
  set first [expr {[llength $heads] ? [[lindex $heads 0] findITerm A] : $input}]
  $first disconnect
  $first connect $net
  foreach head $heads {
    $head setLocation {*}$place
  }
  return $heads
}

# Measure one group again after a change, against the mean of the pass
proc trial_error {element} {
  upvar #0 mean mean port_sta_pins port_sta_pins
  estimate_parasitics -placement
  set sinks [tree_sinks [[$element findITerm [expr {[is_buffer $element] ? "Y" : "GCLK"}]] getNet]]
  set pins [lmap sink $sinks { dict get $port_sta_pins $sink }]
  set error 0.0
  foreach scene {slow fast} {
    set times [dict values [clock_arrivals $pins $scene]]
    set error [expr {max($error, abs([tcl::mathop::+ {*}$times] / [llength $times] - $mean($scene)))}]
  }
  return $error
}

proc measure_registers {} {
  upvar #0 arrivals arrivals mean mean register_pins register_pins
  estimate_parasitics -placement
  foreach scene {slow fast} {
    set arrivals($scene) [clock_arrivals $register_pins $scene]
    set mean($scene) [mean_of $arrivals($scene)]
  }
}

# Move the heads toward the mean
# A tap is judged by the arrival at its tree pin nearest the group, plus the group's delay from
# its first input as last measured, corrected for the change in wire length and in heads. Far
# from the root the nets in reach can lie a whole level apart, so a second head in line can add a
# stage, and a group beside its tap can go without a head. Slow edges on the outer branches
# change a head's delay by tens of picoseconds, which the estimate does not see, so in the last
# pass each group still off the mean tries its best taps in place and keeps the one measured best.
for {set pass 1} {$pass <= $port_passes} {incr pass} {
  measure_registers
  set head_delays {}
  dict for {element heads} $groups {
    if {[llength $heads]} {
      lappend head_delays [lmap after [pin_arrivals [group_input $element]] \
        before [pin_arrivals [[lindex $heads 0] findITerm A]] step $port_stage_delay {
        expr {$after - $before - ([llength $heads] - 1) * $step}
      }]
    }
  }
  set typical_head {}
  foreach scene {0 1} {
    lappend typical_head [expr {[tcl::mathop::+ {*}[lmap delay $head_delays { lindex $delay $scene }]]
                                / [llength $head_delays]}]
  }
  set pin_times {}
  set moves 0
  set worst 0.0
  dict for {element heads} $groups {
    lassign [group_state $element $heads] first own tap_error
    set tap [$first getNet]
    lassign [$element getLocation] element_x element_y
    lassign [[$first getInst] getLocation] head_x head_y
    set span [expr {abs($head_x - $element_x) + abs($head_y - $element_y)}]
    set worst [expr {max($worst, $tap_error)}]
    if {$tap_error <= $port_settled} continue
    set head_delay $typical_head
    if {[llength $heads]} {
      set head_delay [lmap after [pin_arrivals [group_input $element]] before [pin_arrivals $first] \
        step $port_stage_delay { expr {$after - $before - ([llength $heads] - 1) * $step} }]
    }
    set options {}
    foreach net [tree_nets [tree_root $tap]] {
      if {[net_driver $net] eq "" || [string match port_* [$net getName]]
          || [string match sram_* [$net getName]]} continue
      set nearest ""
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isInputSignal] || [string match port_* $name] || [string match sram_* $name]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $element_x) + abs($y - $element_y)}]
        if {$nearest eq "" || $distance < $reach} {
          set nearest $iterm
          set reach $distance
          set place [list $x $y]
        }
      }
      if {$nearest eq "" || $reach > $port_tap_reach} continue
      if {![dict exists $pin_times $nearest]} {
        dict set pin_times $nearest [pin_arrivals $nearest]
      }
      foreach stages {0 1 2} {
        if {$net eq $tap && $stages == [llength $heads]} continue
        if {$stages == 0 && $reach > $port_bare_reach} continue
        set error 0.0
        foreach scene {slow fast} time [dict get $pin_times $nearest] delay $own head $head_delay \
            step $port_stage_delay {
          set added [expr {($stages > 0) * $head + max($stages - 1, 0) * $step}]
          set present [expr {([llength $heads] > 0) * $head + max([llength $heads] - 1, 0) * $step}]
          set predicted [expr {$time + $delay + $added - $present + $port_wire_delay * ($reach - $span)}]
          set error [expr {max($error, abs($predicted - $mean($scene)))}]
        }
        lappend options [list [expr {$error + $port_wire_weight * $reach + abs($stages - 1)}] \
          $net $stages $place]
      }
    }
    set options [lsort -real -index 0 $options]
    if {$pass < $port_passes} {
      set best [lindex $options 0]
      if {[llength $best] && [lindex $best 0] < $tap_error + $port_wire_weight * $span - 2.0} {
        dict set groups $element [set_tap $element $heads {*}[lrange $best 1 end]]
        incr moves
      }
      continue
    }
    if {$tap_error <= 2 * $port_settled} continue
    set kept [list $tap_error $tap [llength $heads] [[$first getInst] getLocation]]
    foreach option [lrange $options 0 [expr {$port_trials - 1}]] {
      set heads [set_tap $element $heads {*}[lrange $option 1 end]]
      set error [trial_error $element]
      if {$error < [lindex $kept 0]} {
        set kept [list $error {*}[lrange $option 1 end]]
        incr moves
      }
    }
    dict set groups $element [set_tap $element $heads {*}[lrange $kept 1 end]]
  }
  puts [format "port_clock: pass %d, groups up to %.1f ps off the mean, %d of %d taps moved" \
    $pass $worst $moves [dict size $groups]]
}
puts "port_clock: [remove_idle_buffers] idle tree buffers removed"
detailed_placement
estimate_parasitics -placement
port_clock_report "balanced"

# Read the constraints again on the balanced tree
# Port budgets count from the register nearest the mean clock arrival, which the constraints pick
# from the arrivals as they stand when read. Read before the balance and the wire estimate, they
# would keep a register that is no longer at the mean.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair after the tree
# Hold is repaired 5 ps over the uncertainty to cover the estimate before routing.
# The PTP time inputs are left out of this hold repair by a large minimum input delay, which the
# next stage reads anew. On layout r21 this stage gave each of them five hold buffers, sign-off
# then read 28 to 40 ps of hold in hand at FF on those inputs and no setup slack at SS, because
# their port registers run 47 ps ahead of the mean clock at SS. The repairs on global-route and
# extracted wires pad them as they need.
repair_timing -setup
set_input_delay {*}$clk_edge -min 200 [get_ports {ptp_time[*]}]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
port_clock_report "repaired"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Save
write_db $results/cts.odb
write_def $results/cts.def
