# Clock tree

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/balance.tcl
source flow/lib/feed.tcl
source flow/lib/leaves.tcl
load_stage place
apply_dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# Take the SRAM clock pins off their nets. The tree builder would put
# them on a macro tree of their own, clocked well before the flops that
# feed them, and their hold repair would then take hundreds of buffers.
set sram_clocks [detach_clock_pins $macros $sram_clock_pins]
puts "cts: took [llength $sram_clocks] SRAM clock pins off the tree"

# Take the hardened blocks' clock pins off as well where this level feeds
# them by a wire of its own. The tree builder would otherwise delay the
# whole register tree by the blocks' insertion delay from a long root.
set block_clocks {}
if {[info exists block_clock_feed] && $block_clock_feed} {
  set block_clocks [detach_clock_pins $hard_blocks $block_clock_pins]
  puts "cts: took [llength $block_clocks] block clock pins off the tree"
}

# Take the relays, the registers whose data meets a block pin, off as
# well. They hang on the blocks' feed below, so that a path across a
# block pin shares the feed down to the block and gets its common-path
# credit. On the register tree they split from the block at the clock
# port, and the boundary skew read 178 to 275 ps at SS on the eighth
# pass's routed top.
set relay_clocks {}
if {[info exists relay_latency] && [llength $block_clocks]} {
  set relay_clocks [block_relays]
  foreach iterm $relay_clocks {
    $iterm disconnect
  }
  puts "cts: took [llength $relay_clocks] relay clock pins off the tree"
}

# Build the tree. Small leaf clusters keep the slew at the clock pins low
# and leave fanout spare for flops added by a later change.
set cts_options {}
if {[info exists cts_unbalance_ratio]} {
  lappend cts_options -clustering_unbalance_ratio $cts_unbalance_ratio
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets {*}$cts_options

# Return the leaf nets below a clock net: nets that drive a flop.
# The tree's dummy loads have no output net.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match {*DF*} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give each SRAM a buffer of its own beside its clock pins, fed from the
# net that feeds the nearest leaf buffer of its clock's tree, so that the
# SRAM is clocked with the flops around it
set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  dict lappend sram_buffers [[$iterm getInst] getName] $iterm
  dict set sram_roots [[$iterm getInst] getName] $net_name
}
dict for {name iterms} $sram_buffers {
  set root [$block findNet [dict get $sram_roots $name]]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set leaf_buffer ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    foreach term [$leaf getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      lassign [inst_centre [$term getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$leaf_buffer eq "" || $distance < $best_distance} {
        set leaf_buffer [$term getInst]
        set best_distance $distance
      }
    }
  }
  if {$leaf_buffer eq ""} {
    error "cts: no leaf buffer on the tree of [dict get $sram_roots $name] for $name"
  }

  # Copy the leaf buffer onto its own input net, next to the pins
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clkbuf_[llength [$block getInsts]]]
  set net [odb::dbNet_create $block [$buffer getName]_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s (%s) from %s, %.1f um from the nearest leaf buffer" \
    $name [$buffer getName] [[$leaf_buffer getMaster] getName] [$parent getName] [microns $best_distance]]
}

# Bring each clock gate's branch level with the latest branch, since the
# tree builder balances gated against free branches only coarsely
set_propagated_clock [all_clocks]
if {$balance_rounds > 0} {
  balance_branches $balance_buffer $balance_step $balance_rounds
}

# Feed the blocks' clock pins from the clock port by an H-tree of
# repeated wire along the spine, then delay the register tree or the
# feed until the registers meet the blocks' own registers
if {[llength $block_clocks]} {
  set root [$block findNet [lindex $block_clocks 0 1]]
  set tree_loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_loads $iterm
    }
  }
  set port [lindex [$root getBTerms] 0]
  set port_box [$port getBBox]
  set start [list [expr {[microns [[$block getCoreArea] xMin]] + 1.0}] [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
  set iterms [lmap entry $block_clocks {lindex $entry 0}]
  set feed_y [expr {[tcl::mathfunc::max {*}[lmap iterm $iterms {microns [lindex [$iterm getAvgXY] 2]}]] + $feed_clearance}]
  set feed_buffers 0
  set net [feed_buffer $root {*}$start]
  set feed_load [[$block findInst feed_clkbuf_$feed_buffers] findITerm A]
  set centre [list [feed_centre $iterms] $feed_y]
  feed_branch [feed_wire $net $start $centre] $centre $iterms
  puts "cts: fed [llength $iterms] block clock pins through $feed_buffers buffers"
  if {[info exists feed_tap_registers] && $feed_tap_registers} {
    lassign [share_feed_trunk $tree_loads] tree_loads feed_load
  }

  set clock ""
  foreach candidate [all_clocks] {
    if {[get_full_name [lindex [$candidate sources] 0]] eq [$port getName]} {
      set clock [get_name $candidate]
    }
  }
  match_block_latency $clock $tree_loads $feed_load $iterms [block_latency]
}

# Move registers that are left far from their leaf buffer once the tree
# is legal, where the spine is crowded, onto a nearer leaf of their
# branch, ahead of the chain order that follows the leaves
set leaf_copies 0
if {[info exists leaf_reach]} {
  detailed_placement
  pull_far_registers $leaf_reach [expr {$cts_cluster_size + 4}]
}

# Hang the relays on their blocks' feed, after the leaf moves above,
# which would otherwise trade registers between the relay leaves and the
# register tree's, and delay each block's relay branch to the latency of
# the block's port registers
if {[llength $relay_clocks]} {
  set relay_roots [feed_relays $relay_clocks $relay_branch_span $relay_leaf_reach $relay_leaf_size]
  match_relay_latency $relay_roots $relay_latency
}

# Run the level's own steps on the built tree
set level_tree_script [file join flow $::env(BLOCK) cts.tcl]
if {[file exists $level_tree_script]} {
  source $level_tree_script
}

# Order the chains again along the leaf nets, so that shift hops need
# few hold buffers
restitch_scan_chains $scan_chains scan_in scan_out

# Buffer the long shift hops again, since the new order joins each scan
# input straight to the flop before it
estimate_parasitics -placement
repair_design

# Legalize the tree's buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew > [file join $report_dir cts_skew.txt]
report_clock_latency -include_internal_latency > [file join $report_dir cts_latency.txt]
report_stage cts
save_stage cts
