# Port register balance on the top's tree

# Sign-off holds the registers on port paths within 5% of the period of
# their mean clock arrival. The tree builder balances every register of
# the top together from the feed's tap near the middle of the die, and the
# port registers lie at both ends of it: on the tenth pass's routed top,
# link 0's input registers at the west end arrived about 85 ps after the
# vertex stream's output registers at the east end. Each early port
# register's branch is delayed by buffers at the highest point of the
# tree below which every register is early, so that the registers around
# it move with it, until every port register of a clock arrives within
# port_band ps of the latest. Delaying the port registers' leaves alone
# put 208 ps of skew between the collector's read_in_flight and its
# output staging, and the global route read -107.8 ps there.
set port_band 40.0
set port_pad_limit 6

# Return the port registers of each clock: {clock {instance ...}}
proc port_registers {} {
  set skipped {clk pclk scan_en}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $skipped && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set names {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[string first / [get_full_name $pin]] >= 0} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] >= 0} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set relays [fed_registers]
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $names [get_full_name [$pin instance]]] && ![dict exists $relays $name]} {
        dict lappend found $clock $name
      }
    }
  }
  return $found
}

# Return every register's arrival in ps at the loaded corner, as
# sign-off reads it, midway between early and late: {clock {instance ps}}
proc register_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      dict set arrivals $clock $name [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  return $arrivals
}

# Print the spread of each clock's port registers
proc report_port_spread {registers arrivals label} {
  dict for {clock names} $registers {
    set values [lmap name $names {dict get $arrivals $clock $name}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    foreach value $values {
      set worst [expr {max($worst, abs($value - $mean))}]
    }
    puts [format "cts: %s, %s port registers from %.1f to %.1f ps, mean %.1f ps, at most %.1f ps from it (%d registers)" \
      $label $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $worst [llength $values]]
  }
}

# Return a tree buffer's or clock gate's clock input
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Return the registers below a tree buffer or clock gate
proc registers_below {inst} {
  global below
  set name [$inst getName]
  if {[info exists below($name)]} {
    return $below($name)
  }
  set found {}
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL"} {
    set below($name) {}
    return {}
  }
  foreach iterm [net_loads $net] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      lappend found {*}[registers_below $load]
    } elseif {[string match {*DF*} $master]} {
      lappend found [$load getName]
    }
  }
  set below($name) $found
  return $found
}

# Return the buffer or clock gate that drives a register's or a buffer's
# clock input, or "" at the clock port, the feed and its tap
proc clock_parent {iterm} {
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return ""
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  set driver [$output getInst]
  set master [[$driver getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} {
    return ""
  }
  if {[string match feed* [$driver getName]] || [string match relay* [$driver getName]]} {
    return ""
  }
  return $driver
}

# Return the latest arrival below a tree node, and its earliest port
# register: {latest earliest_port}
proc branch_span {inst clock arrivals ports} {
  set latest -1e9
  set earliest 1e9
  foreach name [registers_below $inst] {
    if {![dict exists $arrivals $clock $name]} {
      continue
    }
    set time [dict get $arrivals $clock $name]
    set latest [expr {max($latest, $time)}]
    if {[dict exists $ports $name]} {
      set earliest [expr {min($earliest, $time)}]
    }
  }
  return [list $latest $earliest]
}

set block [ord::get_db_block]
set port_regs [port_registers]
set arrivals [register_arrivals]
report_port_spread $port_regs $arrivals "as built"

# Find the branch heads: from each early port register, climb the tree
# while every register below stays early
set heads {}
set latest {}
dict for {clock names} $port_regs {
  set ports {}
  foreach name $names {
    dict set ports $name 1
  }
  dict set port_sets $clock $ports
  set port_latest [tcl::mathfunc::max {*}[lmap name $names {dict get $arrivals $clock $name}]]
  dict set latest $clock $port_latest
  set limit [expr {$port_latest - $port_band}]
  foreach name $names {
    if {[dict get $arrivals $clock $name] >= $limit} {
      continue
    }
    set head ""
    set node [clock_parent [[$block findInst $name] findITerm CLK]]
    while {$node ne "" && [lindex [branch_span $node $clock $arrivals $ports] 0] < $limit} {
      set head $node
      set node [clock_parent [clock_input $node]]
    }
    if {$head eq ""} {
      puts "cts: $name at [format %.1f [dict get $arrivals $clock $name]] ps shares its leaf with a late register, left as built"
      continue
    }
    dict set heads [$head getName] $clock
  }
}
puts "cts: [dict size $heads] early branches"

# Delay each early branch toward port_band ps below the latest port
# register as built, never past it. The first round counts a buffer at
# port_first_step ps, more than a buffer gives on a short net, and later
# rounds measure the step from the branch's own change.
set port_first_step 25.0
set port_pads 0
set pads_of {}
set previous {}
for {set round 0} {$round < 4} {incr round} {
  if {$round > 0} {
    set arrivals [register_arrivals]
  }
  set added 0
  dict for {head clock} $heads {
    set inst [$block findInst $head]
    lassign [branch_span $inst $clock $arrivals [dict get $port_sets $clock]] branch_latest earliest
    set behind [expr {[dict get $latest $clock] - $port_band - $earliest}]
    set step $port_first_step
    if {[dict exists $previous $head]} {
      lassign [dict get $previous $head] last_earliest last_count
      if {$last_count > 0 && $earliest - $last_earliest > 1.0} {
        set step [expr {($earliest - $last_earliest) / $last_count}]
      }
    }
    dict set previous $head [list $earliest 0]
    set total [expr {[dict exists $pads_of $head] ? [dict get $pads_of $head] : 0}]
    set room [expr {int(([dict get $latest $clock] - $branch_latest) / $step)}]
    set count [expr {$behind > 0 ? min(int(round($behind / $step)), $port_pad_limit - $total, $room) : 0}]
    if {$count < 1} {
      continue
    }
    set pin [clock_input $inst]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name port_clkbuf_[incr port_pads]
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $head/[[$pin getMTerm] getName]] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    }
    dict set pads_of $head [expr {$total + $count}]
    dict set previous $head [list $earliest $count]
    puts [format "cts: round %d, %s branch %s (%d registers) from %.1f to %.1f ps, %.1f ps early, %d buffers of %.1f ps" \
      $round $clock $head [llength [registers_below $inst]] $earliest $branch_latest $behind $count $step]
    incr added $count
  }
  if {!$added} {
    break
  }
}
report_port_spread $port_regs [register_arrivals] "after $port_pads delay buffers"
