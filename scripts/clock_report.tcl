# Elblag-VTX clock arrival at the port registers
# Run by make clock_report on the routed database. Fails when a port register's clock arrives
# more than the allowed gap from the mean arrival over all clk registers, at either corner.

set start_db $::env(RESULTS_DIR)/route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Time on the extracted wires
# The timer sees an extraction only through a SPEF file, so a scratch copy is written and read.
# Without it the arrivals carry no wire delay at all.
set scratch $results/clock_report.spef
write_spef $scratch
read_spef $scratch
file delete $scratch
set block [ord::get_db_block]
set allowed_gap 30.0

# Find the registers that a port reaches through buffers and inverters alone
proc port_registers {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set todo [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $todo]} {incr depth} {
      set next {}
      foreach net $todo {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(SDF|DFF)} $master]} {
            if {[[$iterm getMTerm] getName] in {D QN Q}} {
              lappend found [string map {\\ {}} [$inst getName]]
            }
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach other [$inst getITerms] {
              if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set todo $next
    }
  }
  return [lsort -unique $found]
}

# Read the clock arrival at every clk register
# The late arrival is the slow corner's and the early one the fast corner's.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  set name [get_full_name [$pin instance]]
  dict set arrivals $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
if {[dict size $arrivals] == 0} {
  puts "clock_report: FAIL  no clk register found"
  exit 1
}
set late_sum 0.0
set early_sum 0.0
dict for {name pair} $arrivals {
  set late_sum [expr {$late_sum + [lindex $pair 0]}]
  set early_sum [expr {$early_sum + [lindex $pair 1]}]
}
set count [dict size $arrivals]
set late_mean [expr {$late_sum / $count}]
set early_mean [expr {$early_sum / $count}]
puts [format "clock_report: %d clk registers, mean arrival %.1f ps slow, %.1f ps fast" $count $late_mean $early_mean]

# Hold each edge's port registers to the mean
set failures 0
foreach {edge pattern} {west vid* east mac_*} {
  set registers [port_registers $pattern]
  if {[llength $registers] == 0} {
    puts "clock_report: FAIL  no port register found for $pattern"
    incr failures
    continue
  }
  set late_gap 0.0
  set early_gap 0.0
  set late_range {}
  foreach name $registers {
    if {![dict exists $arrivals $name]} {
      puts "clock_report: FAIL  port register $name has no clk arrival"
      incr failures
      continue
    }
    lassign [dict get $arrivals $name] late early
    set late_gap [expr {max($late_gap, abs($late - $late_mean))}]
    set early_gap [expr {max($early_gap, abs($early - $early_mean))}]
    lappend late_range $late
  }
  set late_range [lsort -real $late_range]
  set status [expr {$late_gap <= $allowed_gap && $early_gap <= $allowed_gap ? "ok  " : "FAIL"}]
  if {$status eq "FAIL"} { incr failures }
  puts [format "clock_report: %s  %s edge, %d registers: insertion %.1f to %.1f ps slow, off the mean by up to %.1f ps slow and %.1f ps fast (allowed %.0f)" \
    $status $edge [llength $registers] [lindex $late_range 0] [lindex $late_range end] $late_gap $early_gap $allowed_gap]
}
exit [expr {$failures > 0}]
