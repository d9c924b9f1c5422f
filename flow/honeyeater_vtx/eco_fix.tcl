# Top's own last fixes, sourced by flow/lib/eco_fix.tcl (in both of its
# runs) where setup lies under its target, with every placed cell locked, ahead of its
# slew and hold repair

# The ECO stage's procedures for the gate step below
source flow/honeyeater_vtx/read_eco_procs.tcl
read_eco_procs {delay_late_gates}
# The ECO stage's buffers hold the names gate_clkbuf_N; these take
# fix_gate_clkbuf_N in the last fixes and refix_gate_clkbuf_N in their
# second run
proc delay_late_gates [info args delay_late_gates] \
  [string map [list gate_clkbuf_ [string map {eco_ ""} $fix_stage]_gate_clkbuf_] [info body delay_late_gates]]

# Hold buffers that a path under the setup target no longer needs are
# taken out. Hold repair at earlier stages timed the ports against
# reference registers and clock trees that later stages moved, and on the
# twelfth pass's top the path from trk0_tdata[60] to
# g_link[0].u_link_rx.main_data[60] ran through 13 of them (about 380 ps
# at SS) and missed setup by 0.46 ps. A hold buffer on the worst path to
# an endpoint under the setup target goes where, at each corner, the hold
# slack through its output less the buffer's delay at that corner keeps
# the hold margin; each round takes at most one a path, the one with the
# most hold to spare, and reads the timing that the last one left.
#
# The delay at the fast corner is the earliest arrivals' difference,
# and at the slow corner the latest arrivals' (the late-derated delay,
# more than the early one that hold sees). Taking the slow delay from the
# fast corner's hold slack kept every buffer on the fourteenth pass's
# top: through hold11818 on the path from trk3_tvalid to
# g_link[3].u_link_rx.main_data[35], sign-off read hold +35.1 ps at FF
# and +100.1 ps at SS, against the buffer's 11.6 ps at FF and 24.9 ps at
# SS, and the path missed setup at SS by 0.9 ps.
proc buffer_delay {inst side} {
  set name [get_full_name $inst]
  set delay 0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property [get_pins $name/Y] arrival_${side}_$edge] -
      [get_property [get_pins $name/A] arrival_${side}_$edge])}]
  }
  return $delay
}
# Hold slack in ps at one corner of the worst path through a pin, or ""
# where no hold path runs through it
proc corner_hold_slack {pin corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay min -through $pin -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# Hold to spare after taking a buffer out: the least over the corners of
# its output's hold slack less its delay, less the margin; "" where a
# corner gives no hold path
proc hold_spare {pin inst hold_margin} {
  set spare ""
  foreach corner $::loaded_corners {
    set slack [corner_hold_slack $pin $corner]
    if {$slack eq ""} {
      return ""
    }
    set side [expr {$corner eq "fast" ? "min" : "max"}]
    set left [expr {$slack - [buffer_delay $inst $side] - $hold_margin}]
    if {$spare eq "" || $left < $spare} {
      set spare $left
    }
  }
  return $spare
}
proc remove_hold_buffer {db_inst} {
  set input [[$db_inst findITerm A] getNet]
  set output [[$db_inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $db_inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $db_inst
  odb::dbNet_destroy $output
}
proc trim_hold_buffers {setup_target hold_margin rounds} {
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The paths' pins are read out first: a hold query reallocates the
    # timer's paths, and a path read after one stopped the session
    set found {}
    foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_target] {
      set names {}
      foreach pin [[$end path] pins] {
        lappend names [get_full_name $pin]
      }
      lappend found [list [get_full_name [$end pin]] [$end slack] $names]
    }
    set chosen {}
    foreach entry $found {
      lassign $entry endpoint slack names
      set best ""
      set best_spare 0
      foreach name $names {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set db_inst [sta::sta_to_db_inst $inst]
        if {![string match hold* [$db_inst getName]] || ![string match BUF* [[$db_inst getMaster] getName]] ||
            [[[$db_inst findITerm Y] getNet] getBTermCount] > 0} {
          continue
        }
        set spare [hold_spare $pin $inst $hold_margin]
        if {$spare ne "" && $spare >= 0 && ($best eq "" || $spare > $best_spare)} {
          set best $db_inst
          set best_spare $spare
        }
      }
      if {$best ne ""} {
        dict set chosen [$best getName] [list $best $endpoint $slack $best_spare]
      }
    }
    if {![dict size $chosen]} {
      break
    }
    dict for {name entry} $chosen {
      lassign $entry db_inst endpoint slack spare
      puts [format "eco: took %s out of the path to %s (setup %.1f ps), %.1f ps of hold to spare" \
        $name $endpoint [expr {$slack * 1e12}] $spare]
      remove_hold_buffer $db_inst
      incr removed
    }
  }
  puts [format "eco: took out %d hold buffers, setup now %.1f ps, hold %.1f ps" $removed \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
trim_hold_buffers $fix_setup_target 10 8

# Clock gates whose enable still misses setup are then clocked later by
# the ECO stage's step. On the twelfth pass's top the threshold swaps
# left two of link 0's track-FIFO gates at -0.87 and -0.15 ps, gates
# that the ECO stage had found above its margin.
delay_late_gates $balance_buffer $balance_step 10 8
