# Elblag-VTX hand-off views

# Pick the session
# A timing session reads its own corner's libraries alone, so that no other corner's delays can
# reach the model it writes.
set step $::env(VIEW_STEP)
set views $::env(VIEW_DIR)
if {$step eq "timing"} {
  set corners [list $::env(VIEW_CORNER)]
}
set start_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
source flow/setup.tcl

if {$step eq "block"} {

  # Write the abstract and the netlist
  # Every layer that the block routes on is closed over the whole die, so the top routes over
  # the block on M8 and M9 only.
  puts "views: writing the LEF abstract"
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
  puts "views: writing the routed netlist"
  write_verilog $views/$::env(TOP).v

} elseif {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)

  # Time on extracted wires
  # The timer sees an extraction only through a SPEF file, so a scratch copy is written and read.
  puts "views: extracting the routed block"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set scratch $views/$mode.scratch.spef
  write_spef $scratch
  read_spef $scratch
  file delete $scratch

  # Read the mode once more on extracted clocks
  # The port budgets count from the register nearest the mean clock arrival, which is found
  # again on the extracted tree.
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # Write the mode without the port drivers
  # The drivers name a cell of the SS library, and a timing model written under them carries
  # their delay into every arc. The top gives its own drivers.
  puts "views: writing the $mode constraints"
  set written $views/$mode.written.sdc
  write_sdc -no_timestamp $written
  set source [open $written]
  set target [open $views/$::env(TOP)_$mode.sdc w]
  set dropped 0
  set dropping 0
  foreach line [split [string trimright [read $source]] \n] {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
      set dropping 1
    }
    if {!$dropping} {
      puts $target $line
    }
    if {[string index $line end] ne "\\"} {
      set dropping 0
    }
  }
  close $source
  close $target
  file delete $written
  puts "views: $dropped driver lines left out of the $mode constraints"

} else {
  set mode $::env(VIEW_MODE)

  # Write and read this corner's parasitics
  # The platform's extraction rules hold one model, so both corners get the same wires.
  set corner [lindex $corners 0]
  set kit [dict get {slow SS fast FF} $corner]
  set spef $views/$::env(TOP)_$kit.spef
  if {$mode eq "func"} {
    puts "views: extracting the routed block for $kit"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef

  # Write this corner's timing model
  puts "views: writing the $kit timing model of $mode"
  write_timing_model -corner $corner -library_name $::env(TOP)_${mode}_$kit \
    $views/$::env(TOP)_${mode}_$kit.lib
}
