# Routes in sessions of their own

# Where a stage keeps most wires and the router stops on a pin without
# an access point (DRT-1231), route_eco takes that pin's net's wires off
# and routes again in the same session. Each such second route stalled:
# 1,509 violations from its sixth round on (sixth pass), 551 (seventh
# pass's trial) and 303 from its fifth round to its 64th (tenth pass's
# last fixes stage), while the first route of that last stage had reached
# the 90% mark of its first round at 303 violations, about as many as the
# ninth pass's first round (219), which went on to 0.

# The database that a new session of the stage routes from, or none in
# the stage's first session
proc resume_database {} {
  if {[info exists ::env(ECO_RESUME)]} {
    return $::env(ECO_RESUME)
  }
  return ""
}

# Load a routed stage's database, or in a new session of this stage the
# database that its first session wrote, as load_routed_stage loads a
# stage, on the extraction of spef_stage, with the scan ports' hold timed
# and the routing layers set. Returns the database routed from in a new
# session, or "" in the first.
proc load_resumable_stage {stage spef_stage} {
  set ::clock_tree_built 1
  set ::loaded_corners {slow fast}
  read_views $::loaded_corners
  set resume [resume_database]
  read_db [expr {$resume eq "" ? [file join $::build_dir $stage.odb] : $resume}]
  set_wire_parasitics
  read_stage_spef $spef_stage
  read_constraints func
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  set ::sta_gated_clock_checks_enabled 1
  set ::sta_recovery_removal_checks_enabled 1
  apply_dont_use
  set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
  time_scan_port_hold
  return $resume
}

# Copy a stage's database and extraction to the next stage's names, each
# copy dated now: a copy keeps its source's date, older than the next
# stage's stamp, and make then ran that stage again on every call (the
# sixth pass's clean engine)
proc keep_stage_files {pairs} {
  foreach {source target} $pairs {
    file copy -force $source $target
    file mtime $target [clock seconds]
  }
}

# Write the database and route it in new sessions of the stage's script,
# each ending with status 3 when the router stops on a pin without an
# access point; end this session with the last one's status
proc route_in_new_sessions {stage script} {
  set resume [file join $::build_dir ${stage}_resume.odb]
  write_db $resume
  set ::env(ECO_RESUME) $resume

  # Start the binary that make named for the stage
  set openroad openroad
  if {[info exists ::env(OPENROAD)]} {
    set openroad $::env(OPENROAD)
  }
  for {set session 1} {$session <= 3} {incr session} {
    puts "$stage: routing in new session $session from $resume"
    set log [file join $::build_dir ${stage}_route$session.log]
    set status 0
    if {[catch {exec $openroad -no_init -exit -log $log $script >@ stdout 2>@ stderr}]} {
      set status 1
      if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
        set status [lindex $::errorCode 2]
      }
    }
    if {$status != 3} {
      file delete $resume
      exit $status
    }
  }
  puts "$stage: the router stopped on pins without access points in three sessions"
  exit 1
}

# Route once; where the router stops on a pin without an access point,
# take that pin's net's wires off, write the database back and end the
# session with status 3
proc route_session {report resume} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ ""} $pin]]
  }
  if {$iterm eq "NULL" || ![take_wires_off_pin_net $iterm]} {
    error $message
  }
  write_db $resume
  exit 3
}

# Route the changed nets and the signal nets of the cells beside the
# changed ones, every other net keeping its wires, in new sessions of the
# stage's script, so that a route stopped on a pin without an access
# point starts again in a session of its own
proc route_changed_nets {stage script} {
  take_wires_off changed
  global_route -end_incremental -congestion_report_file [file join $::report_dir ${stage}_congestion.rpt]
  route_in_new_sessions $stage $script
}

# In a new session of the stage: route, save the stage, extract the new
# wires into every loaded corner and report on them
proc finish_routed_stage {stage resume} {
  route_session [file join $::report_dir ${stage}_drc.rpt] $resume
  save_stage $stage
  annotate_routed $stage
  report_stage $stage
}
