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
