# Top's own ECO steps, sourced by flow/lib/eco.tcl on the routed top
# before its setup repair

source flow/honeyeater_vtx/procs.tcl

# Port registers are brought back within eco_port_band ps of the mean
# clock arrival of all the clock's registers on the extracted wires, at
# each loaded corner, since the routed wires move them from the tree
# stage's placement estimates, and by unlike amounts at SS and FF:
# - a late port register whose clock path holds one of the tree stage's
#   delay buffers loses the lowest of them, where no register below it
#   then falls more than the band before the mean; one with none has its
#   leaf fed from the net above the leaf's parent, once, as the tree
#   stage does;
# - an early port register's branch takes one buffer a round at the
#   highest point of the tree below which every register is at least
#   half the band before the mean at every corner, while every register
#   below it stays within the band after the mean less a buffer's step.
set eco_port_band 40.0
set eco_port_step 30.0
set port_feed_leaves 8

# Every register's arrival in ps at each loaded corner, midway between
# early and late, on the annotated wires: {clock {instance {corner ps}}}
proc corner_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      dict for {corner seconds} $corners {
        dict set arrivals $clock $name $corner [expr {$seconds * 1e12}]
      }
    }
  }
  return $arrivals
}

# Each register's distance from its clock's mean at each corner, in ps:
# {clock {instance {low high}}}, the least and the greatest over corners
proc mean_offsets {arrivals} {
  set offsets {}
  dict for {clock registers} $arrivals {
    set sums {}
    dict for {name corners} $registers {
      dict for {corner time} $corners {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
      }
    }
    set count [dict size $registers]
    dict for {name corners} $registers {
      set values {}
      dict for {corner time} $corners {
        lappend values [expr {$time - [dict get $sums $corner] / $count}]
      }
      dict set offsets $clock $name [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $offsets
}

# The least low and greatest high offsets of the registers below a tree
# node, and the least low of its port registers: {low high port_low}
proc branch_offsets {inst clock offsets ports} {
  set low 1e9
  set high -1e9
  set port_low 1e9
  foreach name [registers_below $inst] {
    if {![dict exists $offsets $clock $name]} {
      continue
    }
    lassign [dict get $offsets $clock $name] first last
    set low [expr {min($low, $first)}]
    set high [expr {max($high, $last)}]
    if {[dict exists $ports $name]} {
      set port_low [expr {min($port_low, $first)}]
    }
  }
  return [list $low $high $port_low]
}

# A buffer's delay in ps, the larger of rise and fall at the loaded
# corners
proc clock_buffer_delay {inst} {
  set name [$inst getName]
  set delay 0
  foreach edge {rise fall} {
    set delay [expr {max($delay, ([get_property [get_pins $name/Y] arrival_max_$edge] -
      [get_property [get_pins $name/A] arrival_max_$edge]))}]
  }
  return $delay
}

# Take a buffer out of the tree: its loads move to its input's net
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  extracted_net_changed $input
  extracted_net_changed $output
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Note a net whose extracted wires no longer hold; the nets that the
# steps here make have no extraction
set port_balance_nets {}
proc extracted_net_changed {net} {
  if {![dict exists $::port_balance_nets [$net getName]]} {
    lappend ::eco_changed_nets [$net getName]
  }
}

# Put a buffer at a tree node's clock input, made in the database
proc add_clock_buffer {inst master name} {
  set pin [clock_input $inst]
  set parent [$pin getNet]
  extracted_net_changed $parent
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  dict set ::port_balance_nets [$net getName] 1
  [$buffer findITerm A] connect $parent
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

proc balance_port_registers {band step buffer rounds} {
  global below
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set port_regs [port_registers]
  set removed 0
  set added 0
  set fed {}
  set fed_copies 0
  for {set round 0} {$round < $rounds} {incr round} {
    array unset below
    set offsets [mean_offsets [corner_arrivals]]
    report_port_offsets $port_regs $offsets "round $round"
    set changes 0
    dict for {clock names} $port_regs {
      set ports {}
      foreach name $names {
        dict set ports $name 1
      }
      set heads {}
      set cut {}
      set feeds {}
      foreach name $names {
        lassign [dict get $offsets $clock $name] low high
        set pin [[$block findInst $name] findITerm CLK]
        if {$high > $band} {
          # The lowest of the tree stage's delay buffers on its clock path
          set node [clock_parent $pin]
          set found ""
          while {$node ne ""} {
            if {[string match port_clkbuf* [$node getName]]} {
              set found $node
              break
            }
            set node [clock_parent [clock_input $node]]
          }
          if {$found eq ""} {
            set pair [leaf_and_parent $name]
            if {$pair eq "" || [dict exists $fed [lindex $pair 1]]} {
              puts [format "eco: %s %.1f ps after the mean is left: %s" $name $high \
                [expr {$pair eq "" ? "its leaf or the leaf's parent is not a buffer" : "its leaf was fed from above once"}]]
            } else {
              dict set feeds {*}$pair 1
            }
            continue
          }
          if {[dict exists $cut [$found getName]]} {
            continue
          }
          lassign [branch_offsets $found $clock $offsets $ports] branch_low
          if {$branch_low - [clock_buffer_delay $found] < -$band} {
            puts [format "eco: %s %.1f ps after the mean keeps %s: a register below it is %.1f ps before the mean" \
              $name $high [$found getName] [expr {-$branch_low}]]
            continue
          }
          dict set cut [$found getName] 1
        } elseif {$low < -$band} {
          set head ""
          set node [clock_parent $pin]
          while {$node ne "" && [lindex [branch_offsets $node $clock $offsets $ports] 1] < -$band / 2} {
            set head $node
            set node [clock_parent [clock_input $node]]
          }
          if {$head eq ""} {
            puts [format "eco: %s %.1f ps before the mean shares its leaf with a register that is not early, left" $name [expr {-$low}]]
            continue
          }
          dict set heads [$head getName] 1
        }
      }
      foreach name [dict keys $cut] {
        puts "eco: $clock delay buffer $name taken out"
        remove_clock_buffer [$block findInst $name]
        incr removed
        incr changes
      }
      if {[dict size $feeds]} {
        set before $::port_leaf_feeds
        foreach net [feed_leaves_from_above $feeds $::port_feed_leaves eco_port_leafbuf eco] {
          extracted_net_changed [$block findNet $net]
        }
        for {set index [expr {$before + 1}]} {$index <= $::port_leaf_feeds} {incr index} {
          dict set ::port_balance_nets eco_port_leafbuf_${index}_net 1
        }
        dict for {parent leaves} $feeds {
          foreach leaf [dict keys $leaves] {
            dict set fed $leaf 1
          }
        }
        incr fed_copies [expr {$::port_leaf_feeds - $before}]
        incr changes
      }
      foreach name [dict keys $heads] {
        set inst [$block findInst $name]
        lassign [branch_offsets $inst $clock $offsets $ports] low high port_low
        if {$high + $step > $band} {
          puts [format "eco: %s branch %s keeps its arrival: a register below it is %.1f ps after the mean" $clock $name $high]
          continue
        }
        add_clock_buffer $inst $master port_delay_[incr added]
        puts [format "eco: %s branch %s (%d registers) from %.1f to %.1f ps off the mean, delayed by a buffer" \
          $clock $name [llength [registers_below $inst]] $port_low $high]
        incr changes
      }
    }
    if {!$changes} {
      break
    }
    set ::eco_changed_nets [lsort -unique $::eco_changed_nets]
    annotate_changed_nets
  }
  array unset below
  report_port_offsets $port_regs [mean_offsets [corner_arrivals]] \
    "after $removed delay buffers out, $fed_copies leaf feeds and $added delay buffers in"
  return [expr {$removed + $fed_copies + $added}]
}

# Print the port registers' spread about the mean at the loaded corners
proc report_port_offsets {port_regs offsets label} {
  dict for {clock names} $port_regs {
    set ranked [lsort -real -index 1 [lmap name $names {list $name {*}[dict get $offsets $clock $name]}]]
    set low [lindex $ranked 0 1]
    set high [tcl::mathfunc::max {*}[lmap entry $ranked {lindex $entry 2}]]
    puts [format "eco: %s, %s port registers from %.1f to %.1f ps off the mean at the loaded corners (%d)" $label $clock $low $high [llength $names]]
  }
}
balance_port_registers $eco_port_band $eco_port_step $balance_buffer 3


# Clock gates whose enable misses setup are clocked later. The tree
# builder sets a gate's clock pin early by the depth of the tree below
# it, so that the gate's enable, launched by registers at the full
# latency, loses that depth of its period: on the eleventh pass's top at
# global route, u_router.g_pending[3]'s output gate was clocked about
# 240 ps before the register that starts its enable, and link 0's
# track-FIFO gates about 300 ps before theirs (setup -81.3 and -54.5 ps),
# while the registers behind those gates start paths with 580 to 690 ps
# to spare. A chain of buffers at the gate's clock pin moves the gate and
# its registers together. Gates with a port register below them keep
# their arrival, since sign-off holds port registers near the mean clock
# arrival.

# Registers below a clock gate, through the buffers of its tree, as
# database instances. The tree's dummy loads, inverters with no output
# net, are left out.
proc gate_registers {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![string match *INV* $master] || [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Why a gate keeps its arrival: a cell below it other than a register,
# or a data path from a port to one of its registers or from one of them
# to a port; "" if none
proc gate_kept_reason {registers} {
  set inputs {}
  foreach inst $registers {
    if {![string match *DF* [[$inst getMaster] getName]]} {
      return "[$inst getName] ([[$inst getMaster] getName]) lies below it"
    }
    lappend inputs {*}[get_pins -quiet [get_full_name [get_cells [$inst getName]]]/D]
  }
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[string first / [get_full_name $start]] < 0} {
      return "port [get_full_name $start] reaches a register below it"
    }
  }
  foreach end [get_fanout -from [register_outputs $registers] -flat -endpoints_only] {
    if {[string first / [get_full_name $end]] < 0} {
      return "a register below it reaches port [get_full_name $end]"
    }
  }
  return ""
}

# Data outputs of registers
proc register_outputs {registers} {
  set outputs {}
  foreach inst $registers {
    foreach name {Q QN} {
      lappend outputs {*}[get_pins -quiet [get_full_name [get_cells [$inst getName]]]/$name]
    }
  }
  return $outputs
}

# Least setup slack of the paths that registers start, in ps
proc register_room {registers} {
  set room 1e9
  foreach pin [register_outputs $registers] {
    set room [expr {min($room, [get_property $pin slack_max])}]
  }
  return $room
}

# Add one buffer a round at the clock pin of each gate whose enable is
# under the margin, while the paths that its registers start keep twice
# the margin beyond the buffer's step, up to a number of buffers a gate.
# Each round reads the timing that the last one left.
proc delay_late_gates {buffer step margin most} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set counts {}
  set kept {}
  set added 0
  for {set round 0} {$round < $most} {incr round} {
    set round_added 0
    foreach gate $gates {
      set name [$gate getName]
      set enable [get_pins [get_full_name [get_cells $name]]/ENA]
      set slack [expr {[get_property $enable slack_max]}]
      if {$slack >= $margin || [dict exists $kept $name]} {
        continue
      }
      set registers [gate_registers $gate]
      if {![dict exists $counts $name]} {
        set reason [gate_kept_reason $registers]
        if {$reason ne ""} {
          dict set kept $name 1
          puts [format "eco: %s setup %.1f ps keeps its arrival: %s" $name $slack $reason]
          continue
        }
      }
      set room [register_room $registers]
      if {$room < 2 * $margin + $step} {
        dict set kept $name 1
        puts [format "eco: %s setup %.1f ps, the paths that its registers start have %.1f ps" $name $slack $room]
        continue
      }
      # The net that fed the gate is in the extraction; the buffers'
      # own nets are new
      if {![dict exists $counts $name]} {
        lappend ::eco_changed_nets [[[$gate findITerm CLK] getNet] getName]
      }
      # Made in the database, where insert_buffer's own legalizing
      # stopped with a floating-point exception in a trial on the
      # global-routed top; the legalizing step of the ECO places it
      set clock_pin [$gate findITerm CLK]
      set parent [$clock_pin getNet]
      set buffer_name gate_clkbuf_[incr added]
      set inst [odb::dbInst_create $block $master $buffer_name]
      set net [odb::dbNet_create $block ${buffer_name}_net]
      $net setSigType CLOCK
      [$inst findITerm A] connect $parent
      $clock_pin disconnect
      $clock_pin connect $net
      [$inst findITerm Y] connect $net
      $inst setLocation {*}[$gate getLocation]
      $inst setPlacementStatus PLACED
      dict incr counts $name
      incr round_added
    }
    if {!$round_added} {
      break
    }
  }
  dict for {name count} $counts {
    set enable [get_pins [get_full_name [get_cells $name]]/ENA]
    puts [format "eco: %s clocked later by %d buffers, setup now %.1f ps" $name $count \
      [expr {[get_property $enable slack_max]}]]
  }
  puts "eco: $added clock buffers at [dict size $counts] clock gates"
  return $added
}
if {[delay_late_gates $balance_buffer $balance_step 10 8]} {
  set ::eco_changed_nets [lsort -unique $::eco_changed_nets]
  annotate_changed_nets
}
