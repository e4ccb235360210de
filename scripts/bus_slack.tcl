# Elblag-VTX bus slack

# Load the routed block
set start_db $::env(RESULTS_DIR)/route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Stop on a bad hop or a bad annotation
proc fail {message} {
  puts "Error: bus_slack: $message"
  exit 1
}

# Annotate the wires
# A SPEF from sign-off's extraction is read when one is given, so that the slack here is the
# slack sign-off will find. Otherwise the block is extracted as the routing stage does, and the
# result goes through a SPEF file, because the router's extraction alone was seen to leave the
# timer without wires.
if {[info exists ::env(BUS_SPEF)] && $::env(BUS_SPEF) ne ""} {
  set spef $::env(BUS_SPEF)
  set extraction "SPEF $spef"
} else {
  puts "bus_slack: extracting with rcx_patterns.rules"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(BUS_TABLE)].spef
  write_spef $spef
  set extraction "extract_parasitics with rcx_patterns.rules"
}
puts "bus_slack: reading $spef"
read_spef -corner slow $spef

# Check the annotation
# Tie-offs and unloaded drivers carry no wire, so a small count is normal.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation report"
}
set drivers [llength [get_nets *]]
if {$unannotated > $drivers / 100} {
  fail "$unannotated of $drivers nets have no parasitics"
}

# Registers, macros or ports of a list of name patterns
# Every pattern must find at least one, since a pattern that matches nothing would otherwise
# report a hop with no paths as if it were clean.
proc registers {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    foreach cell [get_cells -quiet $pattern] {
      if {[regexp {DFF|^SDF|^ICG|^fakeram} [get_property $cell ref_name]]} {
        lappend matched $cell
      }
    }
    if {[llength $matched] == 0} {
      fail "pattern $pattern matches no registers"
    }
    lappend found {*}$matched
  }
  return $found
}

# Clock gate above a clock pin, through the buffers of the tree
proc clock_gate {clock_pin} {
  set net [get_nets -of_objects $clock_pin]
  if {[dict exists $::gate_of $net]} {
    return [dict get $::gate_of $net]
  }
  set gate {}
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^ICG} $master]} {
      set gate $cell
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set gate [clock_gate [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  dict set ::gate_of $net $gate
  return $gate
}
set gate_of [dict create]

# Data pins of a register group, with the enables of the gates that clock it
# Synthesis moves wide register enables into clock gates, so a ready signal often ends at a
# gate enable instead of a flop.
proc capture_pins {objects} {
  set pins {}
  foreach object $objects {
    if {[llength [get_ports -quiet [get_full_name $object]]] > 0} {
      lappend pins $object
    } elseif {[regexp {^fakeram} [get_property $object ref_name]]} {
      lappend pins [get_pins -of_objects $object -filter "direction == input"]
    } elseif {[regexp {^ICG} [get_property $object ref_name]]} {
      lappend pins [get_pins -of_objects $object -filter "name == ENA"]
    } else {
      lappend pins [get_pins -of_objects $object -filter "name == D"]
      set gate [clock_gate [get_pins -of_objects $object -filter "name == CLK"]]
      if {$gate ne ""} {
        lappend pins [get_pins -of_objects $gate -filter "name == ENA"]
      }
    }
  }
  return [lsort -unique [concat {*}$pins]]
}

# Worst path to every endpoint at the slow corner
proc paths {from to} {
  return [find_timing_paths -path_delay max -corner slow -from $from -to $to \
            -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
}

# Place of a path's start or end pin, in um
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] > 0} {
    set box [[$::block findBTerm $name] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

# Centre of a list of places
proc centre {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# Manhattan distance of two places
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Routed length per layer of a list of nets, in um
proc layer_lengths {nets} {
  set lengths [dict create]
  set shape [odb::new_dbShape]
  set walker [odb::new_dbWireShapeItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  odb::delete_dbWireShapeItr $walker
  odb::delete_dbShape $shape
  return $lengths
}

# List the hops
# Each hop is: bus, hop, launch patterns, capture patterns.
set encoders {}
for {set e 0} {$e < 10} {incr e} {
  if {[llength [get_cells -quiet "g_enc\[$e\].u_enc.up_valid*"]] > 0} {
    lappend encoders $e
  }
}
puts "bus_slack: encoders $encoders"

set hops {}
foreach s {0 1 2 3} {
  set stream_encoders {}
  foreach e $encoders {
    if {$e % 4 == $s} {
      lappend stream_encoders $e
    }
  }
  set unit "g_stream\[$s\]"

  # Video bus
  lappend hops [list "video $s" "pins > ingest" "vid${s}_t*" "$unit.u_ingest.*"]
  lappend hops [list "video $s" "ingest > station A" "$unit.u_ingest.*" "$unit.u_vstation_a.*"]
  lappend hops [list "video $s" "station A > station B" "$unit.u_vstation_a.*" "$unit.u_vstation_b.*"]
  foreach e $stream_encoders {
    lappend hops [list "video $s" "station A > encoder $e" "$unit.u_vstation_a.*" "g_enc\[$e\].u_enc.*"]
  }
  lappend hops [list "video $s" "station B > pgroup packer" "$unit.u_vstation_b.*" "$unit.u_pgroup.*"]

  # Coded bus
  lappend hops [list "coded $s" "merge > coded station" "$unit.u_merge.*" "$unit.u_cstation.*"]
  lappend hops [list "coded $s" "coded station > coded packer" "$unit.u_cstation.*" "$unit.u_coded.*"]

  # Register fanout
  set bank [list "$unit.u_ingest.bank_held*" "$unit.u_ingest.regs_snapshot*" \
              "$unit.u_ingest.restart_snapshot*" "$unit.u_ingest.load_pending*"]
  lappend hops [list "settings $s" "register file > ingest" \
                  [list "u_regs.cfg\[$s\]*" "u_regs.mode_written\[$s\]*"] "$unit.u_ingest.*"]
  lappend hops [list "settings $s" "ingest bank > tile tap" $bank \
                  [list "$unit.u_vstation_a.*" "$unit.u_vstation_b.*"]]
  foreach e $stream_encoders {
    lappend hops [list "settings $s" "ingest bank > encoder $e" $bank \
                    [list "g_enc\[$e\].u_enc.*" "g_enc\[$e\].u_cg_enc.*"]]
  }
  lappend hops [list "settings $s" "ingest bank > rate controller" $bank "u_rate_ctrl.*"]
  lappend hops [list "settings $s" "ingest bank > pgroup packer" $bank \
                  [list "$unit.u_pgroup.*" "$unit.u_cg_pgroup.*"]]
  lappend hops [list "settings $s" "ingest bank > coded packer" $bank \
                  [list "$unit.u_coded.*" "$unit.u_cg_coded.*"]]
  lappend hops [list "settings $s" "ingest bank > shaper" $bank "u_shaper.*"]
}

# Rate bus
foreach e $encoders {
  lappend hops [list "rate $e" "encoder > rate controller" "g_enc\[$e\].u_enc.up*" \
                  "u_rate_ctrl.g_encoder\[$e\].in_*"]
  lappend hops [list "rate $e" "rate controller > encoder" "u_rate_ctrl.dn*" "g_enc\[$e\].u_enc.dn_e5*"]
}

# Read chain
# The template and the banks feed the chain through the read registers of their wrappers, and
# those paths are timed on the SRAMs' typical views.
lappend hops [list "read chain" "template > read register" "u_transmit.u_template_ram.u_macro" \
                "u_transmit.u_template_ram.rdata*"]
foreach s {0 1 2 3} {
  lappend hops [list "read chain" "banks $s > read registers" "g_stream\[$s\].u_pbuf.g_bank*.u_bank.u_macro" \
                  "g_stream\[$s\].u_pbuf.g_bank*.u_bank.rdata*"]
}
set chain_stage {out_word* out_valid* inject* out_bank*}
set previous "u_transmit.head_out*"
set previous_name "transmit head"
foreach s {0 1 2 3} {
  set stage {}
  foreach name $chain_stage {
    lappend stage "g_stream\[$s\].u_pbuf.$name"
  }
  lappend hops [list "read chain" "$previous_name > stage $s" $previous $stage]
  set previous [lrange $stage 0 1]
  set previous_name "stage $s"
}
lappend hops [list "read chain" "stage 3 > MAC output" $previous "u_transmit.u_mac_output.*"]

# Time every hop both ways
# The return direction carries the ready of the handshake, and a hop without one reports none.
set table {}
set format "%-12s %-32s %5s %9s %9s %9s %6s %7s %4s  %s"
set header [format $format bus hop ends setup_ps return_ps centre_um bit_um wire_um sram layers]
puts $header
foreach hop $hops {
  lassign $hop bus name launch_patterns capture_patterns
  set launch [registers $launch_patterns]
  set capture [registers $capture_patterns]

  set forward [paths $launch [capture_pins $capture]]
  if {[llength $forward] == 0} {
    fail "$bus, $name: no timed path from [join $launch_patterns] to [join $capture_patterns]"
  }
  set setup [format %.1f [get_property [lindex $forward 0] slack]]
  set backward [paths $capture [capture_pins $launch]]
  set return_slack none
  if {[llength $backward] > 0} {
    set return_slack [format %.1f [get_property [lindex $backward 0] slack]]
  }

  # Collect both ends and the nets of the forward paths
  set starts [dict create]
  set ends [dict create]
  set nets [dict create]
  set longest 0.0
  set sram no
  foreach path_end $forward {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [place_of $start_pin]
    set end [place_of $end_pin]
    dict set starts [get_full_name $start_pin] $start
    dict set ends [get_full_name $end_pin] $end
    set longest [expr {max($longest, [distance $start $end])}]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] > 0 && [regexp {^fakeram} [get_property $cell ref_name]]} {
        set sram yes
      }
      if {[get_property $pin direction] eq "output"} {
        dict set nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
      }
    }
  }

  # Measure the hop between the centres of its two register groups, and its longest bit
  set centres [distance [centre [dict values $starts]] [centre [dict values $ends]]]

  # Share the routed wire out by layer
  set lengths [layer_lengths [dict keys $nets]]
  set total 0
  dict for {layer length} $lengths {
    incr total $length
  }
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set share [expr {100.0 * [dict get $lengths $layer] / max($total, 1)}]
    if {$share >= 1.0} {
      lappend layers [format "%s %.0f%%" $layer $share]
    }
  }
  set wire [format %.0f [expr {double($total) / $micron}]]

  set line [format $format $bus $name [llength $forward] $setup $return_slack \
              [format %.0f $centres] [format %.0f $longest] $wire $sram [join $layers ", "]]
  puts $line
  lappend table $line
}

# Write the table
set out [open $::env(BUS_TABLE) w]
puts $out "# routed block $start_db"
puts $out "# parasitics: $extraction"
puts $out "# constraints: $::env(SDC_FILE), setup at the slow corner"
puts $out $header
puts $out [join $table "\n"]
close $out
puts "bus_slack: [llength $table] hops written to $::env(BUS_TABLE)"
