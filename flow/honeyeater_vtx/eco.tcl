# Top's own ECO steps, sourced by flow/lib/eco.tcl on the routed top
# before its setup repair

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
