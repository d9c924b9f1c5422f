# Port register balance on the top's tree

# Sign-off holds the registers on port paths within 5% of the period of
# their mean clock arrival. The tree builder balances every register of
# the top together from the feed's tap near the middle of the die, and the
# port registers lie at both ends of it: on the tenth pass's routed top,
# link 0's input registers at the west end arrived about 85 ps after the
# vertex stream's output registers at the east end. Each group of early
# port registers on one leaf is moved onto a copy of its leaf buffer and
# delayed by buffers there, until every port register of a clock arrives
# within port_band ps of the latest.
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

# Return each port register's arrival in ps at the loaded corner, as
# sign-off reads it, midway between early and late: {clock {instance ps}}
proc port_arrivals {registers} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {![dict exists $registers $clock]} {
      continue
    }
    set wanted {}
    foreach name [dict get $registers $clock] {
      dict set wanted $name 1
    }
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $wanted $name]} {
        dict set arrivals $clock $name [expr {[lindex [dict values $corners] 0] * 1e12}]
      }
    }
  }
  return $arrivals
}

# Print the spread of each clock's port registers
proc report_port_spread {arrivals label} {
  dict for {clock times} $arrivals {
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    foreach value $values {
      set worst [expr {max($worst, abs($value - $mean))}]
    }
    puts [format "cts: %s, %s port registers from %.1f to %.1f ps, mean %.1f ps, at most %.1f ps from it (%d registers)" \
      $label $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $worst [llength $values]]
  }
}

set port_regs [port_registers]
set arrivals [port_arrivals $port_regs]
report_port_spread $arrivals "as built"

# Group the port registers of each clock by their leaf buffer
set block [ord::get_db_block]
set port_leaves {}
dict for {clock times} $arrivals {
  dict for {name time} $times {
    set iterm [[$block findInst $name] findITerm CLK]
    set output [[$iterm getNet] getFirstOutput]
    if {$output eq "NULL"} {
      puts "cts: $name hangs on the clock port's net, left as built"
      continue
    }
    set driver [$output getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      puts "cts: $name hangs on [$driver getName] ([[$driver getMaster] getName]), left as built"
      continue
    }
    dict lappend port_leaves [$driver getName] $name
    dict set leaf_clock [$driver getName] $clock
  }
}
puts "cts: [dict size $port_leaves] port register leaves"

# Take each early leaf's port registers onto a copy of its buffer where
# the leaf also clocks other registers, so that the delay below reaches
# them alone
set latest {}
dict for {clock times} $arrivals {
  dict set latest $clock [tcl::mathfunc::max {*}[dict values $times]]
}
set port_leaf_copies 0
foreach leaf [dict keys $port_leaves] {
  set names [dict get $port_leaves $leaf]
  set clock [dict get $leaf_clock $leaf]
  set earliest [tcl::mathfunc::min {*}[lmap name $names {dict get $arrivals $clock $name}]]
  if {$earliest >= [dict get $latest $clock] - $port_band} {
    continue
  }
  set driver [$block findInst $leaf]
  set iterms [lmap name $names {[$block findInst $name] findITerm CLK}]
  if {[llength [net_loads [[$driver findITerm Y] getNet]]] > [llength $iterms]} {
    set driver [copy_leaf_buffer $driver $iterms port_leaf_[incr port_leaf_copies]]
    dict unset port_leaves $leaf
    dict set port_leaves [$driver getName] $names
    dict set leaf_clock [$driver getName] $clock
  }
}

# Delay each early leaf by buffers at its input, toward port_band ps
# below the latest port register as built, never past it. The first
# round counts a buffer at port_first_step ps, more than a buffer gives
# on a short leaf net, and later rounds measure the step from the leaf's
# own change.
set port_first_step 25.0
set port_pads 0
set pads_of {}
set previous {}
for {set round 0} {$round < 4} {incr round} {
  set arrivals [port_arrivals $port_regs]
  set added 0
  foreach leaf [dict keys $port_leaves] {
    set names [dict get $port_leaves $leaf]
    set clock [dict get $leaf_clock $leaf]
    set times [lmap name $names {dict get $arrivals $clock $name}]
    set earliest [tcl::mathfunc::min {*}$times]
    set leaf_latest [tcl::mathfunc::max {*}$times]
    set behind [expr {[dict get $latest $clock] - $port_band - $earliest}]
    set step $port_first_step
    if {[dict exists $previous $leaf]} {
      lassign [dict get $previous $leaf] last_earliest last_count
      if {$last_count > 0 && $earliest - $last_earliest > 1.0} {
        set step [expr {($earliest - $last_earliest) / $last_count}]
      }
    }
    dict set previous $leaf [list $earliest 0]
    set total [expr {[dict exists $pads_of $leaf] ? [dict get $pads_of $leaf] : 0}]
    set room [expr {int(([dict get $latest $clock] - $leaf_latest) / $step)}]
    set count [expr {$behind > 0 ? min(int(round($behind / $step)), $port_pad_limit - $total, $room) : 0}]
    if {$count < 1} {
      continue
    }
    lassign [[$block findInst $leaf] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name port_clkbuf_[incr port_pads]
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $leaf/A] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    }
    dict set pads_of $leaf [expr {$total + $count}]
    dict set previous $leaf [list $earliest $count]
    puts [format "cts: round %d, %s leaf %s from %.1f ps, %.1f ps early, %d buffers of %.1f ps" \
      $round $clock $leaf $earliest $behind $count $step]
    incr added $count
  }
  if {!$added} {
    break
  }
}
report_port_spread [port_arrivals $port_regs] "after $port_pads delay buffers on $port_leaf_copies split leaves"
