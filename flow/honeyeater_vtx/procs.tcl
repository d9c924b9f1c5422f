# The top's clock tree procedures, shared by its tree stage
# (flow/honeyeater_vtx/cts.tcl) and its ECO stage
# (flow/honeyeater_vtx/eco.tcl)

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

# Mean arrival in ps of all of a clock's registers, as sign-off counts it
proc clock_mean {arrivals clock} {
  set values [dict values [dict get $arrivals $clock]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Print the spread of each clock's port registers about the mean of all
# its registers
proc report_port_spread {registers arrivals label} {
  dict for {clock names} $registers {
    set mean [clock_mean $arrivals $clock]
    set values [lmap name $names {dict get $arrivals $clock $name}]
    set worst 0.0
    foreach value $values {
      set worst [expr {max($worst, abs($value - $mean))}]
    }
    puts [format "cts: %s, %s port registers from %.1f to %.1f ps, at most %.1f ps from the mean of all %d registers, %.1f ps (%d port registers)" \
      $label $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst \
      [dict size [dict get $arrivals $clock]] $mean [llength $values]]
    set ranked [lsort -real -index 1 [lmap name $names {list $name [dict get $arrivals $clock $name]}]]
    foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
      puts [format "cts:   %s at %.1f ps" {*}$entry]
    }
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

# Return a register's leaf buffer and the buffer above it, {parent leaf},
# or "" where either is not a buffer (a clock gate, the feed)
proc leaf_and_parent {name} {
  set leaf [clock_parent [[[ord::get_db_block] findInst $name] findITerm CLK]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    return ""
  }
  set parent [clock_parent [clock_input $leaf]]
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
    return ""
  }
  return [list [$parent getName] [$leaf getName]]
}

# Feed leaves from the net above their parent, {parent {leaf 1 ...}}, so
# that they skip the parent and its net: the leaves of one parent are
# split along the die into groups of at most most_leaves, and each group
# shares a copy of the parent, placed among its leaves; label starts
# each line of the report. Returns the nets
# whose loads changed, the parents' input nets and the leaves' former
# nets.
set port_leaf_feeds 0
proc feed_leaves_from_above {parents most_leaves prefix label} {
  global port_leaf_feeds below
  set block [ord::get_db_block]
  set touched {}
  dict for {parent_name leaves} $parents {
    set parent [$block findInst $parent_name]
    set input [[clock_input $parent] getNet]
    dict set touched [$input getName] 1
    dict set touched [[[$parent findITerm Y] getNet] getName] 1
    set placed {}
    foreach leaf_name [dict keys $leaves] {
      lappend placed [list $leaf_name {*}[[$block findInst $leaf_name] getLocation]]
    }
    set placed [lsort -integer -index 1 $placed]
    set groups [expr {int(ceil([llength $placed] / double($most_leaves)))}]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      set name ${prefix}_[incr port_leaf_feeds]
      set copy [odb::dbInst_create $block [$parent getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $net
      foreach entry $group {
        set pin [clock_input [$block findInst [lindex $entry 0]]]
        $pin disconnect
        $pin connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      puts [format "%s: %d late leaves of %s fed from %s by %s at (%.1f, %.1f) um" $label [llength $group] \
        $parent_name [$input getName] $name [microns $x] [microns $y]]
    }
  }
  array unset below
  return [dict keys $touched]
}
