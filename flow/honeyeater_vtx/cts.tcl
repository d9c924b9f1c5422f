# Port register balance on the top's tree

# Sign-off holds every register on a port path within 5% of the period
# (51.98 ps) of the mean clock arrival of all the clock's registers, at
# every corner, and the port budgets count from that same mean. The tree
# builder balances the top's registers together from the feed's tap near
# the middle of the die, and the port registers lie at both ends of it,
# behind long nets with many loads: on the eleventh pass's placed top,
# link 0's input leaves hung on a net of 66 loads whose wire alone took
# 73 ps at SS, and arrived 64 ps after the mean. This step brings each
# port register toward that mean on placement estimates at SS, in two
# moves:
# - each late port register's leaf is fed from the net above its
#   parent, by a copy of the parent placed among a few such leaves, so
#   that it skips the parent and its net;
# - each early port register's branch is delayed by buffers at the
#   highest point of the tree below which every register is early, so
#   that the registers around it move with it, until its earliest port
#   register reaches the mean, while every register below it stays
#   within port_band ps after the mean.
# Delaying the port registers' leaves alone put 208 ps of skew between
# the collector's read_in_flight and its output staging, and the global
# route read -107.8 ps there. The routed top's ECO stage balances them
# again on the extracted wires at SS and FF (flow/honeyeater_vtx/eco.tcl).
set port_band 25.0
set port_pad_limit 6

source flow/honeyeater_vtx/procs.tcl

# Feed each late port register's leaf from the net above its parent,
# where the leaf and its parent are buffers; behind a clock gate or the
# feed it is left as built
set port_feed_leaves 8
proc redrive_late_leaves {port_regs arrivals band} {
  set parents {}
  dict for {clock names} $port_regs {
    set limit [expr {[clock_mean $arrivals $clock] + $band}]
    foreach name $names {
      set time [dict get $arrivals $clock $name]
      if {$time <= $limit} {
        continue
      }
      set pair [leaf_and_parent $name]
      if {$pair eq ""} {
        puts [format "cts: %s at %.1f ps is late behind a clock gate or the feed, left as built" $name $time]
        continue
      }
      dict set parents {*}$pair 1
    }
  }
  set before $::port_leaf_feeds
  feed_leaves_from_above $parents $::port_feed_leaves port_leafbuf cts
  return [expr {$::port_leaf_feeds - $before}]
}

set block [ord::get_db_block]
set port_regs [port_registers]
set arrivals [register_arrivals]
report_port_spread $port_regs $arrivals "as built"
set port_leaf_copies [redrive_late_leaves $port_regs $arrivals $port_band]
if {$port_leaf_copies} {
  set arrivals [register_arrivals]
  report_port_spread $port_regs $arrivals "after $port_leaf_copies leaf feeds"
}

# Find the branch heads: from each early port register, climb the tree
# while every register below stays early
set heads {}
set port_sets {}
dict for {clock names} $port_regs {
  set ports {}
  foreach name $names {
    dict set ports $name 1
  }
  dict set port_sets $clock $ports
  set limit [expr {[clock_mean $arrivals $clock] - $port_band}]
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

# Delay each early branch until its earliest port register reaches the
# mean, while every register below it stays within port_band ps after
# the mean. Each round measures the mean again, since the delays move it.
# The first round counts a buffer at port_first_step ps, more than a
# buffer gives on a short net, and later rounds measure the step from the
# branch's own change.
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
    set mean [clock_mean $arrivals $clock]
    set inst [$block findInst $head]
    lassign [branch_span $inst $clock $arrivals [dict get $port_sets $clock]] branch_latest earliest
    set behind [expr {$mean - $earliest}]
    set step $port_first_step
    if {[dict exists $previous $head]} {
      lassign [dict get $previous $head] last_earliest last_count
      if {$last_count > 0 && $earliest - $last_earliest > 1.0} {
        set step [expr {($earliest - $last_earliest) / $last_count}]
      }
    }
    dict set previous $head [list $earliest 0]
    set total [expr {[dict exists $pads_of $head] ? [dict get $pads_of $head] : 0}]
    set room [expr {int(($mean + $port_band - $branch_latest) / $step)}]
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
    puts [format "cts: round %d, %s branch %s (%d registers) from %.1f to %.1f ps, %.1f ps before the mean of %.1f ps, %d buffers of %.1f ps" \
      $round $clock $head [llength [registers_below $inst]] $earliest $branch_latest $behind $mean $count $step]
    incr added $count
  }
  if {!$added} {
    break
  }
}
report_port_spread $port_regs [register_arrivals] "after $port_pads delay buffers"
