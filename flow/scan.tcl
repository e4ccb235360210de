# Elblag-VTX scan insertion

set scan_chain_count 16
set scan_pclk_chain 15

# Find the clock port behind a clock pin
# Walks back through clock gates and buffers. Returns an empty string for anything else.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match HB* $master] || [string match CKINV* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Name the clock gate in front of a clock pin
# Returns an empty string for a flop on an ungated branch.
proc clock_gate {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Tell whether a flop captures data from the other clock
# Walks the fan-in cone of D back to the launching flops, through up to 200 gates.
proc captures_crossing {flop clock} {
  set pending [list [$flop findITerm D]]
  set seen {}
  while {[llength $pending] && [dict size $seen] < 200} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set inst [$candidate getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        if {[clock_source [$inst findITerm CLK]] ne $clock} { return 1 }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend pending $input }
      }
    }
  }
  return 0
}

# Swap plain flops for scan flops
# DFFHQNxN becomes SDFHxN of the same threshold, so QN keeps its polarity. No other flop is
# expected in the netlist, as synthesis has DFFHQx4 barred.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} continue
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFH$size for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"

  # Open every clock gate in shift
  # Synthesis ties the test pin of the gates it infers low, so a flop behind a closed gate would
  # miss its shift clock and break its chain.
  set gates 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $scan_en} continue
    if {$net ne "NULL"} {
      $test_pin disconnect
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set ties [[$iterm getInst] getName] $net }
      }
    }
    $test_pin connect $scan_en
    incr gates
  }

  # Remove the ties left without a load
  set removed 0
  dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan: $gates clock gate test pins tied to scan_en, $removed tie cells removed"
}

# Stitch the chains by location
# Chains 0 to 14 split the clk flops into slabs along the strip and snake through each slab
# in 5.4 um bands. Chain 15 takes every pclk flop.
proc stitch_scan_chains {} {
  global scan_chain_count scan_pclk_chain
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(5.4 * $dbu)}]

  # Sort the scan flops by clock
  set flops {clk {} pclk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk pclk}} {
      error "scan: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    dict lappend flops $clock [list $x $row $inst [clock_gate [$inst findITerm CLK]]]
  }
  puts "scan: [llength [dict get $flops clk]] clk flops, [llength [dict get $flops pclk]] pclk flops"

  # Cut the clk flops into slabs
  set clk_flops [lsort -integer -index 0 [dict get $flops clk]]
  set clk_chains [expr {$scan_chain_count - 1}]
  set per_chain [expr {int(ceil([llength $clk_flops] / double($clk_chains)))}]
  set chains {}
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    lappend chains [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }
  lappend chains [dict get $flops pclk]
  set chain_clocks [concat [lrepeat $clk_chains clk] pclk]

  # Order each chain and connect it
  # Within a slab the flops of one clock gate are stitched together, so that the chain crosses
  # between gated branches of the tree, and their skew, only once per gate.
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set ordered {}
    set groups {}
    foreach entry [lindex $chains $chain] {
      dict lappend groups [lindex $entry 3] $entry
    }
    foreach gate [lsort [dict keys $groups]] {
      set rows {}
      foreach entry [dict get $groups $gate] {
        dict lappend rows [lindex $entry 1] $entry
      }
      foreach row [lsort -integer [dict keys $rows]] {
        set in_row [lsort -integer -index 0 [dict get $rows $row]]
        if {$row % 2} { set in_row [lreverse $in_row] }
        foreach entry $in_row { lappend ordered [lindex $entry 2] }
      }
    }

    # Never end a chain on the first stage of a synchronizer
    # A reset synchronizer's first stage captures a pin, which the crossing walk does not see.
    set last [expr {[llength $ordered] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      set flop [lindex $ordered $i]
      if {[string match *first_stage* [$flop getName]]} continue
      if {![captures_crossing $flop [lindex $chain_clocks $chain]]} break
    }
    if {$i < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    if {$i != $last} {
      puts "scan: chain $chain would end on a synchronizer first stage, [expr {$last - $i}] flops passed over"
      set ordered [concat [lreplace $ordered $i $i] [list [lindex $ordered $i]]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach flop $ordered {
      [$flop findITerm SI] connect $previous
      set qn [$flop findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $qn connect $previous
      }
    }
    connect_scan_out $chain $previous
    puts "scan: chain $chain, [llength $ordered] flops, ends at [[lindex $ordered end] getName]"
  }
}

# Drive scan_out from the end of a chain
# The RTL ties scan_out low, so the tie cell behind its port buffer is replaced by the chain.
proc connect_scan_out {chain chain_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $chain_net
  } else {
    set tie_net $port_net
    $bterm disconnect
    $bterm connect $chain_net
  }
  remove_dead_tie $tie_net
}

# Remove a tie cell that no longer drives anything
proc remove_dead_tie {net} {
  if {$net eq "NULL" || $net eq ""} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    odb::dbNet_destroy $net
  }
}
