# Read the top's ECO stage procedures (flow/honeyeater_vtx/eco.tcl) from
# that file alone, without its steps, for the stages after it that take
# up its procedures (the clock fixes and the last fixes). The file's
# commands other than proc definitions are skipped; a named procedure
# that the file does not define stops the session.
proc read_eco_procs {names} {
  set path [file join flow honeyeater_vtx eco.tcl]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set command ""
  set defined {}
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {[regexp {^proc\s+(\S+)} $command -> name]} {
        uplevel #0 $command
        lappend defined $name
      }
      set command ""
    }
  }
  foreach name $names {
    if {$name ni $defined} {
      error "read_eco_procs: $path defines no $name among its [llength $defined] procedures"
    }
  }
}
