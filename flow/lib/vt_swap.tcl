# Threshold swaps on the routed database

source flow/lib/common.tcl
source flow/lib/eco_procs.tcl
load_routed_stage eco_hold
set block [ord::get_db_block]

# Time the routed wires on the last hold repair's extraction of this
# same database, which the loading above read. An extraction here would
# drop the router's patches from the database that this stage saves, and
# the GDS then lacked six M2 patches that the final database held.
proc read_routed {} {
  read_stage_spef eco_hold
}
# Keep the scan ports' hold that the last hold repair timed
time_scan_port_hold
report_stage vt_swap_start

# The same cell in the fastest flavour, or nothing. The flavours of a
# cell differ only in their implant layers, so a swap keeps every wire.
proc fastest_flavour {master} {
  set fast [lindex $::vt_flavours end]
  foreach {vt suffix} $::vt_flavours {
    if {[string match "*_ASAP7_75t_$suffix" $master] && $suffix ne $fast} {
      set name [string range $master 0 end-[string length $suffix]]$fast
      set cell [get_lib_cells -quiet */$name]
      if {[llength $cell]} {
        return [lindex $cell 0]
      }
    }
  }
  return ""
}

# Whether a cell drives a clock net. A path's pins run from the clock
# source, and a faster clock buffer moves every register below it.
proc drives_clock {db_inst} {
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swap the logic on the worst path to each endpoint under slack_max on one
# side (max for setup, min for hold) to the cell that pick names, then
# take back each swap whose cell now starts a miss on the other side,
# round by round until a round keeps nothing. Returns the swaps kept.
proc swap_rounds {path_delay slack_max pick rounds label} {
  set guard [expr {$path_delay eq "max" ? "slack_min" : "slack_max"}]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set candidates {}
    foreach end [find_timing_paths -path_delay $path_delay -group_path_count 500 -endpoint_path_count 1 -slack_max $slack_max] {
      foreach pin [[$end path] pins] {
        if {[string first / [get_full_name $pin]] >= 0} {
          set inst [$pin instance]
          dict set candidates [get_full_name $inst] $inst
        }
      }
    }
    set changed {}
    dict for {name inst} $candidates {
      set db_inst [sta::sta_to_db_inst $inst]
      set master [[$db_inst getMaster] getName]
      set swap [$pick $master]
      if {$swap ne "" && ![string match {*DF*} $master] && ![string match ICG* $master] && ![drives_clock $db_inst]} {
        replace_cell $inst $swap
        lappend changed [list $inst $master]
      }
    }
    if {![llength $changed]} {
      break
    }
    # Read the extracted wires again, since a swap makes the timer
    # estimate the swapped cell's nets afresh although their wires stay
    read_routed
    set kept 0
    foreach entry $changed {
      lassign $entry inst master
      set worst 1e9
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin $guard])}]
      }
      if {$worst < 0} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
      } else {
        incr kept
      }
    }
    read_routed
    incr total $kept
    puts [format "vt_swap: %s %d kept %d of %d %s, setup %.1f ps, hold %.1f ps" [lindex $label 0] $round $kept \
      [llength $changed] [lindex $label 1] [sta::worst_slack -max] [sta::worst_slack -min]]
    if {!$kept} {
      break
    }
  }
  return $total
}

# Setup: the logic on failing paths to the fastest flavour, each swap
# that starts a hold miss taken back
set swapped [swap_rounds max 0 fastest_flavour 6 {round swaps}]
puts "vt_swap: $swapped cells on the fastest flavour"

# Hold: the logic on paths whose hold slack is under the margin one
# flavour slower (SLVT to LVT, LVT to RVT), each swap that starts a setup
# miss taken back. The margin covers what this stage's timing and
# sign-off's part on: on the clean run's engine this stage read +2.9 ps of
# hold at FF where sign-off read -1.5 ps on the same scan input path.
set hold_vt_margin 5
set slower_flavour {SL L L R}
proc slower_cell {master} {
  foreach {suffix slower} $::slower_flavour {
    if {[string match "*_ASAP7_75t_$suffix" $master]} {
      set cell [get_lib_cells -quiet */[string range $master 0 end-[string length $suffix]]$slower]
      if {[llength $cell]} {
        return [lindex $cell 0]
      }
    }
  }
  return ""
}
set slowed [swap_rounds min $hold_vt_margin slower_cell 3 {{hold round} {slower swaps}}]
puts "vt_swap: $slowed cells one flavour slower for hold"
report_stage vt_swap
save_stage vt_swap
