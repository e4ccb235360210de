# Elblag-VTX functional ECO

# Read the routed release database
set start_db $::env(ECO_START_DB)
source flow/setup.tcl
source $::env(LAYOUT_HOOKS)
set eco $::env(ECO_DIR)
set prefix $::env(ECO_PREFIX)
set block [ord::get_db_block]

# Read the constraints for a built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Note every cell of the release
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: release database has [dict size $start_cells] cells"

# Note the wires of every net
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  return [list [$wire getLength] [$wire count]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_signature $net]
}

# Tell fillers and decaps from logic
proc is_filler {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}]
}

# Note the fillers, which no netlist holds
set fillers {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
puts "eco: [llength $fillers] fillers and decaps"

# Take on the patched netlist
eco_open_edits
set changed_nets [eco_take_netlist $::env(ECO_NETLIST)]
puts "eco: $changed_nets nets changed their pins"

# Hang each new register on the clock net of the flop it feeds in its chain
# That flop is a register of the same unit behind the same clock gate, and its leaf of the tree
# is close by.
set links [open $::env(ECO_LINKS)]
foreach line [split [string trim [read $links]] "\n"] {
  if {$line eq ""} continue
  lassign $line name anchor
  set clock_pin [[$block findInst $name] findITerm CLK]
  set leaf [[[$block findInst $anchor] findITerm CLK] getNet]
  if {[$clock_pin getNet] ne $leaf} {
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
  puts "eco: new register $name on clock net [$leaf getName]"
}
close $links

# Give the new registers a clock buffer of their own beside the leaf they join
# Hung on the leaf itself they would load it and delay every register there. A group of fewer
# than four gets its buffer beside its first register, because one placed where the leaf's buffer
# stands drove a single register far off with too slow an edge.
set groups [dict create]
foreach line [split [string trim [read [open $::env(ECO_LINKS)]]] "\n"] {
  if {$line eq ""} continue
  set inst [$block findInst [lindex $line 0]]
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set leaf_index 0
dict for {leaf_name registers} $groups {
  set leaf [$block findNet $leaf_name]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "eco: new registers stay on $leaf_name, which no buffer drives"
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$driver getMaster] ${prefix}clkbuf_[incr leaf_index]]
  set net [odb::dbNet_create $block ${prefix}clknet_$leaf_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  if {[llength $registers] < 4} {
    lassign [[lindex $registers 0] getLocation] x y
  } else {
    lassign [$driver getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach register $registers {
    set pin [$register findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  puts "eco: [llength $registers] new registers on ${prefix}clkbuf_$leaf_index, beside [$driver getName] on [$parent getName]"
}
global_connect

# Name the ECO's gates
# New registers keep the names that synthesis gave them, which equivalence pairs by.
proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![is_register $inst]} {
    lappend new_cells $inst
  }
}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
  $inst rename ${prefix}cell_[incr index]
}

# List the release cells that are gone, fillers aside
set filler_names [dict create]
foreach filler $fillers {
  dict set filler_names [lindex $filler 0] 1
}
set removed {}
dict for {name record} $start_cells {
  if {![dict exists $filler_names $name] && [$block findInst $name] eq "NULL"} {
    lappend removed "$name [lindex $record 0]"
  }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed"

# Lock the release cells but the fillers
# Only the ECO's cells are then placed, and fillers give way to them.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && ![is_filler $inst]} {
    $inst setPlacementStatus LOCKED
  }
}

# Place the new cells and route the changed nets
set result [eco_follow_edits $platform]
puts "eco: placed and routed, $result"

# Repair setup and hold
# The release cells stay locked in place. Repair may size their logic and registers where they
# stand, and buffer, but leaves clock gates, macros, taps and the clock tree alone.
set_dont_touch [get_cells -filter "ref_name =~ ICG* || ref_name =~ fakeram* || ref_name =~ TAPCELL*" *]

# Pad the video inputs for hold as the release's routing stage does
# Sign-off reads their hold at FF several ps worse than this session (flow/route.tcl).
set_input_delay {*}$clk_edge -min -12 $video_in
eco_repair $platform $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

# Name the repair's cells too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match ${prefix}* $name] && ![is_register $inst]} {
    $inst rename ${prefix}cell_[incr index]
  }
}

# Unlock the release cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
  }
}

# Fill the gaps that the new cells left
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
  foreach size {1 2 4 6 10} {
    lappend filler_masters DECAPx${size}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ${prefix}fill_ $filler_masters

# Give each filler that lies as one did in the release that filler's name
set filler_places [dict create]
foreach filler $fillers {
  lassign $filler name master location orient
  dict set filler_places [list $master {*}$location $orient] $name
}
set renamed 0
foreach inst [$block getInsts] {
  if {![string match ${prefix}fill_* [$inst getName]]} continue
  set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $filler_places $key] && [$block findInst [dict get $filler_places $key]] eq "NULL"} {
    $inst rename [dict get $filler_places $key]
    incr renamed
  }
}
puts "eco: $renamed fillers lie as in the release and keep their names"
global_connect
check_placement -verbose
global_route -end_incremental

# Count what changed against the release
set moved {}
set resized {}
set added {}
set fillers_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_filler $inst] && ![dict exists $start_cells $name]} {
    incr fillers_added
    continue
  }
  if {![dict exists $start_cells $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}
set record [open $eco/changes.txt w]
puts $record "cells_added [llength $added]"
puts $record "cells_removed [llength $removed]"
puts $record "cells_moved [llength $moved]"
puts $record "cells_resized [llength $resized]"
puts $record "nets_rerouted [llength $rerouted]"
puts $record "fillers_kept $renamed"
puts $record "fillers_new $fillers_added"
puts $record "fillers_gone [expr {[llength $fillers] - $renamed}]"
foreach line $added { puts $record "added $line" }
foreach line $removed { puts $record "removed $line" }
foreach name $moved { puts $record "moved $name" }
foreach name $resized { puts $record "resized $name" }
foreach name $rerouted { puts $record "rerouted $name" }
close $record
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized, [llength $rerouted] nets rerouted"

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
report_checks -path_delay max -group_path_count 20 -format end
check_placement -verbose

# Save
write_db $eco/route.odb
write_def $eco/route.def
write_verilog $eco/route.v
