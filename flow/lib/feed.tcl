# Clock feed of hardened blocks

# Take the named clock pins of every instance of the given masters off
# their nets, so that the tree builder balances the registers alone.
# Returns {iterm net_name}.
proc detach_clock_pins {masters pins} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Place a clock buffer at a point in microns and drive a new net from it
proc feed_buffer {input x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name feed_clkbuf_[incr ::feed_buffers]
  set buffer [odb::dbInst_create $block [find_master $::feed_buffer_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Run a repeated wire from one point to another, across first and then
# along, with a buffer every spacing and one at the far end. Returns the
# net of that last buffer.
proc feed_wire {net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::feed_spacing)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set travel [expr {$length * $step / $steps}]
    set across [expr {min($travel, abs($y1 - $y0))}]
    set along [expr {$travel - $across}]
    set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
    set y [expr {$y0 + ($y1 >= $y0 ? $across : -$across)}]
    set net [feed_buffer $net $x $y]
  }
  return $net
}

# Split the pins by position into halves, and run a repeated wire of
# equal length from the centre of each half to the next split, so that
# every pin sees the same number of buffers and the same wire
proc feed_branch {net at iterms} {
  set sorted [lsort -command compare_x $iterms]
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    if {![llength $part]} {
      continue
    }
    if {[llength $part] == 1} {
      set iterm [lindex $part 0]
      lassign [$iterm getAvgXY] found x y
      $iterm connect [feed_wire $net $at [list [microns $x] [microns $y]]]
      continue
    }
    set centre [list [feed_centre $part] $::feed_y]
    feed_branch [feed_wire $net $at $centre] $centre $part
  }
}

# Order instance pins by x
proc compare_x {first second} {
  lassign [$first getAvgXY] found x1 y1
  lassign [$second getAvgXY] found x2 y2
  return [expr {$x1 < $x2 ? -1 : ($x1 > $x2 ? 1 : 0)}]
}

# Middle of the pins' span in x, in microns
proc feed_centre {iterms} {
  set xs {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs [microns $x]
  }
  return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}

# Mean latency in ps of a clock's registers at the first loaded corner,
# leaving out the relays on the blocks' feed
proc register_mean {clock} {
  estimate_parasitics -placement
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set relays [fed_registers]
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[dict exists $relays [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      continue
    }
    set sum [expr {$sum + [lindex [dict values $corners] 0]}]
    incr count
  }
  return [expr {$sum / $count * 1e12}]
}

# Registers clocked from the blocks' feed, below its first buffer and
# not behind the registers' tap, as a dict of instance names
proc fed_registers {} {
  set found {}
  set first [[ord::get_db_block] findInst feed_clkbuf_1]
  if {$first eq "NULL"} {
    return $found
  }
  set pending [list [[$first findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst getName] eq "feed_tap"} {
        continue
      }
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match {*DF*} $master]} {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}

# Input loads of a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Hang the registers' tree on the feed where the feed passes the tree's
# root, through a tap buffer, so that the registers, the relays and the
# blocks share the feed's first buffers and get common-path credit over
# them. The tree builder's own wire from the clock port to its root is
# taken out. Returns the padding points below the tap: {tree_loads
# feed_load}.
proc share_feed_trunk {tree_loads} {
  set block [ord::get_db_block]

  # Follow the tree builder's wire from the port down to the first split
  set trunk {}
  set roots $tree_loads
  while {[llength $roots] == 1} {
    set inst [[lindex $roots 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend trunk $inst
    set roots [net_loads [[$inst findITerm Y] getNet]]
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $roots {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set root_x [expr {$sum_x / [llength $roots]}]
  set root_y [expr {$sum_y / [llength $roots]}]

  # Choose the feed's last single-load net that starts west of the root
  set buffer [$block findInst feed_clkbuf_1]
  set split ""
  while {1} {
    set net [[$buffer findITerm Y] getNet]
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    lassign [[$buffer findITerm Y] getAvgXY] found x y
    if {$split eq "" || [microns $x] <= $root_x} {
      set split $net
    }
    set buffer [[lindex $loads 0] getInst]
  }
  if {$split eq ""} {
    error "feed: the feed has no single-load net to tap"
  }
  set feed_load [lindex [net_loads $split] 0]

  # Tap the feed and move the roots onto the tap
  set tap [odb::dbInst_create $block [find_master $::feed_buffer_cell] feed_tap]
  set tap_net [odb::dbNet_create $block feed_tap_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $split
  [$tap findITerm Y] connect $tap_net
  foreach iterm $roots {
    $iterm connect $tap_net
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $tap setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
  $tap setPlacementStatus PLACED

  # Take out the tree builder's wire
  foreach inst $trunk {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts [format "feed: registers' tree tapped from %s at %.1f, %.1f um, %d buffers of the tree's own wire taken out" \
    [$split getName] $root_x $root_y [llength $trunk]]
  return [list [list [$tap findITerm A]] $feed_load]
}

# Padding points of the match on a feed that the registers' tree taps:
# the tap, and the feed's load on the net that the tap's delay buffers
# hang on. Without a tap, the registers' tree and the feed both hang on
# the clock port's net. Returns {tree_loads feed_load}.
proc feed_match_loads {port_net} {
  set block [ord::get_db_block]
  set tap [$block findInst feed_tap]
  if {$tap eq "NULL"} {
    set feed_load [[$block findInst feed_clkbuf_1] findITerm A]
    set tree_loads {}
    foreach iterm [net_loads $port_net] {
      if {$iterm ne $feed_load} {
        lappend tree_loads $iterm
      }
    }
    return [list $tree_loads $feed_load]
  }
  set tap_load [$tap findITerm A]
  set net [$tap_load getNet]
  while {[string match feed_delay_* [[[$net getFirstOutput] getInst] getName]]} {
    set tap_load [[[$net getFirstOutput] getInst] findITerm A]
    set net [$tap_load getNet]
  }
  foreach iterm [net_loads $net] {
    if {$iterm ne $tap_load} {
      return [list [list [$tap findITerm A]] $iterm]
    }
  }
  error "feed: no feed load beside the tap on [$net getName]"
}

# Timing pin of an instance pin
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Arrival in ps at each block clock pin, midway between early and late
proc block_arrival {iterms} {
  set times {}
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    set vertex [lindex [$pin vertices] 0]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    lappend times [expr {($late + $early) / 2 * 1e12}]
  }
  return $times
}

# Blocks' own latency in ps at the slow corner, the mean of the earliest
# and latest register in their view
proc block_latency {} {
  set channel [open [file join build [lindex $::hard_blocks 0] $::hard_block_views abstract_slow.lib]]
  set view [read $channel]
  close $channel
  set inner {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);} $kind]
    if {![regexp $pattern $view -> value]} {
      error "feed: the block view gives no ${kind}_clock_tree_path"
    }
    lappend inner $value
  }
  return [expr {([lindex $inner 0] + [lindex $inner 1]) / 2}]
}

# Delay the registers' tree at its root, or the feed at its root, by
# buffers until the registers' mean lies within half a buffer of the
# blocks' clock pins plus the blocks' own latency. The first buffer
# measures the step, because a buffer's delay at the slow corner
# depends on its load.
proc match_block_latency {clock tree_loads feed_load iterms inner} {
  set step $::feed_pad_step
  set last ""
  for {set round 0} {$round < 4} {incr round} {
    set mean [register_mean $clock]
    set arrivals [block_arrival $iterms]
    set pins [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set gap [expr {$pins + $inner - $mean}]
    puts [format "feed: registers at %.1f ps, block clock pins at %.1f to %.1f ps, %.1f ps inside, gap %+.1f ps" \
      $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $inner $gap]
    if {$last ne "" && abs($last - $gap) > 1.0} {
      set step [expr {abs($last - $gap) / $count}]
    }
    set count [expr {int(round(abs($gap) / $step))}]
    if {$count < 1} {
      break
    }
    if {$round == 0} {
      set count 1
    }
    set last $gap
    if {$gap > 0} {
      set loads $tree_loads
      set side registers
    } else {
      set loads [list $feed_load]
      set side feed
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set name feed_delay_[incr ::feed_buffers]
      insert_buffer -buffer_cell $::feed_pad_cell -load_pins [lmap iterm $loads {sta_pin $iterm}] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    }
    puts [format "feed: %d delay buffers ahead of the %s, %.1f ps each" $count $side $step]
  }
}

# Clock pins of the registers whose data input or output meets a block
# pin other than its clock, through logic, and whose clock comes straight
# from a clock port. A register behind a clock gate keeps its gate and is
# named.
proc block_relays {} {
  set block [ord::get_db_block]
  set relays {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::hard_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in $::block_clock_pins} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set cells [get_fanout -from [sta_pin $iterm] -flat -endpoints_only -only_cells]
      } else {
        set cells [get_fanin -to [sta_pin $iterm] -flat -startpoints_only -only_cells]
      }
      foreach cell $cells {
        set register [sta::sta_to_db_inst $cell]
        if {$register eq "NULL" || ![string match {*DF*} [[$register getMaster] getName]] || [dict exists $relays [$register getName]]} {
          continue
        }
        set clock [$register findITerm CLK]
        if {[[$clock getNet] getBTermCount] == 0} {
          puts "feed: [$register getName] meets [$inst getName] behind a clock gate and stays on the tree"
          continue
        }
        dict set relays [$register getName] $clock
      }
    }
  }
  return [dict values $relays]
}

# Place a relay clock buffer at the centre of some pins and drive a new
# net from it
proc relay_buffer {master input iterms} {
  return [centred_clock_buffer [find_master $master] $input $iterms relay_clkbuf_[incr ::relay_buffers]]
}

# Hang the relays' clock pins on the feed of the block nearest each in x:
# a root buffer at their centre on the net of the block's clock pin, a
# branch buffer for each strip of span microns, and leaf buffers for up
# to size registers within reach microns. Returns {block {root iterms}}.
proc feed_relays {iterms span reach size} {
  set block [ord::get_db_block]
  set blocks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::hard_blocks} continue
    set inst
  }]
  set owned {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach inst $blocks {
      set box [$inst getBBox]
      set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $inst
        set best $distance
      }
    }
    dict lappend owned [$nearest getName] $iterm
  }

  set roots {}
  set ::relay_buffers 0
  dict for {name members} $owned {
    set feed [[[$block findInst $name] findITerm [lindex $::block_clock_pins 0]] getNet]
    set root [relay_buffer $::relay_branch_cell $feed $members]
    set strips {}
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      dict lappend strips [expr {int([microns $x] / $span)}] $iterm
    }
    set leaves 0
    dict for {strip part} $strips {
      set branch [relay_buffer $::relay_branch_cell [[$root findITerm Y] getNet] $part]
      foreach group [group_within_reach $part $reach] {
        for {set index 0} {$index < [llength $group]} {incr index $size} {
          set pins [lrange $group $index [expr {$index + $size - 1}]]
          set leaf [relay_buffer $::relay_leaf_cell [[$branch findITerm Y] getNet] $pins]
          foreach iterm $pins {
            $iterm connect [[$leaf findITerm Y] getNet]
          }
          incr leaves
        }
      }
    }
    dict set roots $name [list $root $members]
    puts "feed: $name clocks [llength $members] relays on [dict size $strips] branches and $leaves leaves under [$root getName]"
  }
  return $roots
}

# Delay each block's relay root by buffers until its relays' mean late
# arrival lies latency ps after the block's clock pin, within half a
# buffer. The first buffer measures the step, as in match_block_latency.
# The buffers sit beside the feed's last buffer, so that the block's
# clock net keeps a short wire: with them at the relays' root, that wire
# made the engines' clock pins 21 ps later at SS on the global route.
proc match_relay_latency {roots latency} {
  set step $::feed_pad_step
  set last {}
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set added 0
    dict for {name entry} $roots {
      lassign $entry root iterms
      set pin [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name/[lindex $::block_clock_pins 0]] vertices] 0] rise max]
      set pin_late [expr {[$pin arrival] * 1e12}]
      set sum 0.0
      foreach iterm $iterms {
        set path [sta::vertex_worst_arrival_path_rf [lindex [[sta_pin $iterm] vertices] 0] rise max]
        set sum [expr {$sum + [$path arrival] * 1e12}]
      }
      set mean [expr {$sum / [llength $iterms]}]
      set gap [expr {$pin_late + $latency - $mean}]
      if {[dict exists $last $name]} {
        lassign [dict get $last $name] previous count
        if {$count > 0 && $previous - $gap > 1.0} {
          set step [expr {($previous - $gap) / $count}]
        }
      }
      set count [expr {$round == 0 ? 1 : int(round($gap / $step))}]
      if {$gap < $step / 2} {
        set count 0
      }
      puts [format "feed: %s relays at %.1f ps, clock pin at %.1f ps, gap %+.1f ps, %d delay buffers of %.1f ps" \
        $name $mean $pin_late $gap $count $step]
      dict set last $name [list $gap $count]
      lassign [[[[$root findITerm A] getNet] getFirstOutput] getAvgXY] found x y
      for {set index 0} {$index < $count} {incr index} {
        set buffer relay_delay_[incr ::relay_buffers]
        insert_buffer -buffer_cell $::feed_pad_cell -load_pins [get_pins [$root getName]/A] \
          -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name ${buffer}_net
      }
      incr added $count
    }
    if {!$added} {
      break
    }
  }
}
