# Elblag-VTX floorplan

source flow/setup.tcl

# Set the outline
# The outline was fixed at RTL freeze from run r4: 20,594 um2 of placed cells and taps and
# 36,668 um2 of macros at 62% give a core of 92,358 um2, which a 6:1 strip makes 124.2 um high
# (460 rows) and 743.634 um wide (13,771 sites). The die adds 1.08 um on every side.
initialize_floorplan -die_area {0 0 745.794 126.36} -core_area {1.08 1.08 744.714 125.28} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_w [expr {$core_x1 - $core_x0}]

# Regions along the strip
# Positions are in um from the west core edge for a 672 um core, and stretch with the outline.
set stretch [expr {$core_w / 672.0}]
set tiles_west [list [expr {15 * $stretch}] [expr {175 * $stretch}]]
set tiles_east [list [expr {210 * $stretch}] [expr {370 * $stretch}]]
set tile_width [expr {80 * $stretch}]
set template_region [list [expr {370 * $stretch}] [expr {415 * $stretch}]]
set buffer_region [list [expr {415 * $stretch}] [expr {655 * $stretch}]]

# Gaps around macros
# Every SRAM has all its pins on one edge (west in R0, on M4). Each pin edge faces a channel of
# logic, and neighbours stand back to back across a gap that the halos leave without rows.
set back_gap 1.08
set macro_halo 0.54

# Find macros by name
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp $pattern $name -> first second]} {
      lappend found [list [expr {$first eq "" ? 0 : $first}] [expr {$second eq "" ? 0 : $second}] $inst]
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $found]]
}

# Look up the 41 SRAMs
# Flat names (u_enc_5/u_line_ram_2) and generate-block names (g_enc[5] ... g_ram[2]) both match.
set line_rams [find_macros {^(?:u_enc_|g_enc\\?\[)(\d+)\\?\]?[./].*(?:u_line_ram_|g_(?:line_)?ram\\?\[)(\d+)\\?\]?[./].*u_macro$}]
set budget_rams [find_macros {^u_rate_ctrl[./].*(?:u_budget_ram_|g_budget\\?\[)(\d+)\\?\]?[./].*u_macro$}]
set banks [find_macros {^(?:u_pbuf_|g_stream\\?\[)(\d+)\\?\]?[./].*(?:u_bank_|g_bank\\?\[)(\d+)\\?\]?[./].*u_macro$}]
set template [find_macros {^u_transmit[./].*u_template_ram[./]u_macro$}]
puts "floorplan: [llength $line_rams] line, [llength $budget_rams] budget, [llength $banks] bank, [llength $template] template macros"
if {[llength $line_rams] != 24 || [llength $budget_rams] != 4 || [llength $banks] != 12 || [llength $template] != 1} {
  error "floorplan: expected 24 line, 4 budget, 12 bank and 1 template macros"
}

# Place a row of macros
# Each entry is {inst pin_side}. Pin channels share the free width evenly, and backs get back_gap.
proc place_row {entries x_start x_end side} {
  global core_x0 core_y0 core_y1 back_gap
  set count [llength $entries]
  set used 0.0
  set channels 0
  set backs 0
  set gaps {}
  for {set i 0} {$i <= $count} {incr i} {
    set left [expr {$i > 0 ? [lindex $entries $i-1 1] : "none"}]
    set right [expr {$i < $count ? [lindex $entries $i 1] : "none"}]
    if {$left eq "E" || $right eq "W"} {
      lappend gaps channel
      incr channels
    } else {
      lappend gaps back
      incr backs
    }
  }
  foreach entry $entries {
    set master [[lindex $entry 0] getMaster]
    set used [expr {$used + [$master getWidth] / double($::dbu)}]
  }
  set channel [expr {($x_end - $x_start - $used - $backs * $back_gap) / $channels}]
  if {$channel < 4.0} {
    error "floorplan: pin channels of [format %.2f $channel] um between $x_start and $x_end"
  }
  set x [expr {$core_x0 + $x_start}]
  for {set i 0} {$i < $count} {incr i} {
    set gap [expr {[lindex $gaps $i] eq "channel" ? $channel : $back_gap}]
    if {$i == 0 && [lindex $gaps 0] eq "back"} {
      set gap [expr {$back_gap / 2}]
    }
    set x [expr {$x + $gap}]
    lassign [lindex $entries $i] inst pins
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($::dbu)}]
    set height [expr {[$master getHeight] / double($::dbu)}]
    if {$side eq "south"} {
      set y $core_y0
      set orient [expr {$pins eq "W" ? "R0" : "MY"}]
    } else {
      set y [expr {$core_y1 - $height}]
      set orient [expr {$pins eq "W" ? "MX" : "R180"}]
    }
    # Snapping the pins to the M4 tracks can lift a north macro past the core, so it moves down one track.
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    if {[[$inst getBBox] yMax] > [[$::block getCoreArea] yMax]} {
      set y [expr {$y - 0.048}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    }
    puts [format "floorplan: %-36s %-6s %8.3f %8.3f" [$inst getName] $orient $x $y]
    set x [expr {$x + $width}]
  }
}

# Place the encoder tiles
# A stream's six line SRAMs sort by encoder index within the stream, then by RAM index. The
# first three take the north row and the rest the south row, beside the stream's budget SRAM.
set streams {}
foreach entry $line_rams {
  lassign $entry encoder index inst
  set stream [expr {$encoder % 4}]
  dict lappend streams $stream [list [expr {$encoder / 4}] $index $inst]
}
foreach stream {0 1 2 3} {
  set rams [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $streams $stream]]] { lindex $entry 2 }]
  set region [expr {$stream < 2 ? $tiles_west : $tiles_east}]
  set tile_x0 [expr {[lindex $region 0] + ($stream % 2) * $tile_width}]
  set tile_x1 [expr {$tile_x0 + $tile_width}]
  set budget [lindex [lsearch -inline -integer -index 0 $budget_rams $stream] 2]
  place_row [list [list [lindex $rams 0] E] [list [lindex $rams 1] W] [list [lindex $rams 2] E]] $tile_x0 $tile_x1 north
  place_row [list [list [lindex $rams 3] E] [list [lindex $rams 4] W] [list [lindex $rams 5] E] [list $budget W]] \
    $tile_x0 $tile_x1 south
}

# Place the template SRAM
place_row [list [list [lindex $template 0 2] E]] {*}$template_region north

# Place the packet buffers
# Banks go west to east in stream order, and neighbours pair across one pin channel.
set bank_row {}
set pins E
foreach entry $banks {
  lappend bank_row [list [lindex $entry 2] $pins]
  set pins [expr {$pins eq "E" ? "W" : "E"}]
}
place_row $bank_row {*}$buffer_region north

# Fix the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Insert taps
# The halo cuts the rows around each macro, which also leaves the back gaps without rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins where release 1.0 has them
# The pins were frozen with the outline, so every release keeps release 1.0's places and order:
# video on the west edge, MAC on the east edge, PTP time on the south edge under the packet
# buffers, APB, resets and test between the encoder tiles on the south edge, none on the north
# edge, which faces the video front end. The list was written from release 1.0's routed layout.
source flow/pins.tcl

# Put clk in the middle of the south edge
# The trunk then reaches both short edges with the same length.
# The pin sits on an M5 track, since the router accepts that layer's wires on its grid alone.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_x [$m5_grid getGridX]
set middle [expr {round(($core_x0 + $core_w / 2) * $dbu)}]
set nearest [lindex $m5_x 0]
foreach x $m5_x {
  if {abs($x - $middle) < abs($nearest - $middle)} { set nearest $x }
}
set clk_x [expr {double($nearest) / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0.042] -pin_size {0.024 0.084}

# Swap in scan flops
source flow/scan.tcl
swap_scan_flops

# Keep the port registers at their pins
# The registers that take a clk port straight from its pin (through buffers only), or drive one
# (through buffers and the reset gate), go into a box at their pins, which the placer keeps them
# in: video at the west edge in front of the encoder tiles, MAC at the east edge beside the last
# bank, PTP time in the band under the packet buffers. The boxes are inclusive, so the port
# buffers, hold buffers and the logic behind the registers may join them. A register on ports of
# two boxes would be pulled apart, so it is left free and named.
set port_box_depth 15.0
set ptp_band_top [expr {[[[lindex $banks 0 2] getBBox] yMin] / double($dbu) - 2 * $macro_halo}]
set port_boxes [list \
  west {vid*_tdata[*] vid*_tuser[*] vid*_tvalid vid*_tready} \
    [list $core_x0 $core_y0 [expr {$core_x0 + $port_box_depth}] $core_y1] \
  east {mac_t*} \
    [list [expr {$core_x1 - $port_box_depth}] $core_y0 $core_x1 $core_y1] \
  south {ptp_time[*]} \
    [list [expr {$core_x0 + [lindex $buffer_region 0]}] $core_y0 \
      [expr {$core_x0 + [lindex $buffer_region 1]}] $ptp_band_top]]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc is_buffer_or_inverter {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc input_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} { return [$driver getInst] }
  }
  return ""
}

# Follow a port through buffers to its registers
# An output may also pass one gate, which is the reset gate of tready and the MAC outputs.
proc port_registers_of {bterm} {
  set found {}
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set todo [list $net]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[is_buffer_or_inverter $inst]} {
          lappend todo [[$inst findITerm Y] getNet]
        }
      }
    }
    return $found
  }
  set gates 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  while {$driver ne ""} {
    if {[is_register $driver]} { return [list $driver] }
    if {[is_buffer_or_inverter $driver]} {
      set driver [input_driver [$driver findITerm A]]
      continue
    }
    if {[incr gates] > 1} { return {} }
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [input_driver $iterm]
      while {$inst ne "" && [is_buffer_or_inverter $inst]} {
        set inst [input_driver [$inst findITerm A]]
      }
      if {$inst ne "" && [is_register $inst]} { lappend found $inst }
    }
    return $found
  }
  return {}
}

set port_side {}
foreach {side patterns box} $port_boxes {
  foreach port [get_ports $patterns] {
    foreach inst [port_registers_of [$block findBTerm [get_full_name $port]]] {
      dict lappend port_side [$inst getName] $side
    }
  }
}
# Add the rest of each ingest but its settings banks
# tready is decided from the video pins within the cycle, through the ingest's frame state and
# queue count, so that logic has to sit at the pins with the flop. The settings banks feed every
# unit of the stream and stay free.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "g_stream*" $name] || [string first ".u_ingest." $name] < 0} continue
  if {[regexp {\.u_ingest\.(bank_held|regs_snapshot)} $name] || ![is_register $inst]} continue
  if {![dict exists $port_side $name]} {
    dict set port_side $name west
  }
}

foreach {side patterns box} $port_boxes {
  set region [odb::dbRegion_create $block port_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region port_${side}_registers]
  set members 0
  dict for {name sides} $port_side {
    if {[lsort -unique $sides] ne [list $side]} continue
    $group addInst [$block findInst $name]
    incr members
  }
  puts [format "floorplan: %d registers in the %s box %s" $members $side [lmap value $box { format %.1f $value }]]
}
dict for {name sides} $port_side {
  if {[llength [lsort -unique $sides]] > 1} {
    puts "floorplan: $name is on ports of the [join [lsort -unique $sides] { and }] boxes and stays free"
  }
}

# Build the power grid
source flow/pdn.tcl

# Save
report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
