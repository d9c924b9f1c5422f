# Leaf reach

# Return the net at the head of a clock net's branch: the first net up the
# tree that a buffer does not drive, such as a clock gate's output
proc branch_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Move each register that hangs more than reach microns from its leaf
# buffer onto the nearest leaf buffer of the same branch, or else onto a
# copy of its leaf buffer placed among those registers. The tree builder
# leaves a few registers on clusters far away, and their long wires break
# the clock-pin slew limit.
proc pull_far_registers {reach limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lassign [$driver getAvgXY] found x y
      dict set leaves [$net getName] [list [[branch_root $net] getName] $x $y $registers]
    }
  }

  set moved 0
  set stranded {}
  dict for {name entry} $leaves {
    lassign $entry root x y
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {[microns $distance] <= $reach} {
        continue
      }
      set best ""
      set best_distance $distance
      dict for {other candidate} $leaves {
        lassign $candidate other_root other_x other_y count
        if {$other_root ne $root || $count >= $limit} {
          continue
        }
        set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq "" || [microns $best_distance] > $reach} {
        dict lappend stranded $name $iterm
        continue
      }
      $iterm disconnect
      $iterm connect [$block findNet $best]
      dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
      puts [format "leaves: %s moved from %s to %s, %.1f um to %.1f um" [[$iterm getInst] getName] $name $best \
        [microns $distance] [microns $best_distance]]
      incr moved
    }
  }

  # Give each group of far registers within reach of one another a copy
  # of the leaf buffer, fed from the same net and placed among them
  set copies 0
  dict for {name iterms} $stranded {
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    foreach group [group_within_reach $iterms $reach] {
      set buffer [copy_leaf_buffer $driver $group leaf_clkbuf_[incr ::leaf_copies]]
      puts "leaves: [llength $group] registers of $name moved to [$buffer getName], a copy of [$driver getName]"
      incr copies
    }
  }
  puts "leaves: moved $moved registers to other leaves, $copies leaf buffers copied"
  return $copies
}

# Gather pins into groups that lie within reach microns of their group's
# first pin
proc group_within_reach {iterms reach} {
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_x first_y
      if {[microns [expr {abs($x - $first_x) + abs($y - $first_y)}]] <= $reach} {
        lset groups $index [concat [lindex $groups $index] [list [list $x $y $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [list $x $y $iterm]]
    }
  }
  return [lmap group $groups {lmap member $group {lindex $member 2}}]
}

# Place a clock buffer of a master at the centre of some pins, fed from
# a net, and drive a new net from it. Returns the buffer.
proc centred_clock_buffer {master input iterms name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Move clock pins from a leaf buffer onto a new copy of it, fed from the
# leaf's own input net and placed at the pins' centre, and return the copy
proc copy_leaf_buffer {driver iterms name} {
  set buffer [centred_clock_buffer [$driver getMaster] [[$driver findITerm A] getNet] $iterms $name]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

# Split off the register clock pins of each leaf whose slew on the
# routed wires is over limit (in the library's time unit) onto copies of
# the leaf buffer placed among them. A leaf whose every register is slow
# is left as it is and named. Returns the number of copies.
proc split_slow_leaves {limit reach prefix} {
  set block [ord::get_db_block]
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    set slow {}
    foreach iterm [$net getITerms] {
      if {![string match {*DF*} [[[$iterm getInst] getMaster] getName]] || ![$iterm isInputSignal]} {
        continue
      }
      incr registers
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $limit} {
        lappend slow $iterm
      }
    }
    if {![llength $slow]} {
      continue
    }
    if {[llength $slow] == $registers} {
      puts "leaves: all $registers registers of [$net getName] over the clock slew limit, not split"
      continue
    }
    foreach group [group_within_reach $slow $reach] {
      set buffer [copy_leaf_buffer [$driver getInst] $group ${prefix}_[incr copies]]
      puts "leaves: [llength $group] registers of [$net getName] over the clock slew limit moved to [$buffer getName]"
    }
  }
  return $copies
}
