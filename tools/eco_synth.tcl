# Elblag-VTX synthesis for an ECO

# Run the block's own script with three additions, by wrapping its synthesize command:
# write the build's choices (SYNTH_CHOICES), build like an earlier run's choices (SYNTH_LIKE),
# and keep clock gates off the ECO's new registers (SYNTH_UNGATED), so that the release's
# gates keep the registers they have.
rename synthesize synthesize_block
proc synthesize {args} {
  set like {}
  if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
  }
  if {[info exists ::env(SYNTH_UNGATED)] && $::env(SYNTH_UNGATED) ne ""} {
    set_clock_gating -except $::env(SYNTH_UNGATED)
  }
  synthesize_block {*}$args {*}$like
  if {[info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne ""} {
    report_choices > $::env(SYNTH_CHOICES)
  }
}
source [file join [file dirname [info script]] synth.tcl]
